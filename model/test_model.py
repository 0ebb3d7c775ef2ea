"""Self-tests of the reference model; run with python3 -m pytest or python3 test_model.py."""

import math
import pathlib
import random
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import rewa_model as model  # noqa: E402
from rewa_numerics import (  # noqa: E402
    pass_one, pass_two, refine, process_block, symbol_bits, sat,
    pack_tone, unpack_tone, pack_channel_half, unpack_channel_half, pack_channel_word, unpack_channel_word,
    pack_decisions, unpack_decisions, pack_inverse, unpack_inverse, pack_llr, unpack_llr, pack_vector_word,
)

# The inversion holds values up to 2^5, so every draw keeps lambda_min(H^H H) at 0.05 or more.
SMALLEST_EIGENVALUE = 0.05


# Stimulus

def quantize(value, fraction, bits):
    return (sat(int(round(value.real * 2 ** fraction)), bits), sat(int(round(value.imag * 2 ** fraction)), bits))


def random_channel(generator, smallest=SMALLEST_EIGENVALUE):
    while True:
        magnitude = generator.uniform(0.3, 0.7, (4, 4))
        phase = generator.uniform(0, 2 * math.pi, (4, 4))
        channel = magnitude * numpy.exp(1j * phase)
        if numpy.linalg.eigvalsh(channel.conj().T @ channel).min() >= smallest:
            return channel


def channel_integers(channel):
    return [[quantize(channel[a, l], 11, 12) for l in range(4)] for a in range(4)]


def channel_float(channel):
    return numpy.array([[complex(*channel[a][l]) for l in range(4)] for a in range(4)]) / 2 ** 11


def random_decisions(generator):
    return [tuple(int(m) for m in generator.integers(0, 16, 2)) for _ in range(4)]


def symbols_of(decisions):
    return numpy.array([complex(2 * d[0] - 15, 2 * d[1] - 15) for d in decisions]) / math.sqrt(170)


def received_integers(channel, decisions, noise, generator):
    vector = channel @ symbols_of(decisions)
    vector = vector + math.sqrt(noise / 2) * (generator.standard_normal(4) + 1j * generator.standard_normal(4))
    return [quantize(vector[a], 12, 16) for a in range(4)]


def float_mmse(channel, received, noise_var):
    """Unbiased MMSE estimate in 256-QAM level units, on the quantized inputs."""
    h = channel_float(channel)
    y = numpy.array([complex(*value) for value in received]) / 2 ** 12
    nv = noise_var / 2 ** 12
    inverse = numpy.linalg.inv(h.conj().T @ h + nv * numpy.eye(4))
    estimate = inverse @ h.conj().T @ y
    bias = 1 - nv * numpy.diag(inverse).real
    return estimate / bias * math.sqrt(170)


# Detection

def check_decisions(channel, received, noise_var, sent):
    detection, decisions = pass_one(channel, received, noise_var)
    assert decisions == sent, f"decisions {decisions} against sent {sent}"
    return detection


def test_detect_matches_float_mmse():
    generator = numpy.random.default_rng(11)
    worst = 0.0
    for trial in range(300):
        noise_var = int(generator.choice([2, 4, 8, 16]))
        channel = channel_integers(random_channel(generator))
        sent = random_decisions(generator)
        received = received_integers(channel_float(channel), sent, 2 ** -14, generator)
        detection = check_decisions(channel, received, noise_var, sent)
        fixed = numpy.array([complex(*v) for v in detection.scaled]) / 2 ** 12
        worst = max(worst, numpy.abs(fixed - float_mmse(channel, received, noise_var)).max())
    assert worst < 0.25, f"fixed point departs from the float equalizer by {worst:.3f} levels"


def test_llr_signs_match_bits():
    generator = numpy.random.default_rng(12)
    for trial in range(300):
        noise_var = int(generator.choice([2, 4, 8, 16]))
        channel = channel_integers(random_channel(generator))
        sent = random_decisions(generator)
        received = received_integers(channel_float(channel), sent, 2 ** -14, generator)
        llr_scale = int(generator.choice([0x0100, 0x0400]))
        _, llrs = pass_two(channel, received, noise_var, llr_scale)
        for layer in range(4):
            bits = symbol_bits(sent[layer])
            for b in range(8):
                value = llrs[layer][b]
                assert value != 0 and (value > 0) == (bits[b] == 0), \
                    f"trial {trial} layer {layer} bit {b}: LLR {value} for bit {bits[b]}"


def test_swapped_half_is_caught():
    generator = numpy.random.default_rng(13)
    channel = channel_integers(random_channel(generator))
    sent = random_decisions(generator)
    received = received_integers(channel_float(channel), sent, 2 ** -14, generator)
    check_decisions(channel, received, 8, sent)

    swapped = unpack_channel_half(pack_channel_half(channel, 1), 0)
    swapped = unpack_channel_half(pack_channel_half(channel, 0), 1, swapped)
    try:
        check_decisions(swapped, received, 8, sent)
    except AssertionError:
        return
    raise AssertionError("a channel load with swapped halves passed the decision check")


# Refinement

def test_refinement_reduces_channel_error():
    generator = numpy.random.default_rng(14)
    before = []
    after = []
    for block in range(60):
        true = random_channel(generator, smallest=0.1)
        offset = 0.004 * (generator.standard_normal((4, 4)) + 1j * generator.standard_normal((4, 4)))
        channels = []
        received = []
        truths = []
        for tone in range(12):
            drift = 0.001 * (generator.standard_normal((4, 4)) + 1j * generator.standard_normal((4, 4)))
            truth = true + drift
            sent = random_decisions(generator)
            received.append(received_integers(truth, sent, 2 ** -14, generator))
            channels.append(channel_integers(truth + offset))
            truths.append(truth)
        decisions = [pass_one(h, y, 4)[1] for h, y in zip(channels, received)]
        _, refined = refine(channels, received, decisions, 0x1555)
        for tone in range(12):
            before.append(numpy.abs(channel_float(channels[tone]) - truths[tone]) ** 2)
            after.append(numpy.abs(channel_float(refined[tone]) - truths[tone]) ** 2)
    ratio = numpy.mean(after) / numpy.mean(before)
    assert ratio < 0.7, f"refinement kept {ratio:.2f} of the channel error power"


# Word layouts

def test_tone_layout():
    received = [(0x1234, -2), (-32768, 32767), (1, -1), (-0x0ABC, 0x0DEF)]
    word = pack_tone(received)
    assert word.bit_length() <= 128
    assert (word >> 80) & 0xFFFF == 1
    assert (word >> 64) & 0xFFFF == 0xFFFF
    assert (word >> 16) & 0xFFFF == 0x1234
    assert unpack_tone(word) == received


def test_channel_layout():
    generator = random.Random(15)
    channel = [[(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(4)] for _ in range(4)]
    half0 = pack_channel_half(channel, 0)
    half1 = pack_channel_half(channel, 1)
    assert (half1 >> (24 * 5 + 12)) & 0xFFF == channel[3][1][0] & 0xFFF
    assert half0 & 0xFFF == channel[0][0][1] & 0xFFF
    word = pack_channel_word(channel)
    assert word == half0 | (half1 << 192)
    assert (word >> (24 * 9)) & 0xFFFFFF == ((channel[2][1][0] & 0xFFF) << 12) | (channel[2][1][1] & 0xFFF)
    assert unpack_channel_word(word) == channel
    assert unpack_channel_half(half1, 1, unpack_channel_half(half0, 0)) == channel


def test_llr_and_store_layouts():
    generator = random.Random(16)
    llrs = [[generator.randint(-32, 31) for _ in range(8)] for _ in range(4)]
    word = pack_llr(llrs)
    assert (word >> (48 * 2 + 6 * 3)) & 63 == llrs[2][3] & 63
    assert unpack_llr(word) == llrs

    decisions = [(generator.randint(0, 15), generator.randint(0, 15)) for _ in range(4)]
    assert (pack_decisions(decisions) >> 28) & 15 == decisions[3][0]
    assert unpack_decisions(pack_decisions(decisions)) == decisions
    received = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(4)]
    vector = pack_vector_word(received, decisions)
    assert vector >> 128 == pack_decisions(decisions) and vector & ((1 << 128) - 1) == pack_tone(received)

    inverse = [[(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(4)] for _ in range(4)]
    word = pack_inverse(inverse)
    assert (word >> (32 * 6 + 16)) & 0xFFFF == inverse[1][2][0] & 0xFFFF
    assert unpack_inverse(word) == inverse


# Port behaviour

LATENCY = 2600
DEPTH = 5


def new_model(blocks, latency=LATENCY):
    return model.RewaModel(carrier_blocks=blocks, latency=latency, in_depth=DEPTH, out_depth=DEPTH)


class Carrier:
    """Channels and tones of a small carrier with well-conditioned random channels."""

    def __init__(self, blocks, seed):
        self.generator = numpy.random.default_rng(seed)
        self.blocks = blocks
        self.channels = [channel_integers(random_channel(self.generator)) for _ in range(12 * blocks)]

    def load_all(self, rewa, cycle):
        for number, channel in enumerate(self.channels):
            rewa.load(cycle, number, 0, pack_channel_half(channel, 0))
            rewa.load(cycle + 1, number, 1, pack_channel_half(channel, 1))
            cycle += 2
        return cycle

    def symbol(self, rewa, cycle, spacing=16):
        sent = []
        for number, channel in enumerate(self.channels):
            decisions = random_decisions(self.generator)
            received = received_integers(channel_float(channel), decisions, 2 ** -14, self.generator)
            rewa.tone(cycle, number == 0, pack_tone(received))
            sent.append(decisions)
            cycle += spacing
        return cycle, sent


def test_fixed_latency_order_and_llrs():
    carrier = Carrier(8, 21)
    rewa = new_model(8)
    rewa.write_setting(None, "NOISE_VAR", 8)
    start = carrier.load_all(rewa, 0) + 100
    end, sent = carrier.symbol(rewa, start)
    outputs = rewa.outputs()
    assert [o.cycle for o in outputs] == [start + LATENCY + 16 * n for n in range(96)]
    assert [o.first for o in outputs] == [n == 0 for n in range(96)]
    assert not any(o.erasure for o in outputs) and not rewa.warnings()
    for number, output in enumerate(outputs):
        llrs = unpack_llr(output.llr)
        for layer in range(4):
            bits = symbol_bits(sent[number][layer])
            assert all((llrs[layer][b] > 0) == (bits[b] == 0) for b in range(8)), f"tone {number} layer {layer}"

    tones = rewa.trace()
    block = tones[12:24]
    expected = process_block([t.channel for t in block], [t.received for t in block], 8, 0x1555, 0x0100)[2]
    assert [t.llrs for t in block] == expected


def test_spacing_and_dropping_until_first():
    rewa = new_model(8)
    data = pack_tone([(100, 0)] * 4)
    rewa.tone(0, False, data)
    rewa.tone(16, True, data)
    rewa.tone(30, False, data)
    rewa.tone(32, False, data)
    rewa.core_reset(100, 109)
    rewa.tone(110, False, data)
    rewa.tone(126, True, data)
    counters = rewa.counters()["top"]
    assert counters["DROPPED_TONES"] == 1 and counters["SPACING_ERRORS"] == 0
    assert [(t.cycle, t.number) for t in rewa.trace()] == [(16, 0), (32, 1), (126, 0)]
    outputs = rewa.outputs()
    assert [o.cycle for o in outputs] == [126 + LATENCY]

    rewa = new_model(8)
    rewa.tone(16, True, data)
    rewa.tone(30, False, data)
    assert rewa.counters()["top"]["SPACING_ERRORS"] == 1


def test_misplaced_first_aborts_block():
    carrier = Carrier(8, 22)
    rewa = new_model(8)
    start = carrier.load_all(rewa, 0) + 100
    cycle, _ = carrier.symbol(rewa, start)
    rewa.tone(cycle, False, pack_tone([(0, 0)] * 4))
    rewa.tone(cycle + 16, True, pack_tone([(0, 0)] * 4))
    outputs = rewa.outputs()
    assert rewa.counters()["top"]["FIRST_ERRORS"] == 1
    # Tone 96 wraps to tone 0 and is aborted by the restart. The restarted block never completes.
    assert outputs[96].erasure and outputs[97].erasure and outputs[96].llr == 0
    assert not any(o.erasure for o in outputs[:96])
    assert rewa.counters()["partitions"][0]["ERASURES"] == 2


def test_late_load_applies_to_next_symbol():
    carrier = Carrier(8, 23)
    rewa = new_model(8)
    start = carrier.load_all(rewa, 0) + 100
    replacement = channel_integers(random_channel(carrier.generator))
    entry = start + 16 * 5
    rewa.load(entry - 1, 5, 0, pack_channel_half(replacement, 0))
    rewa.load(entry, 5, 1, pack_channel_half(replacement, 1))
    early = channel_integers(random_channel(carrier.generator))
    rewa.load(start + 16 * 7 - 2, 7, 0, pack_channel_half(early, 0))
    rewa.load(start + 16 * 7 - 1, 7, 1, pack_channel_half(early, 1))
    cycle, _ = carrier.symbol(rewa, start)
    carrier.symbol(rewa, cycle)
    tones = rewa.trace()
    assert tones[5].channel == carrier.channels[5]
    assert tones[96 + 5].channel == replacement
    assert tones[7].channel == early
    assert tones[96 + 7].channel == tones[7].refined
    assert tones[96 + 6].channel == tones[6].refined
    assert rewa.counters()["partitions"][0]["HELD_LOADS"] == 1


def test_short_latency_gives_erasures():
    carrier = Carrier(8, 24)
    rewa = new_model(8, latency=1000)
    start = carrier.load_all(rewa, 0) + 100
    carrier.symbol(rewa, start)
    erasures = [o.erasure for o in rewa.outputs()[:12]]
    assert erasures[:4] == [False] * 4 and all(erasures[4:]), erasures
    assert rewa.counters()["partitions"][0]["ERASURES"] == 8


def test_settings_captured_at_first_tone():
    carrier = Carrier(8, 25)
    rewa = new_model(8)
    start = carrier.load_all(rewa, 0) + 100
    rewa.write_setting(1, "LLR_SCALE", 0x0010, cycle=start + 12 * 16 + 1)
    rewa.write_setting(None, "NOISE_VAR", 16, cycle=start + 24 * 16)
    carrier.symbol(rewa, start)
    tones = rewa.trace()
    assert tones[12].context.settings["LLR_SCALE"] == 0x0100
    assert tones[24].context.settings["NOISE_VAR"] == 16 and tones[12].context.settings["NOISE_VAR"] == 0x0100
    rewa = new_model(8)
    rewa.write_setting(1, "LLR_SCALE", 0x0010, cycle=start + 12 * 16)
    carrier.symbol(rewa, start)
    assert rewa.trace()[12].context.settings["LLR_SCALE"] == 0x0010


def test_block_waits_for_older_block_of_its_local_block():
    # B starts 208 cycles after A in the same partition. With the same local block, B's pass one
    # waits for A's write-back and B's refinement for A's last pass-two read.
    for group_b, waits in ((0, True), (1, False)):
        sequencer = model.schedule.Sequencer()
        for index in range(12):
            sequencer.arrive(16 * index, "A", index, 0)
            sequencer.arrive(208 + 16 * index, "B", index, group_b)
        blocks = sequencer.run()
        a, b = blocks["A"], blocks["B"]
        assert all(end is not None for end in a.p2_end + b.p2_end)
        if waits:
            assert min(b.p1_start) >= a.r_end and b.r_start >= max(a.p2_end), (a.r_end, b.p1_start)
        else:
            assert b.p1_start[0] < a.r_end, (a.r_end, b.p1_start)


def test_restarted_block_reads_refined_channel():
    carrier = Carrier(24, 26)
    rewa = new_model(24)
    start = carrier.load_all(rewa, 0) + 100
    data = [pack_tone([(300 * n, -200 * n)] * 4) for n in range(13)]
    for n in range(13):
        rewa.tone(start + 16 * n, n == 0, data[n])
    restart = start + 16 * 13
    carrier.symbol(rewa, restart)
    tones = rewa.trace()
    assert not rewa.warnings()
    assert [t.channel for t in tones[13:25]] == [t.refined for t in tones[:12]]
    assert not any(o.erasure for o in rewa.outputs()[:12])


def test_aborted_block_drops_its_tasks():
    # A's tasks wait behind B's pass one. A is aborted before its refinement starts, so R and P2 of
    # A never run, and C, which shares A's local block, no longer waits for A.
    sequencer = model.schedule.Sequencer()
    for index in range(12):
        sequencer.arrive(16 * index, "B", index, 1)
        sequencer.arrive(8 + 16 * index, "A", index, 0)
    sequencer.abort(700, "A")
    for index in range(12):
        sequencer.arrive(900 + 16 * index, "C", index, 0)
    blocks = sequencer.run()
    a, b, c = blocks["A"], blocks["B"], blocks["C"]
    assert a.p1_start[2] is None and a.r_start is None and all(start is None for start in a.p2_start)
    assert c.p1_start[0] == b.r_end and all(start is not None for start in c.p2_start)


def test_half_one_of_open_load_taken_out_of_range():
    carrier = Carrier(40, 27)
    rewa = new_model(40)
    word = pack_channel_half(carrier.channels[0], 0)
    rewa.load(10, 400, 0, word)
    rewa.set_carrier_blocks(30, cycle=20)
    rewa.load(30, 400, 1, word)
    rewa.load(40, 10, 0, pack_channel_half(carrier.channels[10], 0))
    rewa.load(41, 10, 1, pack_channel_half(carrier.channels[10], 1))
    assert rewa.counters()["top"]["CH_ERRORS"] == 0


def main():
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass  {name}")
            except AssertionError as error:
                failures += 1
                print(f"FAIL  {name}: {error}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
