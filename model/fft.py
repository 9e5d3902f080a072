# =============================================================================
# fft.py  Bit-accurate model of the 1024-point FFT engine
# =============================================================================
"""Bit-accurate model of u_fft, the 1024-point radix-4 FFT and IFFT engine.

Arithmetic
    Decimation in frequency, five radix-4 passes over the digits of the
    sample position P = (P4 P3 P2 P1 P0) in base 4, most significant first.
    Pass p combines the four samples that differ in digit 4-p, then multiplies
    output c of the butterfly by W^(c * e1) with W = exp(-2 pi i / 1024)
    (forward) or exp(+2 pi i / 1024) (inverse).  The final position P holds
    bin k = digit reversal of P.

    Butterfly, 18-bit exact:
        a = x0 + x2, b = x0 - x2, c = x1 + x3, d = x1 - x3
        y0 = a + c, y2 = a - c
        forward: y1 = b - j d, y3 = b + j d (inverse: y1 and y3 swapped)

    Rounding point, one per pass and output (the only one in the engine):
        z = saturate16((y * W + 2^14) >> 15)
    W is a 16-bit complex twiddle with 1.0 = 16384.  For c = 0 and for the
    whole fifth pass W = 16384 exactly, which is the same as
    saturate16((y + 1) >> 1), the form the RTL uses there.  Total scaling is
    therefore 1/32 of the unscaled transform.

    Against numpy.fft / 32 the error is about 1.2 LSB rms.  Round half up
    biases every pass by +1/4 LSB, and the bias adds up in the bins near 0
    (about 11 LSB at bin 0), so the check allows 1.5 LSB rms and 16 LSB peak.

Twiddle table
    T[i] = (round(16384 cos(2 pi i / 1024)), round(16384 sin(2 pi i / 1024)))
    for i = 0..128 (one eighth wave).  For an exponent e, r = e mod 256 folds
    to T[r] or T[256 - r] with cos and sin swapped, and the quadrant e >> 8
    sets signs.  The RTL ROM is generated from this table (rom command).

Memory layout (256 words of four samples, lane = word bits [32 l + 31 : 32 l])
    Word address = four base-4 slots s3 s2 s1 s0, lane one digit.
        before pass 0  (P4 P3 P2 P1) lane P0   natural order
        before pass 1  (P0 P3 P2 P1) lane P4
        before pass 2  (P0 P4 P2 P1) lane P3
        before pass 3  (P0 P4 P3 P1) lane P2
        before pass 4  (P0 P4 P3 P2) lane P1
        after pass 4   (P1 P4 P3 P2) lane P0
    Pass p reads group g (64 groups) as four words that differ in the
    butterfly slot (3, 2, 1, 0, 3 for p = 0..4), word q at cycle 4 g + q.
    Lane j of the four words is butterfly j, whose four outputs form one word
    written back with j in the butterfly slot.  Pass 4 visits groups in the
    order g = {G[1:0], G[5:2]}, G = 0..63, so that consecutive groups hold
    adjacent bins.

Subcarrier mapping
    DFT output index m (0..M-1) sits on bin (k0 + m) mod 1024, k0 a multiple
    of 4, every other bin zero.  Transmit pass 0 reads the DFT result memory
    (word w = {X[2w+1], X[2w]}); each group needs at most four such words.
    Receive pass 4 streams pairs {Y[m+1], Y[m]} at address m / 2.

Cycle schedule
    Each pass takes 256 read cycles plus its pipeline (at most 24 cycles)
    and the next pass starts after its last write, so a symbol takes at most
    5 x (256 + 24) = 1,400 cycles.  In the RTL a pass takes 256 + 15 cycles
    (read, register, transpose fill, drain, two butterfly stages, four
    multiplier stages, write).  Transmit pass 0 adds 4 (occupancy set-up and
    the DFT read latency) and receive pass 4 adds 5 (pairing flush), so a
    symbol takes 1,359 cycles (transmit) or 1,360 (receive, when the pass
    five answer comes within 14 cycles of the question).

The RTL forms y * W with three real products, k1 = wr (yr + yi),
k2 = yr (wi - wr), k3 = yi (wr + wi), real = k1 - k3, imag = k1 + k2.  The
sums are exact, so rotate_round below gives the same bits.

Entry points: transform(values, inverse) for 1024 samples in natural order,
ifft_tx(spread, m, k0) and fft_rx(samples, m, k0) with subcarrier mapping,
pair_words(values) for the equalizer word format.
"""

import sys

import numpy as np

# =============================================================================
# Constants
# =============================================================================
POINTS        = 1024
WORDS         = 256
PASSES        = 5
TWIDDLE_ONE   = 16384
TWIDDLE_SHIFT = 15
SAMPLE_MAX    = 32767
SAMPLE_MIN    = -32768
BUTTERFLY_SLOT = (3, 2, 1, 0, 3)

# RTL cycle figures (checked by the unit test)
PASS_PIPELINE  = 15
TRANSMIT_EXTRA = 4
RECEIVE_EXTRA  = 5
ANSWER_FREE    = 14


# =============================================================================
# Twiddles
# =============================================================================
def twiddle_table():
    """Eighth-wave table, 129 entries of (cos, sin) scaled by 16384."""
    index = np.arange(129)
    angle = 2 * np.pi * index / POINTS
    cos = np.floor(TWIDDLE_ONE * np.cos(angle) + 0.5).astype(np.int64)
    sin = np.floor(TWIDDLE_ONE * np.sin(angle) + 0.5).astype(np.int64)
    return cos, sin


TABLE_COS, TABLE_SIN = twiddle_table()


def twiddle(exponent, inverse):
    """W^e as (re, im) integer arrays, W = exp(-+2 pi i / 1024)."""
    exponent = np.asarray(exponent, dtype=np.int64) % POINTS
    quadrant = exponent >> 8
    residue = exponent & 255
    folded = residue > 128
    index = np.where(folded, 256 - residue, residue)
    cos = np.where(folded, TABLE_SIN[index], TABLE_COS[index])
    sin = np.where(folded, TABLE_COS[index], TABLE_SIN[index])
    real = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                     [cos, -sin, -cos], sin)
    imag = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                     [-sin, -cos, sin], cos)
    if inverse:
        imag = -imag
    return real, imag


# =============================================================================
# Address and exponent maps
# =============================================================================
def word_address(pass_index, group, digit):
    """Insert a base-4 digit into the butterfly slot of a 6-bit group."""
    group = np.asarray(group, dtype=np.int64)
    digit = np.asarray(digit, dtype=np.int64)
    slot = BUTTERFLY_SLOT[pass_index]
    low = group & ((1 << (2 * slot)) - 1)
    high = group >> (2 * slot)
    return (high << (2 * slot + 2)) | (digit << (2 * slot)) | low


def group_order(pass_index):
    """Group visited at step G of a pass."""
    steps = np.arange(64)
    if pass_index == 4:
        return ((steps & 3) << 4) | (steps >> 2)
    return steps


def base_exponent(pass_index, group, lane):
    """e1 of butterfly (group, lane); output c uses c * e1."""
    group = np.asarray(group, dtype=np.int64)
    lane = np.asarray(lane, dtype=np.int64)
    if pass_index == 0:
        return (group << 2) | lane
    if pass_index == 1:
        return (((group & 15) << 2) | (group >> 4)) << 2
    if pass_index == 2:
        return (((group & 3) << 2) | (group >> 4)) << 4
    if pass_index == 3:
        return (group >> 4) << 6
    return np.zeros_like(group + lane)


# =============================================================================
# Cycle figures
# =============================================================================
def pass_cycles():
    """Cycles of one pass from its first read to its last write."""
    return WORDS + PASS_PIPELINE


def cycles(inverse, answer_delay=0, drop=False):
    """Cycles from the start of pass 0 to the last output of the symbol.

    answer_delay counts cycles from rx_ask to rx_go or rx_drop; up to
    ANSWER_FREE of them are hidden behind the end of pass 3.
    """
    if inverse:
        return PASSES * pass_cycles() + TRANSMIT_EXTRA
    late = max(0, answer_delay - ANSWER_FREE)
    if drop:
        return 4 * pass_cycles() + late
    return PASSES * pass_cycles() + RECEIVE_EXTRA + late


# =============================================================================
# Arithmetic
# =============================================================================
def saturate(value):
    return np.clip(value, SAMPLE_MIN, SAMPLE_MAX)


def butterfly(xr, xi, inverse):
    """Radix-4 butterfly on four (re, im) inputs, exact."""
    ar, ai = xr[0] + xr[2], xi[0] + xi[2]
    br, bi = xr[0] - xr[2], xi[0] - xi[2]
    cr, ci = xr[1] + xr[3], xi[1] + xi[3]
    dr, di = xr[1] - xr[3], xi[1] - xi[3]
    y0 = (ar + cr, ai + ci)
    y2 = (ar - cr, ai - ci)
    minus_j = (br + di, bi - dr)
    plus_j = (br - di, bi + dr)
    if inverse:
        return [y0, plus_j, y2, minus_j]
    return [y0, minus_j, y2, plus_j]


def rotate_round(yr, yi, wr, wi):
    """saturate16((y * W + 2^14) >> 15) per component."""
    half = 1 << (TWIDDLE_SHIFT - 1)
    real = (yr * wr - yi * wi + half) >> TWIDDLE_SHIFT
    imag = (yr * wi + yi * wr + half) >> TWIDDLE_SHIFT
    return saturate(real), saturate(imag)


def run_pass(memory_re, memory_im, pass_index, inverse):
    """One pass: (256, 4) memories in, (256, 4) memories out."""
    groups = group_order(pass_index)[:, np.newaxis]
    digits = np.arange(4)[np.newaxis, :]
    read = word_address(pass_index, groups, digits)
    # x[q][g, lane]: word q of group g
    xr = [memory_re[read[:, q], :] for q in range(4)]
    xi = [memory_im[read[:, q], :] for q in range(4)]
    outputs = butterfly(xr, xi, inverse)
    exponent = base_exponent(pass_index, groups, digits)
    write = word_address(pass_index, groups, digits)
    out_re = np.zeros_like(memory_re)
    out_im = np.zeros_like(memory_im)
    for c, (yr, yi) in enumerate(outputs):
        wr, wi = twiddle(c * exponent, inverse)
        zr, zi = rotate_round(yr, yi, wr, wi)
        out_re[write, c] = zr
        out_im[write, c] = zi
    return out_re, out_im


def natural_to_memory(values_re, values_im):
    """Natural order samples to the pass-0 layout."""
    return (np.asarray(values_re, dtype=np.int64).reshape(WORDS, 4).copy(),
            np.asarray(values_im, dtype=np.int64).reshape(WORDS, 4).copy())


def result_position(bin_index):
    """(word, lane) of bin k after pass 4."""
    k = np.asarray(bin_index, dtype=np.int64)
    word = (((k >> 6) & 3) << 6) | ((k & 3) << 4) | (((k >> 2) & 3) << 2) \
        | ((k >> 4) & 3)
    return word, k >> 8


def memory_to_natural(memory_re, memory_im):
    word, lane = result_position(np.arange(POINTS))
    return memory_re[word, lane], memory_im[word, lane]


def passes(memory_re, memory_im, inverse, count=PASSES):
    for pass_index in range(count):
        memory_re, memory_im = run_pass(memory_re, memory_im, pass_index, inverse)
    return memory_re, memory_im


# =============================================================================
# Transforms
# =============================================================================
def to_parts(values):
    values = np.asarray(values)
    if np.iscomplexobj(values):
        return np.real(values).astype(np.int64), np.imag(values).astype(np.int64)
    return values.real.astype(np.int64), np.zeros(values.shape, dtype=np.int64)


def transform(values, inverse):
    """1024 complex integers in, 1024 complex integers out (scaled 1/32)."""
    values_re, values_im = to_parts(values)
    memory_re, memory_im = natural_to_memory(values_re, values_im)
    memory_re, memory_im = passes(memory_re, memory_im, inverse)
    out_re, out_im = memory_to_natural(memory_re, memory_im)
    return out_re + 1j * out_im


def subcarrier_bins(m, k0):
    return (k0 + np.arange(m)) % POINTS


def check_config(m, k0):
    if m % 32 != 0 or not 0 < m <= 480:
        raise ValueError(f"M = {m} is not a multiple of 32 up to 480")
    if k0 % 4 != 0 or not 0 <= k0 < POINTS:
        raise ValueError(f"k0 = {k0} is not a multiple of 4 below 1024")


def ifft_tx(spread, m, k0):
    """M DFT outputs to 1024 transmit samples (complex integers)."""
    check_config(m, k0)
    spread = np.asarray(spread)
    if len(spread) != m:
        raise ValueError("expected M values")
    values = np.zeros(POINTS, dtype=np.complex128)
    values[subcarrier_bins(m, k0)] = spread
    return transform(values, inverse=True)


def fft_rx(samples, m, k0):
    """1024 receive samples to M demapped bins (complex integers)."""
    check_config(m, k0)
    if len(samples) != POINTS:
        raise ValueError("expected 1024 samples")
    return transform(samples, inverse=False)[subcarrier_bins(m, k0)]


# =============================================================================
# Packing
# =============================================================================
def pack_sample(real, imag):
    """I in [31:16], Q in [15:0]."""
    return ((int(real) & 0xFFFF) << 16) | (int(imag) & 0xFFFF)


def unpack_sample(word):
    real = (word >> 16) & 0xFFFF
    imag = word & 0xFFFF
    real = real - 0x10000 if real & 0x8000 else real
    imag = imag - 0x10000 if imag & 0x8000 else imag
    return real, imag


def pair_words(values):
    """M complex values to M/2 words {Y[m+1], Y[m]}."""
    words = []
    for index in range(0, len(values), 2):
        low = pack_sample(values[index].real, values[index].imag)
        high = pack_sample(values[index + 1].real, values[index + 1].imag)
        words.append((high << 32) | low)
    return words


# =============================================================================
# Float reference check
# =============================================================================
def reference_check(trials=8, seed=1):
    """Largest error against numpy.fft in output LSBs, forward and inverse."""
    generator = np.random.default_rng(seed)
    worst = 0.0
    rms = []
    for trial in range(trials):
        amplitude = 8192 if trial % 2 else 2048
        values = generator.integers(-amplitude, amplitude, POINTS) \
            + 1j * generator.integers(-amplitude, amplitude, POINTS)
        for inverse in (False, True):
            model = transform(values, inverse)
            if inverse:
                exact = np.fft.ifft(values) * POINTS / 32
            else:
                exact = np.fft.fft(values) / 32
            error = np.abs(model - exact)
            worst = max(worst, float(error.max()))
            rms.append(float(np.sqrt(np.mean(error ** 2))))
    return worst, max(rms)


# =============================================================================
# Twiddle ROM generator
# =============================================================================
def rom_source():
    lines = [
        "// " + "=" * 76,
        "// fft_twiddle_rom.sv  Eighth-wave twiddle table, 129 entries",
        "// " + "=" * 76,
        "",
        "// Generated by model/fft.py (python3 model/fft.py rom); edit the",
        "// generator, not this file.",
        "",
        "module fft_twiddle_rom (",
        "  input  logic [7:0]  index,",
        "  output logic [14:0] cosine,",
        "  output logic [14:0] sine",
        ");",
        "",
        "  logic [29:0] entry;",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for entry in range(129):
        lines.append(f"      8'd{entry:<3d}: entry = {{15'd{TABLE_COS[entry]:<5d}, "
                     f"15'd{TABLE_SIN[entry]:<5d}}};")
    lines += [
        "      default: entry = 30'd0;",
        "    endcase",
        "  end",
        "",
        "  assign cosine = entry[29:15];",
        "  assign sine   = entry[14:0];",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main(arguments):
    if arguments and arguments[0] == "rom":
        sys.stdout.write(rom_source())
        return 0
    worst, rms = reference_check()
    print(f"largest error {worst:.3f} LSB, rms {rms:.3f} LSB against numpy.fft / 32")
    if worst > 16.0 or rms > 1.5:
        print("FAIL: model is not within rounding noise of numpy.fft")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
