"""Bit-exact integer arithmetic of the Rewa-EQ datapath and the port word layouts."""

ANTENNAS = 4
LAYERS = 4
TONES_PER_BLOCK = 12

RECIP_NUMERATOR = 1 << 24
RECIP_LIMIT = (1 << 17) - 1
SQRT170_Q12 = 53405
INV_SQRT170_Q12 = 314
LEVEL_UNIT = 1 << 12


# Integer primitives

def rnd(x, s):
    """Round half up and shift right by s bits (floor shift)."""
    return (x + (1 << (s - 1))) >> s


def sat(x, bits):
    """Clamp x to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if x > high else low if x < low else x


def recip(d):
    """Reciprocal unit: 2^24 / d with d <= 0 taken as 1, limited to 2^17 - 1."""
    return min(RECIP_NUMERATOR // max(d, 1), RECIP_LIMIT)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def crnd(a, s):
    return (rnd(a[0], s), rnd(a[1], s))


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def csum(values):
    real = 0
    imag = 0
    for value in values:
        real += value[0]
        imag += value[1]
    return (real, imag)


# Detection

class Detection:
    """Every intermediate of DETECT, named as in the numerics section of the specification.

    gram and inverse are 4x4 lists of complex (I, Q) tuples, W16 is `inverse`.
    matched, equalized, unbiased and scaled are per-layer complex values (z, xh, xt, v).
    bias and gain are per-layer integers (mu_l, g_l).
    """

    __slots__ = ("gram", "matched", "inverse", "equalized", "bias", "gain", "unbiased", "scaled")

    def __init__(self, gram, matched, inverse, equalized, bias, gain, unbiased, scaled):
        self.gram = gram
        self.matched = matched
        self.inverse = inverse
        self.equalized = equalized
        self.bias = bias
        self.gain = gain
        self.unbiased = unbiased
        self.scaled = scaled


def gram_matrix(channel, noise_var):
    gram = [[None] * LAYERS for _ in range(LAYERS)]
    for r in range(LAYERS):
        for c in range(r, LAYERS):
            total = csum(cmul(conj(channel[a][r]), channel[a][c]) for a in range(ANTENNAS))
            gram[r][c] = csat(crnd(total, 10), 18)
        gram[r][r] = (sat(gram[r][r][0] + noise_var, 18), 0)
        for c in range(r + 1, LAYERS):
            gram[c][r] = conj(gram[r][c])
    return gram


def matched_filter(channel, received):
    return [csat(crnd(csum(cmul(conj(channel[a][l]), received[a]) for a in range(ANTENNAS)), 11), 18)
            for l in range(LAYERS)]


def invert(gram):
    """Gauss-Jordan in place on the regularized Gram matrix, returning W16 (scale 2^-10)."""
    matrix = [row[:] for row in gram]
    for k in range(LAYERS):
        r = recip(matrix[k][k][0])
        factors = [matrix[i][k] for i in range(LAYERS)]

        for j in range(LAYERS):
            if j != k:
                entry = matrix[k][j]
                matrix[k][j] = (sat(rnd(entry[0] * r, 12), 18), sat(rnd(entry[1] * r, 12), 18))
        matrix[k][k] = (r, 0)

        for i in range(LAYERS):
            if i == k:
                continue
            f = factors[i]
            matrix[i][k] = (sat(rnd(-(f[0] * r), 12), 18), sat(rnd(-(f[1] * r), 12), 18))
            for j in range(LAYERS):
                if j == k:
                    continue
                product = cmul(f, matrix[k][j])
                entry = matrix[i][j]
                matrix[i][j] = (sat(rnd((entry[0] << 12) - product[0], 12), 18),
                                sat(rnd((entry[1] << 12) - product[1], 12), 18))

    return [[csat(crnd(matrix[i][j], 2), 16) for j in range(LAYERS)] for i in range(LAYERS)]


def detect(channel, received, noise_var):
    """DETECT(H, y, nv) on integers.

    channel: 4x4 list, channel[a][l] = (I, Q) at 12 bits, scale 2^-11.
    received: 4 complex values (I, Q) at 16 bits, scale 2^-12.
    noise_var: NOISE_VAR register value (unsigned, scale 2^-12).
    Returns a Detection.
    """
    gram = gram_matrix(channel, noise_var)
    matched = matched_filter(channel, received)
    inverse = invert(gram)

    equalized = [csat(crnd(csum(cmul(inverse[l][c], matched[c]) for c in range(LAYERS)), 10), 18)
                 for l in range(LAYERS)]

    bias = [max(rnd((1 << 22) - noise_var * inverse[l][l][0], 10), 1) for l in range(LAYERS)]
    gain = [recip(value) for value in bias]
    unbiased = [(sat(rnd(equalized[l][0] * gain[l], 12), 18), sat(rnd(equalized[l][1] * gain[l], 12), 18))
                for l in range(LAYERS)]

    scaled = [(sat(rnd(x[0] * SQRT170_Q12, 12), 18), sat(rnd(x[1] * SQRT170_Q12, 12), 18)) for x in unbiased]
    return Detection(gram, matched, inverse, equalized, bias, gain, unbiased, scaled)


# Pass one

def slice_level(value):
    """Hard decision of one dimension: index m, level 2m - 15."""
    return min(max((value >> 13) + 8, 0), 15)


def pass_one(channel, received, noise_var):
    """Pass one of one tone. Returns (Detection, decisions) with decisions[l] = (mI, mQ)."""
    detection = detect(channel, received, noise_var)
    decisions = [(slice_level(v[0]), slice_level(v[1])) for v in detection.scaled]
    return detection, decisions


# Refinement

def decision_symbol(decision):
    return ((2 * decision[0] - 15) * INV_SQRT170_Q12, (2 * decision[1] - 15) * INV_SQRT170_Q12)


def residual(channel, received, decisions):
    """e[a] of one tone (scale 2^-12)."""
    symbols = [decision_symbol(d) for d in decisions]
    errors = []
    for a in range(ANTENNAS):
        estimate = csum(cmul(channel[a][l], symbols[l]) for l in range(LAYERS))
        errors.append(csat(crnd(((received[a][0] << 11) - estimate[0], (received[a][1] << 11) - estimate[1]), 11), 18))
    return errors


def refine(channels, received, decisions, refine_step):
    """Refinement of one block.

    channels, received, decisions: per tone of the block (twelve entries), as for pass_one.
    refine_step: REFINE_STEP register value (scale 2^-16).
    Returns (correction, refined) where correction[a][l] = D[a][l] (scale 2^-11) and
    refined[t] is the written-back channel h' of tone t.
    """
    correlation = [[(0, 0)] * LAYERS for _ in range(ANTENNAS)]
    for channel, vector, decision in zip(channels, received, decisions):
        errors = residual(channel, vector, decision)
        symbols = [decision_symbol(d) for d in decision]
        for a in range(ANTENNAS):
            for l in range(LAYERS):
                product = cmul(errors[a], conj(symbols[l]))
                old = correlation[a][l]
                correlation[a][l] = (old[0] + product[0], old[1] + product[1])

    correction = []
    for a in range(ANTENNAS):
        row = []
        for l in range(LAYERS):
            reduced = csat(crnd(correlation[a][l], 13), 18)
            row.append((rnd(reduced[0] * refine_step, 16), rnd(reduced[1] * refine_step, 16)))
        correction.append(row)

    refined = [[[(sat(channel[a][l][0] + correction[a][l][0], 12), sat(channel[a][l][1] + correction[a][l][1], 12))
                 for l in range(LAYERS)] for a in range(ANTENNAS)] for channel in channels]
    return correction, refined


# Pass two

def layer_weight(bias, llr_scale):
    """kappa_l from mu_l and LLR_SCALE (scale 2^-12)."""
    q = recip(max((1 << 12) - bias, 1))
    reliability = sat(rnd(bias * q, 12), 18)
    return sat(rnd(reliability * llr_scale, 8), 18)


def dimension_metrics(value):
    """t0..t3 of one dimension of v."""
    t0 = value
    t1 = 8 * LEVEL_UNIT - abs(t0)
    t2 = 4 * LEVEL_UNIT - abs(t1)
    t3 = 2 * LEVEL_UNIT - abs(t2)
    return (t0, t1, t2, t3)


def layer_llrs(scaled, weight):
    """Eight LLRs b0..b7 of one layer."""
    real = dimension_metrics(scaled[0])
    imag = dimension_metrics(scaled[1])
    llrs = []
    for k in range(4):
        llrs.append(sat(rnd(real[k] * weight, 24), 6))
        llrs.append(sat(rnd(imag[k] * weight, 24), 6))
    return llrs


def pass_two(channel, received, noise_var, llr_scale):
    """Pass two of one tone on its refined channel. Returns (Detection, llrs) with llrs[l][b]."""
    detection = detect(channel, received, noise_var)
    llrs = [layer_llrs(detection.scaled[l], layer_weight(detection.bias[l], llr_scale)) for l in range(LAYERS)]
    return detection, llrs


def process_block(channels, received, noise_var, refine_step, llr_scale):
    """Pass one, refinement and pass two of a whole block. Returns (decisions, refined, llrs) per tone."""
    decisions = [pass_one(h, y, noise_var)[1] for h, y in zip(channels, received)]
    refined = refine(channels, received, decisions, refine_step)[1]
    llrs = [pass_two(h, y, noise_var, llr_scale)[1] for h, y in zip(refined, received)]
    return decisions, refined, llrs


# Word layouts

def _field(word, low, bits):
    value = (word >> low) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def _put(value, bits):
    return value & ((1 << bits) - 1)


def pack_complex(value, bits):
    """I in the upper half, Q in the lower half."""
    return (_put(value[0], bits) << bits) | _put(value[1], bits)


def unpack_complex(word, bits):
    return (_field(word, bits, bits), _field(word, 0, bits))


def pack_tone(received):
    """tone_data[127:0]: antenna a in bits 32a+31:32a, I upper 16 bits."""
    return sum(pack_complex(received[a], 16) << (32 * a) for a in range(ANTENNAS))


def unpack_tone(word):
    return [unpack_complex(word >> (32 * a), 16) for a in range(ANTENNAS)]


def pack_channel_half(channel, half):
    """ch_data[191:0] of one load beat: entry e in bits 24e+23:24e is h[2*half + e/4][e%4]."""
    word = 0
    for e in range(8):
        word |= pack_complex(channel[2 * half + e // 4][e % 4], 12) << (24 * e)
    return word


def unpack_channel_half(word, half, channel=None):
    """Fill antenna rows 2*half and 2*half+1 of channel (a new 4x4 list if None) from one beat."""
    if channel is None:
        channel = [[(0, 0)] * LAYERS for _ in range(ANTENNAS)]
    for e in range(8):
        channel[2 * half + e // 4][e % 4] = unpack_complex(word >> (24 * e), 12)
    return channel


def pack_channel_word(channel):
    """384-bit channel store word: entry e = a*4 + l in bits 24e+23:24e (half 0 is bits 191:0)."""
    return pack_channel_half(channel, 0) | (pack_channel_half(channel, 1) << 192)


def unpack_channel_word(word):
    channel = unpack_channel_half(word & ((1 << 192) - 1), 0)
    return unpack_channel_half(word >> 192, 1, channel)


def pack_decisions(decisions):
    """32-bit decision word: layer l in bits 8l+7:8l as {mI, mQ}."""
    return sum(((d[0] << 4) | d[1]) << (8 * l) for l, d in enumerate(decisions))


def unpack_decisions(word):
    return [((word >> (8 * l + 4)) & 15, (word >> (8 * l)) & 15) for l in range(LAYERS)]


def pack_inverse(inverse):
    """512-bit inverse store word: W16 entry i*4+j in bits 32e+31:32e, I upper 16 bits."""
    return sum(pack_complex(inverse[e // 4][e % 4], 16) << (32 * e) for e in range(16))


def unpack_inverse(word):
    return [[unpack_complex(word >> (32 * (4 * i + j)), 16) for j in range(LAYERS)] for i in range(LAYERS)]


def pack_llr(llrs):
    """llr_data[191:0]: layer l in bits 48l+47:48l, bit b in 6b+5:6b of the layer."""
    word = 0
    for l in range(LAYERS):
        for b in range(8):
            word |= _put(llrs[l][b], 6) << (48 * l + 6 * b)
    return word


def unpack_llr(word):
    return [[_field(word, 48 * l + 6 * b, 6) for b in range(8)] for l in range(LAYERS)]


def pack_vector_word(received, decisions=None):
    """256-bit vector store word after pass one: y in bits 127:0, decisions in 159:128."""
    word = pack_tone(received)
    if decisions is not None:
        word |= pack_decisions(decisions) << 128
    return word


# Bits and levels

def level_bits(level):
    """Gray bits (b0, b2, b4, b6) of one 256-QAM dimension at level 2m - 15 (TS 38.211)."""
    for bits in range(16):
        b0, b2, b4, b6 = (bits >> 3) & 1, (bits >> 2) & 1, (bits >> 1) & 1, bits & 1
        if (1 - 2 * b0) * (8 - (1 - 2 * b2) * (4 - (1 - 2 * b4) * (2 - (1 - 2 * b6)))) == level:
            return (b0, b2, b4, b6)
    raise ValueError(f"{level} is not a 256-QAM level")


def symbol_bits(decision):
    """Eight bits b0..b7 of one layer's symbol given as (mI, mQ)."""
    real = level_bits(2 * decision[0] - 15)
    imag = level_bits(2 * decision[1] - 15)
    return [real[0], imag[0], real[1], imag[1], real[2], imag[2], real[3], imag[3]]
