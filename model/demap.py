# ============================================================================
# demap.py  Bit-accurate model of UW removal and soft demapping
# ============================================================================

from mapper import (AMPLITUDE, BITS_PER_MOD, constellation_levels, unpack_pairs,
                    unpack_sample, uw_address, uw_length)

# ============================================================================
# Scaling
# ============================================================================
# g_M = M / 2^(S + S') as a multiple of 1/16
GAIN_SIXTEENTHS = {32: 16, 96: 12, 160: 10, 480: 15}
LLR_SHIFT       = {0: 6, 1: 5, 2: 4}
RESIDUAL_MAX    = (1 << 32) - 1


def saturate(value, bits):
    """Clamp to a signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def scale_gain(value, m):
    """round(g_M value) = (value G + 8) >> 4, G = 16 g_M."""
    return (value * GAIN_SIXTEENTHS[m] + 8) >> 4


def scaled_amplitude(m, mod):
    """Ag = round(g_M A), the amplitude unit after the IDFT."""
    return scale_gain(AMPLITUDE[mod], m)


# ============================================================================
# Head and tail residual
# ============================================================================
def uw_residual(samples, m, uw_memory, user):
    """Residual energy of head and tail.

    r = x[n] - round(g_M u[n]) per axis (17 bits), E = sum rI^2 + rQ^2
    over n < Nuw and n >= M - Nuw, saturated to 2^32 - 1.
    """
    nuw = uw_length(m)
    energy = 0
    for n in range(m):
        if n < nuw:
            address = uw_address(user, 0, n)
        elif n >= m - nuw:
            address = uw_address(user, 1, n - (m - nuw))
        else:
            continue
        ui, uq = unpack_sample(uw_memory[address])
        ri = samples[n][0] - scale_gain(ui, m)
        rq = samples[n][1] - scale_gain(uq, m)
        energy = min(RESIDUAL_MAX, energy + ri * ri + rq * rq)
    return energy


# ============================================================================
# Max-log LLR
# ============================================================================
def axis_llr(y, bit, mod, ag):
    """Max-log LLR of one axis bit (0 sign, 1 and 2 amplitude), divided by 4 Ag.

    s0, s1 = axis levels (odd multiples of Ag) nearest y with the bit 0 and 1
    L      = ((y - s1 Ag)^2 - (y - s0 Ag)^2) / (4 Ag) = k (y - c Ag)
    with k = (s0 - s1) / 2 and c = (s0 + s1) / 2, both integers.
    """
    best = {0: None, 1: None}
    for value, axis_bits in constellation_levels(mod):
        distance = (y - value * ag) ** 2
        b = axis_bits[bit]
        if best[b] is None or distance < best[b][0]:
            best[b] = (distance, value)
    s0 = best[0][1]
    s1 = best[1][1]
    k = (s0 - s1) // 2
    c = (s0 + s1) // 2
    return k * (y - c * ag)


def llr8(value, mod):
    """sat8((L + 2^(sh-1)) >> sh), sh = 6, 5, 4 for QPSK, 16-QAM, 64-QAM."""
    shift = LLR_SHIFT[mod]
    return saturate((value + (1 << (shift - 1))) >> shift, 8)


def sample_llrs(sample, m, mod):
    """LLRs of one data sample in payload bit order b0, b1, ..."""
    ag = scaled_amplitude(m, mod)
    llrs = []
    for b in range(BITS_PER_MOD[mod]):
        y = sample[b % 2]
        llrs.append(llr8(axis_llr(y, b // 2, mod, ag), mod))
    return llrs


def symbol_llrs(samples, m, mod):
    """LLRs of the data positions Nuw..M-Nuw-1."""
    nuw = uw_length(m)
    llrs = []
    for n in range(nuw, m - nuw):
        llrs.extend(sample_llrs(samples[n], m, mod))
    return llrs


# ============================================================================
# m_axis packing
# ============================================================================
def pack_beats(llrs):
    """Beats (tdata, tkeep, tlast), byte j of beat b = LLR 8 b + j."""
    beats = []
    count = len(llrs)
    for start in range(0, count, 8):
        chunk = llrs[start:start + 8]
        data = 0
        for j, value in enumerate(chunk):
            data |= (value & 0xFF) << (8 * j)
        keep = (1 << len(chunk)) - 1
        beats.append((data, keep, int(start + 8 >= count)))
    return beats


def demap_symbol(result_words, m, mod, uw_memory, user):
    """Beats and residual energy of one IDFT result."""
    samples = unpack_pairs(result_words[:m // 2])
    beats = pack_beats(symbol_llrs(samples, m, mod))
    return beats, uw_residual(samples, m, uw_memory, user)


# ============================================================================
# Timing
# ============================================================================
# Core cycles from start to the first beat and to done, m_axis_tready held
# high, READ_LATENCY 2, as measured by the unit test: (M, modulation) keys.
FIRST_BEAT_CYCLES = {(32, 0): 14, (32, 1): 13, (32, 2): 13,
                     (96, 0): 16, (96, 1): 15, (96, 2): 15,
                     (160, 0): 18, (160, 1): 17, (160, 2): 17,
                     (480, 0): 28, (480, 1): 27, (480, 2): 27}
DONE_CYCLES       = {(32, 0): 29, (32, 1): 29, (32, 2): 37,
                     (96, 0): 61, (96, 1): 61, (96, 2): 84,
                     (160, 0): 94, (160, 1): 94, (160, 2): 131,
                     (480, 0): 264, (480, 1): 264, (480, 2): 371}
