#!/usr/bin/env python3
"""Cycle schedule of one partition's tone sequencer, and the latency table that sets L."""

import collections
import heapq
import math
import pathlib
import re
import sys

# Task lengths at MAC_COLUMNS = 4, in core cycles
P1_CYCLES = 170
R_CYCLES = 170
P2_CYCLES = 200
TASK_OVERHEAD = 4
PLAN_COLUMNS = 4

TONE_SPACING = 16
TONES_PER_BLOCK = 12
QUADS_PER_BLOCK = 3
PARTITIONS = 8
MAX_BLOCKS = 273
LATENCY_LIMIT = 3072
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "rewa_pkg.sv"


def package_constants(path=PACKAGE):
    """Integer localparams of rewa_pkg, so that L and the top pipeline depths are kept in one place."""
    text = pathlib.Path(path).read_text()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        expression = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", lambda match: str(values[match.group(1)]), expression)
        if not re.fullmatch(r"[0-9+\-*/() ]+", expression):
            raise ValueError(f"cannot evaluate {name} = {expression} in {path}")
        values[name] = int(eval(expression, {"__builtins__": {}}))
    return values


def task_cycles(kind, mac_columns=PLAN_COLUMNS, extra=0):
    """Length of one task including its start overhead. Array work scales with 4/N, the overhead does not."""
    base = {"P1": P1_CYCLES, "R": R_CYCLES, "P2": P2_CYCLES}[kind]
    return math.ceil(base * PLAN_COLUMNS / mac_columns) + TASK_OVERHEAD + extra


def block_cycles(mac_columns=PLAN_COLUMNS, extra=0):
    return (QUADS_PER_BLOCK * (task_cycles("P1", mac_columns, extra) + task_cycles("P2", mac_columns, extra))
            + task_cycles("R", mac_columns, extra))


class Block:
    """One block instance in a partition and the times of its tasks."""

    def __init__(self, key, group=None, serial=0):
        self.key = key
        self.group = group
        self.serial = serial
        self.arrivals = [None] * TONES_PER_BLOCK
        self.p1_start = [None] * QUADS_PER_BLOCK
        self.p1_end = [None] * QUADS_PER_BLOCK
        self.p1_done = 0
        self.r_start = None
        self.r_end = None
        self.p2_start = [None] * QUADS_PER_BLOCK
        self.p2_end = [None] * QUADS_PER_BLOCK
        self.aborted = None
        self.dropped = None
        self.erasure = [False] * TONES_PER_BLOCK

    def live(self):
        return self.aborted is None and self.dropped is None

    def ready_time(self, index):
        """Cycle at which the LLRs of tone index exist, or None."""
        return self.p2_end[index // 4]

    def refined(self):
        return self.r_end is not None

    def read_out(self):
        return all(end is not None for end in self.p2_end)


class Sequencer:
    """Tasks P1 (per quad), R (per block) and P2 (per quad) run one at a time, oldest ready first.

    Blocks of one group (a partition's local block) share channel words. While an older block of the
    group is live, a younger block's P1 waits for the older one's R to end and its R waits for the older
    one's last P2. A younger block's P1 of a quad also waits for the older one's P2 of that quad to
    start when a load for a tone of the quad came after the older block's tone and before its own,
    because the load is kept back until the older block has read that tone. A waiting task is passed over, and the oldest ready task that does not wait runs.
    Tasks belong to one block instance, so a task of an aborted block is dropped and never runs on
    another block.

    Events are fed with arrive(), abort() and reset() in any order and run() plays them in cycle order.
    Within one cycle a finishing task is handled before resets, aborts, arrivals and releases, and the
    next task starts after all of them, so a task ending at cycle t lets the next one start at t.
    A task that is running when its block is aborted runs to its end, and a reset cuts it.
    With release set, every tone is released that many cycles after it arrived. It leaves as an
    erasure unless its quad's P2 ended at or before that cycle, and an erasure aborts its block.
    """

    END, RESET, ABORT, ARRIVE, RELEASE = range(5)

    def __init__(self, mac_columns=PLAN_COLUMNS, release=None, extra=0):
        self.lengths = {kind: task_cycles(kind, mac_columns, extra) for kind in ("P1", "R", "P2")}
        self.release = release
        self.blocks = {}
        self.events = []
        self.order = 0
        self.loads = []

    def _push(self, cycle, phase, *payload):
        heapq.heappush(self.events, (cycle, phase, self.order, payload))
        self.order += 1

    def block(self, key, group=None):
        if key not in self.blocks:
            self.blocks[key] = Block(key, group, len(self.blocks))
        return self.blocks[key]

    def arrive(self, cycle, key, index, group=None):
        self.block(key, group)
        self._push(cycle, self.ARRIVE, key, index)
        if self.release is not None:
            self._push(cycle + self.release, self.RELEASE, key, index)

    def load(self, cycle, group, index):
        self.loads.append((cycle, group, index))

    def abort(self, cycle, key):
        self._push(cycle, self.ABORT, key)

    def reset(self, cycle):
        self._push(cycle, self.RESET)

    def run(self):
        queue = collections.deque()
        running = None
        busy_until = 0
        generation = 0

        while self.events:
            cycle = self.events[0][0]
            while self.events and self.events[0][0] == cycle:
                _, phase, _, payload = heapq.heappop(self.events)
                if phase == self.END:
                    if payload[0] == generation:
                        self._finish(cycle, payload[1], payload[2], payload[3], queue)
                        running = None
                elif phase == self.RESET:
                    generation += 1
                    running = None
                    busy_until = cycle
                    queue.clear()
                    for block in self.blocks.values():
                        if block.dropped is None and block.arrivals[0] is not None and block.arrivals[0] < cycle:
                            block.dropped = cycle
                elif phase == self.ABORT:
                    block = self.blocks[payload[0]]
                    if block.live():
                        block.aborted = cycle
                elif phase == self.ARRIVE:
                    block = self.blocks[payload[0]]
                    index = payload[1]
                    block.arrivals[index] = cycle
                    if index % 4 == 3 and block.live() and all(a is not None for a in block.arrivals[index - 3:index + 1]):
                        queue.append((payload[0], "P1", index // 4))
                elif phase == self.RELEASE:
                    block = self.blocks[payload[0]]
                    index = payload[1]
                    if block.dropped is not None:
                        continue
                    ready = block.ready_time(index)
                    if block.aborted is not None or ready is None or ready > cycle:
                        block.erasure[index] = True
                        if block.aborted is None:
                            block.aborted = cycle

            if running is None and cycle >= busy_until:
                for task in list(queue):
                    key, kind, quad = task
                    block = self.blocks[key]
                    if not block.live():
                        queue.remove(task)
                        continue
                    if self._waits(block, kind, quad, cycle):
                        continue
                    queue.remove(task)
                    length = self.lengths[kind]
                    if kind == "P1":
                        block.p1_start[quad] = cycle
                    elif kind == "R":
                        block.r_start = cycle
                    else:
                        block.p2_start[quad] = cycle
                    running = (key, kind, quad)
                    busy_until = cycle + length
                    self._push(busy_until, self.END, generation, key, kind, quad)
                    break
        return self.blocks

    def _waits(self, block, kind, quad, cycle):
        if block.group is None or kind == "P2":
            return False
        for older in self.blocks.values():
            if older.group != block.group or older.serial >= block.serial or not older.live():
                continue
            if kind == "P1" and not older.refined():
                return True
            if kind == "P1" and older.p2_start[quad] is None and self._kept_back(older, block, quad, cycle):
                return True
            if kind == "R" and not older.read_out():
                return True
        return False

    def _kept_back(self, older, block, quad, cycle):
        for load_cycle, group, index in self.loads:
            if group != block.group or index // 4 != quad or load_cycle > cycle:
                continue
            arrived = older.arrivals[index]
            if arrived is not None and arrived <= load_cycle and (block.arrivals[index] is None
                                                                   or load_cycle < block.arrivals[index]):
                return True
        return False

    def _finish(self, cycle, key, kind, quad, queue):
        block = self.blocks[key]
        if kind == "P1":
            block.p1_end[quad] = cycle
            block.p1_done += 1
            if block.p1_done == QUADS_PER_BLOCK and block.live():
                queue.append((key, "R", 0))
        elif kind == "R":
            block.r_end = cycle
            if block.live():
                for q in range(QUADS_PER_BLOCK):
                    queue.append((key, "P2", q))
        else:
            block.p2_end[quad] = cycle


# Full-rate carrier

def carrier_arrivals(blocks, symbols, spacing=TONE_SPACING):
    """Tone arrivals of back-to-back symbols, one tone every spacing cycles: (cycle, partition, block key, index)."""
    tones = blocks * TONES_PER_BLOCK
    for symbol in range(symbols):
        for n in range(tones):
            block = n // TONES_PER_BLOCK
            cycle = (symbol * tones + n) * spacing
            yield cycle, block % PARTITIONS, (symbol, block), n % TONES_PER_BLOCK


def partition_blocks(blocks, partition):
    return len(range(partition, blocks, PARTITIONS))


def overloaded(blocks, mac_columns, extra=0):
    """True when the busiest partition needs at least a symbol's time for a symbol's blocks."""
    busiest = partition_blocks(blocks, 0)
    return busiest * block_cycles(mac_columns, extra) >= blocks * TONES_PER_BLOCK * TONE_SPACING


def worst_latency(blocks, mac_columns, symbols=4, spacing=TONE_SPACING, extra=0):
    """Worst tone latency inside any partition, arrival to LLRs ready, with no release deadline."""
    sequencers = [Sequencer(mac_columns, extra=extra) for _ in range(PARTITIONS)]
    for cycle, partition, key, index in carrier_arrivals(blocks, symbols, spacing):
        sequencers[partition].arrive(cycle, key, index, key[1])

    worst = 0
    for sequencer in sequencers:
        for block in sequencer.run().values():
            for index, arrival in enumerate(block.arrivals):
                if arrival is not None:
                    worst = max(worst, block.ready_time(index) - arrival)
    return worst


def channel_overlap(blocks, mac_columns, symbols=3):
    """Smallest gap between a block's last P2 start and the next symbol's arrival of the same block.

    A negative gap means the next instance of a tone arrives while the previous one still holds loads,
    which the channel store does not order.
    """
    sequencers = [Sequencer(mac_columns) for _ in range(PARTITIONS)]
    for cycle, partition, key, index in carrier_arrivals(blocks, symbols):
        sequencers[partition].arrive(cycle, key, index, key[1])

    gap = None
    for sequencer in sequencers:
        table = sequencer.run()
        for (symbol, block), instance in table.items():
            following = table.get((symbol + 1, block))
            if following is None:
                continue
            value = following.arrivals[0] - max(instance.p2_start)
            gap = value if gap is None else min(gap, value)
    return gap


def supported_ranges(values):
    ranges = []
    for value in values:
        if ranges and value == ranges[-1][1] + 1:
            ranges[-1][1] = value
        else:
            ranges.append([value, value])
    return ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in ranges)


def main(arguments):
    constants = package_constants()
    top_depth = constants["TOP_IN_DEPTH"] + constants["TOP_OUT_DEPTH"]
    margin = 0.10
    print(f"task cycles at N = 4: P1 {P1_CYCLES}, R {R_CYCLES}, P2 {P2_CYCLES}, start overhead {TASK_OVERHEAD}")
    print(f"top pipeline depth (in + out): {top_depth} cycles, margin {margin:.0%}")
    print()
    header = f"{'N':>2} {'block':>6} {'K=273':>6} {'worst':>6} {'at K':>5} {'L min':>6} {'L set':>6}  supported K"
    print(header)
    print("-" * len(header))
    for mac_columns in (4, 5, 2):
        supported = [k for k in range(1, MAX_BLOCKS + 1) if not overloaded(k, mac_columns)]
        latencies = {k: worst_latency(k, mac_columns) for k in supported}
        if not latencies:
            print(f"{mac_columns:2d} {block_cycles(mac_columns):6d} {'over':>6} {'-':>6} {'-':>5} {'-':>6} {'-':>6}  none")
            continue
        worst_k = max(latencies, key=lambda k: (latencies[k], -k))
        minimum = latencies[worst_k] + top_depth
        chosen = math.ceil(minimum * (1 + margin) / 16) * 16
        full = f"{latencies[MAX_BLOCKS]:6d}" if MAX_BLOCKS in latencies else f"{'over':>6}"
        print(f"{mac_columns:2d} {block_cycles(mac_columns):6d} {full} {latencies[worst_k]:6d} {worst_k:5d} "
              f"{minimum:6d} {chosen:6d}  {supported_ranges(supported)}")
    print()
    print("block: sequencer cycles a block. K=273 and worst: latency inside the partition from arrival to")
    print("LLRs ready, back-to-back symbols at one tone every 16 cycles. L min adds the top pipeline, L set")
    print(f"adds the margin rounded up to 16 cycles. L must stay at or below {LATENCY_LIMIT}.")

    extra = 0
    while worst_latency(MAX_BLOCKS, PLAN_COLUMNS, extra=extra + 1) + top_depth <= LATENCY_LIMIT:
        extra += 1
    print(f"At N = 4 every task may grow by {extra} cycles before K = 273 needs L above {LATENCY_LIMIT}.")
    extra = 0
    while worst_latency(MAX_BLOCKS, PLAN_COLUMNS, extra=extra + 1) + top_depth <= constants["LATENCY"]:
        extra += 1
    print(f"LATENCY {constants['LATENCY']} of rewa_pkg holds while every task stays within {extra} cycles of these lengths.")

    paced = math.ceil(block_cycles(2) / (PARTITIONS * TONES_PER_BLOCK)) + 1
    print(f"At N = 2 and K = 162 with one tone every {paced} cycles the worst latency is "
          f"{worst_latency(162, 2, spacing=paced)} cycles.")

    if "--overlap" in arguments:
        print()
        for k in (7, 8, 14, 15, 273):
            if not overloaded(k, PLAN_COLUMNS):
                print(f"N 4 K {k}: next-symbol gap {channel_overlap(k, PLAN_COLUMNS)} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
