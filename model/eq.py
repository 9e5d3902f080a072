# ============================================================================
# eq.py  Bit-accurate model of the one-tap MMSE equalizer
# ============================================================================

from fft import POINTS, twiddle
from mapper import pn9, pack_pairs, unpack_pairs

# ============================================================================
# Weight format
# ============================================================================
# W is stored as signed 16-bit I and Q with 12 fraction bits (4096 = 1.0),
# packed like a sample, two weights a word {W[2w+1], W[2w]}.
W_FRACTION   = 12
SEED_ENTRIES = 64


def saturate(value, bits):
    """Clamp to a signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_shift(value, shift):
    """Add half an LSB, then arithmetic shift right (round half up)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# ============================================================================
# Reciprocal
# ============================================================================
def seed(index):
    """Seed r0 = round(2^15 / (1 + (index + 0.5) / 64)) = round(2^22 / (129 + 2 index))."""
    q = 129 + 2 * index
    return ((1 << 23) + q) // (2 * q)


SEED_TABLE = [seed(index) for index in range(SEED_ENTRIES)]


def leading_zeros(value):
    """Leading zeros of a 32-bit value (value > 0)."""
    return 32 - value.bit_length()


def reciprocal(denominator):
    """Normalized reciprocal of a 32-bit denominator, returns (r1, s).

    Every product has two operands below 2^15, so that the equalizer's
    16-bit signed multipliers compute it.
    s      = leading zeros of D
    mant   = ((D << s) mod 2^32) >> 17          15 bits in [2^14, 2^15)
    r0     = SEED_TABLE[mant[13:8]]              15 bits
    t      = mant * r0                           30 bits, about 2^29
    e      = (2^30 - t) >> 15                    15 bits, about 2^14
    r1     = min((r0 * e) >> 14, 32767)          15 bits, about 2^29 / mant
    so that 1/D is about r1 * 2^(s - 46).
    """
    s = leading_zeros(denominator)
    normalized = (denominator << s) & 0xFFFFFFFF
    mant = normalized >> 17
    r0 = SEED_TABLE[(mant >> 8) & (SEED_ENTRIES - 1)]
    t = mant * r0
    e = ((1 << 30) - t) >> 15
    r1 = min((r0 * e) >> 14, 32767)
    return r1, s


# ============================================================================
# Channel estimate and weight
# ============================================================================
def channel_estimate(y, chip):
    """H = Y (1 - 2 c), negation saturated to 16 bits."""
    yi, yq = y
    if chip:
        return saturate(-yi, 16), saturate(-yq, 16)
    return yi, yq


def weight(h, sigma2):
    """W = 8192 conj(H) / (|H|^2 + sigma2) in Q3.12, saturated.

    D       = HI^2 + HQ^2 + sigma2                  32 bits unsigned, sigma2 24 bits
    D = 0   gives W = 0
    (r1, s) = reciprocal(D)
    PI      = HI r1,  PQ = -(HQ r1)                 32 bits signed
    sh      = 21 - s
    sh >= 0: W = sat16((P + h) >> sh), h = 2^(sh-1) for sh >= 1, else 0
    sh <  0: W = 0 if P = 0, else +32767 or -32768 by the sign of P
    (for D < 2^10 every nonzero component exceeds the 16-bit range).
    """
    hi, hq = h
    denominator = hi * hi + hq * hq + sigma2
    if denominator == 0:
        return 0, 0
    r1, s = reciprocal(denominator)
    shift = 21 - s
    result = []
    for p in (hi * r1, -(hq * r1)):
        if shift >= 0:
            result.append(saturate(round_shift(p, shift), 16))
        elif p == 0:
            result.append(0)
        else:
            result.append(32767 if p > 0 else -32768)
    return tuple(result)


def weight_ideal(h, sigma2):
    """Unquantized 4096 * 8192 conj(H) / (|H|^2 + sigma2), for error bounds."""
    hi, hq = h
    denominator = hi * hi + hq * hq + sigma2
    if denominator == 0:
        return 0.0, 0.0
    scale = 4096.0 * 8192.0 / denominator
    return hi * scale, -hq * scale


def pilot_weights(pilot_words, m, sigma2):
    """Weight words of the channel-estimate SRAM from the received pilot."""
    chips = pn9(m)
    received = unpack_pairs(pilot_words[:m // 2])
    weights = []
    for index in range(m):
        h = channel_estimate(received[index], chips[index])
        weights.append(weight(h, sigma2))
    return pack_pairs(weights)


# ============================================================================
# Equalized data
# ============================================================================
def equalize_sample(w, y):
    """Z = W Y with W in Q3.12.

    ZI = sat16((WI YI - WQ YQ + 2^11) >> 12)
    ZQ = sat16((WI YQ + WQ YI + 2^11) >> 12)
    """
    wi, wq = w
    yi, yq = y
    zi = saturate(round_shift(wi * yi - wq * yq, W_FRACTION), 16)
    zq = saturate(round_shift(wi * yq + wq * yi, W_FRACTION), 16)
    return zi, zq


# ============================================================================
# Window offset ramp
# ============================================================================
# A data symbol whose FFT window moved later by delta samples since the
# pilot's has bin b turned by exp(+2 pi i b delta / 1024) against the
# pilot's estimate. The equalized bin is turned back by W^e, W =
# exp(-2 pi i / 1024), e = (b delta) mod 1024, from the FFT's forward
# twiddle table (1.0 = 16384).
RAMP_FRACTION = 14


def ramp_exponent(k0, index, delta):
    """e = (b delta) mod 1024 for DFT index m = index on bin b = (k0 + m) mod 1024."""
    return (((k0 + index) % POINTS) * delta) % POINTS


def ramp_twiddle(exponent):
    """W^e as (re, im), 16-bit with 1.0 = 16384."""
    real, imag = twiddle(exponent, inverse=False)
    return int(real), int(imag)


def rotate_sample(z, exponent):
    """Z R with R = W^e, the ramp's one rounding point.

    RI = sat16((ZI TI - ZQ TQ + 2^13) >> 14)
    RQ = sat16((ZI TQ + ZQ TI + 2^13) >> 14)
    For e = 0 the twiddle is (16384, 0) and Z passes unchanged. The RTL
    forms the sums from three exact products, TI (ZI + ZQ), ZI (TQ - TI)
    and ZQ (TI + TQ), which give the same bits.
    """
    ti, tq = ramp_twiddle(exponent)
    zi, zq = z
    ri = saturate(round_shift(zi * ti - zq * tq, RAMP_FRACTION), 16)
    rq = saturate(round_shift(zi * tq + zq * ti, RAMP_FRACTION), 16)
    return ri, rq


def equalize_word(weight_word, data_word, address=0, k0=0, delta=0):
    """One load word {Z[2w+1], Z[2w]} from its weight and data words.

    address is the word w (DFT indices 2w and 2w + 1), k0 the subcarrier
    offset of the pilot's slot and delta the symbol's window move since
    the pilot, signed. delta = 0 gives W Y alone.
    """
    weights = unpack_pairs([weight_word])
    data = unpack_pairs([data_word])
    result = []
    for k in range(2):
        z = equalize_sample(weights[k], data[k])
        result.append(rotate_sample(z, ramp_exponent(k0, 2 * address + k, delta)))
    return pack_pairs(result)[0]


# ============================================================================
# Timing
# ============================================================================
DATA_LATENCY = 11


def weight_cycles(m):
    """Core cycles from the pilot's fd_last to eq_done: M + 26.

    The weight pass reads a word every second cycle and writes it back 25
    cycles after its read. A data word reaches the load port DATA_LATENCY
    cycles after its fd word (seven for W Y, four more for the ramp), and
    eq_done follows ld_last by one cycle.
    """
    return m + 26
