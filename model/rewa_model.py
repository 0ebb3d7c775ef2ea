"""Reference model of Rewa-EQ at its ports, bit-exact in the LLRs it produces."""

import typing

import schedule
from schedule import package_constants  # noqa: F401  (re-exported)
from rewa_numerics import (  # noqa: F401  (re-exported for the testbench generator)
    ANTENNAS, LAYERS, TONES_PER_BLOCK, Detection, detect, pass_one, refine, pass_two, process_block,
    pack_tone, unpack_tone, pack_channel_half, unpack_channel_half, pack_channel_word, unpack_channel_word,
    pack_decisions, unpack_decisions, pack_inverse, unpack_inverse, pack_llr, unpack_llr, pack_vector_word,
    symbol_bits, level_bits, rnd, sat, recip,
)

PARTITIONS = 8
MAX_BLOCKS = 273
BLOCK_SLOTS = 5

SETTINGS = ("NOISE_VAR", "REFINE_STEP", "LLR_SCALE")
SETTING_RESET = {"NOISE_VAR": 0x0100, "REFINE_STEP": 0x1555, "LLR_SCALE": 0x0100}
TOP_COUNTERS = ("SPACING_ERRORS", "FIRST_ERRORS", "CH_ERRORS", "DROPPED_TONES")
PARTITION_COUNTERS = ("ERASURES", "TONES", "HELD_LOADS")


class Output(typing.NamedTuple):
    """One LLR beat: llr is the 192-bit llr_data (0 for an erasure), or None where the model
    cannot know the channel that the tone used (see channel_known in ToneRecord)."""
    cycle: int
    first: bool
    llr: typing.Optional[int]
    erasure: bool


class ToneRecord:
    """Everything the model knows about one accepted and dealt tone (for debugging a mismatch)."""

    def __init__(self, cycle, number, first, data):
        self.cycle = cycle
        self.number = number
        self.first = first
        self.data = data
        self.received = unpack_tone(data)
        self.block = number // TONES_PER_BLOCK
        self.partition = self.block % PARTITIONS
        self.local_block = self.block // PARTITIONS
        self.index = number % TONES_PER_BLOCK
        self.context = None
        self.source = None
        self.channel = None
        self.channel_known = True
        self.decisions = None
        self.refined = None
        self.llrs = None
        self.erasure = False
        self.dropped = False

    def __repr__(self):
        return (f"ToneRecord(cycle={self.cycle}, tone={self.number}, partition={self.partition}, "
                f"local_block={self.local_block}, index={self.index}, erasure={self.erasure})")


class BlockContext:
    """One block instance in a partition with the settings captured at its first tone."""

    def __init__(self, key, partition, local_block, settings):
        self.key = key
        self.partition = partition
        self.local_block = local_block
        self.settings = dict(settings)
        self.tones = []
        self.next_index = 0
        self.timing = None
        self.evaluated = False


class RewaModel:
    """Port-level model of rewa_eq.

    Stimulus is given by the methods below, each with the core cycle at the top ports; calls may come
    in any order, and outputs() plays them in cycle order. Only beats that the port accepted are given
    to load() (ch_valid and ch_ready high), because the model does not track ch_ready.

    carrier_blocks: CARRIER_BLOCKS at the start. latency: L (default LATENCY of rewa_pkg).
    mac_columns: sets the task lengths of the sequencer (schedule.task_cycles), which decide which
    tones miss their release. in_depth and out_depth: the top pipeline depths (default from rewa_pkg).
    The model starts as after a core reset, waiting for tone_first.
    """

    def __init__(self, carrier_blocks=MAX_BLOCKS, latency=None, mac_columns=4, in_depth=None, out_depth=None):
        constants = package_constants() if None in (latency, in_depth, out_depth) else {}
        self.latency = constants["LATENCY"] if latency is None else latency
        self.in_depth = constants["TOP_IN_DEPTH"] if in_depth is None else in_depth
        self.out_depth = constants["TOP_OUT_DEPTH"] if out_depth is None else out_depth
        self.part_latency = self.latency - self.in_depth - self.out_depth
        self.mac_columns = mac_columns
        self.initial_blocks = self._check_blocks(carrier_blocks)
        self.initial_settings = [dict(SETTING_RESET) for _ in range(PARTITIONS)]
        self.events = []
        self.order = 0
        self.result = None

    # Stimulus

    def _add(self, cycle, priority, kind, *payload):
        self.events.append((cycle, priority, self.order, kind, payload))
        self.order += 1
        self.result = None

    @staticmethod
    def _check_blocks(blocks):
        if not 1 <= blocks <= MAX_BLOCKS:
            raise ValueError(f"CARRIER_BLOCKS {blocks} outside 1..{MAX_BLOCKS}")
        return blocks

    def write_setting(self, partition, name, value, cycle=None):
        """Write NOISE_VAR, REFINE_STEP or LLR_SCALE of one partition (0..7), or of all with None.

        With cycle None the value holds from the start. Otherwise it holds for blocks whose first tone
        is accepted at or after cycle. The ring crossing is not cycle-exact, so the testbench should
        leave a few hundred cycles between the end of the ring frame and the next block's first tone.
        """
        name = name.upper()
        if name not in SETTINGS:
            raise ValueError(f"unknown setting {name}")
        if not 0 <= value <= 0xFFFF:
            raise ValueError(f"{name} = {value} is not a 16-bit value")
        partitions = range(PARTITIONS) if partition is None else [partition]
        if cycle is None:
            for p in partitions:
                self.initial_settings[p][name] = value
            self.result = None
        else:
            self._add(cycle, 1, "setting", tuple(partitions), name, value)

    def set_carrier_blocks(self, blocks, cycle=None):
        """Write CARRIER_BLOCKS. It takes effect at the next tone_first accepted at or after cycle."""
        self._check_blocks(blocks)
        if cycle is None:
            self.initial_blocks = blocks
            self.result = None
        else:
            self._add(cycle, 1, "carrier", blocks)

    def tone(self, cycle, first, data):
        """tone_valid high in this cycle with tone_first and the 128-bit tone_data."""
        self._add(cycle, 2, "tone", bool(first), data)

    def load(self, cycle, tone_number, half, data):
        """One accepted channel beat: ch_tone, ch_half and the 192-bit ch_data."""
        self._add(cycle, 3, "load", tone_number, half, data)

    def core_reset(self, cycle_start, cycle_end):
        """The top is in core reset from cycle_start to cycle_end inclusive (after the synchronizer)."""
        self._add(cycle_start, 0, "reset", cycle_end)

    def bist(self, cycle_start, cycle_end, complete=True):
        """BIST owns the macros from cycle_start to cycle_end inclusive. A complete march leaves every
        channel word at zero, an aborted one leaves it unknown."""
        self._add(cycle_start, 0, "bist", cycle_end, complete)

    def clear_counter(self, cycle, partition, name):
        """A ring write that clears a counter: partition None for the top's counters."""
        self._add(cycle, 1, "clear", partition, name.upper())

    # Results

    def outputs(self):
        """List of Output in cycle order."""
        return self._run()["outputs"]

    def trace(self):
        """ToneRecord of every tone that was accepted and dealt, in acceptance order."""
        return self._run()["tones"]

    def warnings(self):
        """Cases that the specification leaves open and in which the model's answer is a guess."""
        return self._run()["warnings"]

    def counters(self, cycle=None):
        """Register values at cycle (default: after all stimulus): {'top': {...}, 'partitions': [{...}]}.

        Counters run from the last core reset or clear. The top counters saturate at 0xFFFF, TONES wraps
        at 16 bits, and ERASURES and HELD_LOADS are assumed to saturate. An erasure counts in the cycle
        its tone is released from the partition, which is L - out_depth after the tone's acceptance.
        """
        result = self._run()
        limit = float("inf") if cycle is None else cycle
        top = {}
        for name in TOP_COUNTERS:
            top[name] = min(self._count(result["counts"], None, name, limit), 0xFFFF)
        partitions = []
        for p in range(PARTITIONS):
            values = {name: self._count(result["counts"], p, name, limit) for name in PARTITION_COUNTERS}
            values["TONES"] &= 0xFFFF
            values["ERASURES"] = min(values["ERASURES"], 0xFFFF)
            values["HELD_LOADS"] = min(values["HELD_LOADS"], 0xFFFF)
            partitions.append(values)
        return {"top": top, "partitions": partitions}

    @staticmethod
    def _count(counts, partition, name, limit):
        start = -1
        for cycle in counts["clears"].get((partition, name), []) + counts["resets"]:
            if cycle <= limit:
                start = max(start, cycle)
        return sum(1 for cycle in counts["events"].get((partition, name), []) if start <= cycle <= limit)

    # Simulation

    def _run(self):
        if self.result is None:
            self.result = _Simulation(self).run()
        return self.result


class _Simulation:

    def __init__(self, model):
        self.model = model
        self.warnings = []
        self.counts = {"events": {}, "clears": {}, "resets": []}
        self.tones = []
        self.loads = []
        self.blocks = []
        self.sequencers = [schedule.Sequencer(model.mac_columns, release=model.part_latency) for _ in range(PARTITIONS)]
        self.stops = []

    def count(self, partition, name, cycle):
        self.counts["events"].setdefault((partition, name), []).append(cycle)

    def run(self):
        self.deal()
        timings = [sequencer.run() for sequencer in self.sequencers]
        for block in self.blocks:
            block.timing = timings[block.partition][block.key]
        self.mark_outputs()
        self.resolve_channels()
        for block in sorted(self.blocks, key=lambda b: b.tones[0].cycle):
            self.evaluate(block)
        outputs = []
        for tone in self.tones:
            if tone.dropped:
                continue
            if tone.erasure:
                llr = 0
            elif tone.llrs is None:
                llr = None
            else:
                llr = pack_llr(tone.llrs)
            outputs.append(Output(tone.cycle + self.model.latency, tone.first, llr, tone.erasure))
        return {"outputs": outputs, "tones": self.tones, "warnings": self.warnings, "counts": self.counts}

    # Top: acceptance, dealing and block contexts

    def deal(self):
        model = self.model
        settings = [dict(s) for s in model.initial_settings]
        carrier_register = model.initial_blocks
        carrier = model.initial_blocks
        waiting = True
        count = 0
        previous = None
        held_until = -1
        reset_until = -1
        open_load = None
        filling = [None] * PARTITIONS
        serial = 0
        in_flight = [[] for _ in range(PARTITIONS)]

        for cycle, _, _, kind, payload in sorted(model.events):
            if kind in ("reset", "bist"):
                end = payload[0]
                self.stops.append((cycle, kind, payload))
                for sequencer in self.sequencers:
                    sequencer.reset(cycle)
                held_until = max(held_until, end)
                waiting = True
                count = 0
                previous = None
                open_load = None
                filling = [None] * PARTITIONS
                in_flight = [[] for _ in range(PARTITIONS)]
                if kind == "reset":
                    settings = [dict(SETTING_RESET) for _ in range(PARTITIONS)]
                    carrier_register = MAX_BLOCKS
                    carrier = MAX_BLOCKS
                    reset_until = max(reset_until, end)
                    self.counts["resets"].append(cycle)
                continue

            # A ring write that meets a core reset is refused.
            if kind in ("setting", "carrier", "clear") and cycle <= reset_until:
                continue
            if kind == "setting":
                partitions, name, value = payload
                for p in partitions:
                    settings[p][name] = value
                continue
            if kind == "carrier":
                carrier_register = payload[0]
                continue
            if kind == "clear":
                self.counts["clears"].setdefault((payload[0], payload[1]), []).append(cycle)
                continue

            if cycle <= held_until:
                continue

            if kind == "load":
                number, half, data = payload
                if half == 0:
                    # Only a half 0 is checked against the range in force
                    if open_load is not None or number >= TONES_PER_BLOCK * carrier_register:
                        self.count(None, "CH_ERRORS", cycle)
                    else:
                        open_load = (number, data)
                elif open_load is not None and open_load[0] == number:
                    word = open_load[1] | (data << 192)
                    self.loads.append((cycle, number, unpack_channel_word(word)))
                    block = number // TONES_PER_BLOCK
                    self.sequencers[block % PARTITIONS].load(cycle, block // PARTITIONS, number % TONES_PER_BLOCK)
                    open_load = None
                else:
                    self.count(None, "CH_ERRORS", cycle)
                continue

            first, data = payload
            if previous is not None and cycle - previous < schedule.TONE_SPACING:
                self.count(None, "SPACING_ERRORS", cycle)
                continue
            previous = cycle
            if waiting:
                if not first:
                    self.count(None, "DROPPED_TONES", cycle)
                    continue
                waiting = False
            if first:
                if count != 0:
                    self.count(None, "FIRST_ERRORS", cycle)
                count = 0
                carrier = carrier_register
            tone = ToneRecord(cycle, count, first, data)
            count = (count + 1) % (TONES_PER_BLOCK * carrier)
            self.tones.append(tone)

            p = tone.partition
            self.count(p, "TONES", cycle)
            context = filling[p]
            if context is not None and context.next_index < TONES_PER_BLOCK:
                if not (tone.local_block == context.local_block and tone.index == context.next_index and tone.index != 0):
                    self.sequencers[p].abort(cycle, context.key)
                    context = None
            elif context is not None:
                context = None
            if context is None:
                serial += 1
                context = BlockContext((p, serial), p, tone.local_block, settings[p])
                self.blocks.append(context)
                in_flight[p] = [c for c in in_flight[p] if c.tones[-1].cycle + model.part_latency >= cycle]
                if len(in_flight[p]) >= BLOCK_SLOTS:
                    self.warnings.append(f"cycle {cycle}: partition {p} starts a block with {BLOCK_SLOTS} blocks "
                                         "in flight, so a vector store slot is reused")
                in_flight[p].append(context)
                filling[p] = context
            context.tones.append(tone)
            context.next_index = tone.index + 1
            tone.context = context
            self.sequencers[p].arrive(cycle, context.key, tone.index, tone.local_block)

    def mark_outputs(self):
        latency = self.model.latency
        starts = [cycle for cycle, _, _ in self.stops]
        for tone in self.tones:
            if any(tone.cycle < start <= tone.cycle + latency for start in starts):
                tone.dropped = True
                continue
            tone.erasure = tone.context.timing.erasure[tone.index]
            if tone.erasure:
                self.count(tone.partition, "ERASURES", tone.cycle + self.model.part_latency)

    # Channel store

    def resolve_channels(self):
        """Give every tone the source of its channel: a 4x4 list, None (unknown) or the ToneRecord of the
        previous instance whose refined channel it reads."""
        events = []
        for tone in self.tones:
            events.append((tone.cycle, 1, tone.number, "tone", tone))
        for cycle, number, channel in self.loads:
            events.append((cycle, 2, number, "load", channel))
        for cycle, kind, payload in self.stops:
            events.append((cycle, 0, -1, kind, payload))
        events.sort(key=lambda e: (e[0], e[1], e[2]))

        store = {}
        inflight = {}
        pending = {}

        def settle(number, stop=None):
            tone = inflight.pop(number, None)
            load = pending.pop(number, None)
            if tone is None:
                if load is not None:
                    store[number] = load
                return
            timing = tone.context.timing
            quad = tone.index // 4
            if stop is not None:
                holding = ((timing.p2_start[quad] is None or timing.p2_start[quad] >= stop)
                           and (timing.aborted is None or timing.aborted >= stop))
                if holding:
                    load = None
            if load is not None:
                store[number] = load
            elif timing.r_end is not None:
                store[number] = tone
            elif timing.r_start is not None:
                store[number] = None

        for cycle, _, number, kind, item in events:
            if kind in ("reset", "bist"):
                for n in list(inflight) + list(pending):
                    settle(n, stop=cycle)
                if kind == "bist":
                    complete = item[1]
                    zero = [[(0, 0)] * LAYERS for _ in range(ANTENNAS)]
                    store = _Uniform(zero if complete else None)
                continue

            if kind == "load":
                tone = inflight.get(number)
                if tone is not None:
                    timing = tone.context.timing
                    read = timing.p2_start[tone.index // 4]
                    if (read is None or cycle < read) and (timing.aborted is None or cycle < timing.aborted):
                        self.count(tone.partition, "HELD_LOADS", cycle)
                    pending[number] = item
                else:
                    store[number] = item
                continue

            tone = item
            previous = inflight.get(number)
            if previous is not None:
                self.check_order(previous, tone, number in pending)
            settle(number)
            tone.source = store.get(number)
            if previous is not None and tone.source is not None and self.hazard(previous, tone, number in pending):
                tone.source = None
            inflight[number] = tone

    def hazard(self, previous, tone, has_load):
        read = tone.context.timing.p1_start[tone.index // 4]
        if read is None:
            return False
        before = previous.context.timing
        if before.r_end is not None and before.r_end > read:
            return True
        write = before.p2_start[previous.index // 4]
        return has_load and write is not None and write > read

    def check_order(self, previous, tone, has_load):
        if self.hazard(previous, tone, has_load):
            self.warnings.append(f"cycle {tone.cycle}: tone {tone.number} reads its channel before the previous "
                                 "symbol's write-back or held load of that tone has landed")

    # Numerics per block

    def channel_of(self, tone):
        source = tone.source
        if isinstance(source, ToneRecord):
            self.evaluate(source.context)
            return source.refined
        return source

    def evaluate(self, block):
        if block.evaluated:
            return
        block.evaluated = True
        channels = [self.channel_of(tone) for tone in block.tones]
        for tone, channel in zip(block.tones, channels):
            tone.channel = channel
            tone.channel_known = channel is not None
        timing = block.timing
        complete = len(block.tones) == TONES_PER_BLOCK and [t.index for t in block.tones] == list(range(TONES_PER_BLOCK))
        if not complete or timing.r_end is None:
            return
        if any(channel is None for channel in channels):
            for tone in block.tones:
                tone.channel_known = False
            return

        settings = block.settings
        received = [tone.received for tone in block.tones]
        decisions, refined, llrs = process_block(channels, received, settings["NOISE_VAR"],
                                                 settings["REFINE_STEP"], settings["LLR_SCALE"])
        for tone, decision, channel, llr in zip(block.tones, decisions, refined, llrs):
            tone.decisions = decision
            tone.refined = channel
            tone.llrs = llr


class _Uniform(dict):
    """Channel store after BIST: every word not written since holds the same value."""

    def __init__(self, value):
        super().__init__()
        self.value = value

    def get(self, key, default=None):
        return super().get(key, self.value)
