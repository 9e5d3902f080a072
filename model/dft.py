# ============================================================================
# dft.py  Bit-accurate model of the DFT engine
# ============================================================================
"""Bit-accurate model of dft_engine, the M-point DFT and IDFT of u_dft.

Decomposition
    Each pass is one Stockham radix-r step on the whole sequence.  With the
    stride s (the product of the radices of the earlier passes), n = M / s
    and m = n / r, butterfly b = q + s p (0 <= q < s, 0 <= p < m) reads
    x[b + j M / r] for j = 0 .. r-1 and writes

        y[q + s (r p + k)] = W_n^(p k) * sum_j x[b + j M / r] W_r^(j k)

    so that the result of the last pass is in natural order.

    ====  ================  ==================  ==================
    M     radices           forward shifts      inverse shifts
    ====  ================  ==================  ==================
    32    4, 4, 2           1, 1, 1  (S = 3)    1, 1, 0  (S' = 2)
    96    4, 4, 6           1, 1, 2  (S = 4)    1, 1, 1  (S' = 3)
    160   4, 4, 2, 5        1, 1, 1, 1 (S = 4)  1, 1, 1, 1 (S' = 4)
    480   4, 4, 6, 5        1, 1, 2, 1 (S = 5)  1, 1, 1, 1 (S' = 4)
    ====  ================  ==================  ==================

    The radix-6 kernel is the 2x3 prime-factor (Good-Thomas) kernel: two
    3-point DFTs on x[0, 2, 4] and x[3, 5, 1], then three 2-point DFTs whose
    outputs land on X[0, 3], X[4, 1] and X[2, 5].  It needs no inner twiddle.

Memory words
    Two samples a word, word w = {x[2w+1], x[2w]}.  A pass handles the two
    butterflies b and b+1 (b even) together, reading the r words
    b/2 + j M / (2r), whose low halves feed butterfly b and high halves
    butterfly b+1.  In the first pass (s = 1) the 2r outputs are contiguous
    and fill words r b / 2 .. r b / 2 + r - 1 in order.  In later passes s is
    even and output word q/2 + (s/2)(r p + k) holds {y_b+1[k], y_b[k]}.

Rounding points (each: add half an LSB, arithmetic shift, saturate)
    1. Kernel constants: a product x * C with C = round(c * 2^14) is
       rounded to two fractional bits (shift 12).  The kernel works with two
       fractional bits throughout.  Its largest value (978,322, a radix-6
       output) stays below 2^20 for every int16 input, so its 21-bit
       registers never saturate.
    2. Kernel output: shift by (pass shift + 2), saturate to 16 bits.
    3. Twiddle: product with a Q1.14 twiddle (16,384 = 1.0), shift 14,
       saturate to 16 bits.  It is applied in every pass.  The last pass has
       only W = 1, which leaves every value unchanged.

Twiddles
    Every twiddle is W480^e = cos(2 pi e / 480) - j sin(2 pi e / 480).  The
    table holds one quarter wave, 121 entries C[i] = round(16384 cos(2 pi i /
    480)) for i = 0 .. 120, unsigned 15 bits (C[0] = 16384, C[120] = 0).
    The sine is C[120 - i], and the quadrant of e sets signs and order.

Inverse
    The inverse swaps the real and imaginary parts of every input sample,
    runs the forward passes with the inverse shifts and swaps the result
    back.  Because swap(z) = j conj(z), this is exactly the transform with
    exp(+2 pi i n k / M), and every rounding sees the same integers.

Cycle schedule (start in cycle 0, done in the cycle given by cycles(m))
    A pass issues one read a cycle for M/2 cycles.  Its first write follows
    its first read by r + 20 cycles: r + 2 until the first r words are
    gathered, then 18 through the kernel (the two butterflies of a pair,
    two cycles each), the output buffer and the twiddle.  At radix 2 the
    pair is one kernel operation and the delay is r + 18.  After that one
    word is written a cycle.  The next pass starts reading in the cycle
    after the last write.  The first read is in the cycle after start, and
    done is high in the cycle after the last write.

    ====  ======  =============================
    M     passes  cycles from start to done
    ====  ======  =============================
    32    3       1 + 3 x 16 + 10 + 2 x 20 + 18 = 117
    96    3       1 + 3 x 48 + 14 + 3 x 20 = 219
    160   4       1 + 4 x 80 + 15 + 3 x 20 + 18 = 414
    480   4       1 + 4 x 240 + 19 + 4 x 20 = 1,060
    ====  ======  =============================

    A bypass (pilot) takes no pass, and done is high in the cycle after
    start.
"""

import sys

import numpy as np

# ============================================================================
# Pass table
# ============================================================================
TWIDDLE_BITS = 14
CONSTANT_BITS = 14
KERNEL_FRACTION = 2

PASS_TABLE = {
    32:  ((4, 1, 1), (4, 1, 1), (2, 1, 0)),
    96:  ((4, 1, 1), (4, 1, 1), (6, 2, 1)),
    160: ((4, 1, 1), (4, 1, 1), (2, 1, 1), (5, 1, 1)),
    480: ((4, 1, 1), (4, 1, 1), (6, 2, 1), (5, 1, 1)),
}

FORWARD_SHIFT = {32: 3, 96: 4, 160: 4, 480: 5}
INVERSE_SHIFT = {32: 2, 96: 3, 160: 4, 480: 4}

PASS_OVERHEAD = 20
RADIX_2_OVERHEAD = 18
START_OVERHEAD = 1
BYPASS_CYCLES = 1

# ============================================================================
# Constants
# ============================================================================
QUARTER_TABLE = np.array(
    [int(np.floor(16384 * np.cos(2 * np.pi * i / 480) + 0.5)) for i in range(121)],
    dtype=np.int64)


def constant(value):
    """Kernel constant in Q1.14, rounded to nearest."""
    return int(np.floor(value * (1 << CONSTANT_BITS) + 0.5))


SIN_60 = constant(np.sqrt(3) / 2)
C5_DIFF = constant((np.cos(2 * np.pi / 5) - np.cos(4 * np.pi / 5)) / 2)
S5_144 = constant(np.sin(4 * np.pi / 5))
S5_DIFF = constant(np.sin(2 * np.pi / 5) - np.sin(4 * np.pi / 5))
S5_SUM = constant(np.sin(2 * np.pi / 5) + np.sin(4 * np.pi / 5))

# ============================================================================
# Fixed-point helpers
# ============================================================================


def round_shift(value, shift):
    """Add half an LSB, then arithmetic shift right."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits=16):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def constant_product(value, coefficient):
    """Rounding point 1: real constant times an integer, two fraction bits."""
    return round_shift(value * coefficient, CONSTANT_BITS - KERNEL_FRACTION)


def twiddle(exponent):
    """W480^e as (real, imaginary) Q1.14 integers from the quarter table."""
    exponent = np.asarray(exponent, dtype=np.int64) % 480
    quadrant = exponent // 120
    offset = exponent - 120 * quadrant
    cosine = QUARTER_TABLE[offset]
    sine = QUARTER_TABLE[120 - offset]
    real = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                     [cosine, -sine, -cosine], sine)
    imag = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                     [-sine, -cosine, sine], cosine)
    return real, imag


def twiddle_product(real, imag, w_real, w_imag):
    """Rounding point 3: complex product with a Q1.14 twiddle."""
    out_real = real * w_real - imag * w_imag
    out_imag = real * w_imag + imag * w_real
    out_real = saturate(round_shift(out_real, TWIDDLE_BITS))
    out_imag = saturate(round_shift(out_imag, TWIDDLE_BITS))
    return out_real, out_imag


# ============================================================================
# Kernels (complex values as (real, imag) pairs, two fraction bits out)
# ============================================================================


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def scale(a, factor):
    return (a[0] * factor, a[1] * factor)


def minus_j(a):
    return (a[1], -a[0])


def times_constant(a, coefficient):
    return (constant_product(a[0], coefficient),
            constant_product(a[1], coefficient))


def kernel_2(a):
    return [scale(add(a[0], a[1]), 4), scale(sub(a[0], a[1]), 4)]


def kernel_4(a):
    even_sum = add(a[0], a[2])
    even_diff = sub(a[0], a[2])
    odd_sum = add(a[1], a[3])
    odd_diff = minus_j(sub(a[1], a[3]))
    return [scale(add(even_sum, odd_sum), 4),
            scale(add(even_diff, odd_diff), 4),
            scale(sub(even_sum, odd_sum), 4),
            scale(sub(even_diff, odd_diff), 4)]


def kernel_3(b0, b1, b2):
    total = add(b1, b2)
    diff = sub(b1, b2)
    c0 = scale(add(b0, total), 4)
    base = sub(scale(b0, 4), scale(total, 2))
    rotated = minus_j(times_constant(diff, SIN_60))
    return [c0, add(base, rotated), sub(base, rotated)]


def kernel_6(a):
    u0 = kernel_3(a[0], a[2], a[4])
    u1 = kernel_3(a[3], a[5], a[1])
    out = [None] * 6
    out[0] = add(u0[0], u1[0])
    out[3] = sub(u0[0], u1[0])
    out[4] = add(u0[1], u1[1])
    out[1] = sub(u0[1], u1[1])
    out[2] = add(u0[2], u1[2])
    out[5] = sub(u0[2], u1[2])
    return out


def kernel_5(a):
    t1 = add(a[1], a[4])
    t2 = add(a[2], a[3])
    t3 = sub(a[1], a[4])
    t4 = sub(a[2], a[3])
    t5 = add(t1, t2)
    y0 = scale(add(a[0], t5), 4)
    base = sub(scale(a[0], 4), t5)
    m2 = times_constant(sub(t1, t2), C5_DIFF)
    m0 = times_constant(add(t3, t4), S5_144)
    ma = times_constant(t3, S5_DIFF)
    mb = times_constant(t4, S5_SUM)
    q1 = minus_j(add(m0, ma))
    q2 = minus_j(sub(m0, mb))
    plus = add(base, m2)
    minus = sub(base, m2)
    return [y0, add(plus, q1), add(minus, q2), sub(minus, q2), sub(plus, q1)]


KERNELS = {2: kernel_2, 4: kernel_4, 5: kernel_5, 6: kernel_6}

# ============================================================================
# Passes
# ============================================================================


def stockham_pass(real, imag, stride, radix, shift):
    """One radix pass with its kernel, output rounding and twiddles."""
    size = real.size
    butterflies = size // radix
    span = size // radix
    index = np.arange(butterflies)
    q = index % stride
    p = index // stride
    inputs = [(real[index + j * span], imag[index + j * span])
              for j in range(radix)]
    outputs = KERNELS[radix](inputs)
    step = 480 * stride // size
    out_real = np.zeros(size, dtype=np.int64)
    out_imag = np.zeros(size, dtype=np.int64)
    for k in range(radix):
        value_real = saturate(round_shift(outputs[k][0], shift + KERNEL_FRACTION))
        value_imag = saturate(round_shift(outputs[k][1], shift + KERNEL_FRACTION))
        w_real, w_imag = twiddle(p * k * step)
        value_real, value_imag = twiddle_product(value_real, value_imag,
                                                 w_real, w_imag)
        target = q + stride * (radix * p + k)
        out_real[target] = value_real
        out_imag[target] = value_imag
    return out_real, out_imag


def forward_core(real, imag, m, inverse):
    stride = 1
    for radix, forward_shift, inverse_shift in PASS_TABLE[m]:
        shift = inverse_shift if inverse else forward_shift
        real, imag = stockham_pass(real, imag, stride, radix, shift)
        stride *= radix
    return real, imag


def check_input(x, m):
    if m not in PASS_TABLE:
        raise ValueError(f"unsupported M {m}")
    x = np.asarray(x)
    if x.shape != (m,):
        raise ValueError(f"expected {m} samples, got shape {x.shape}")
    real = np.real(x).astype(np.int64)
    imag = np.imag(x).astype(np.int64)
    if (np.any(real != np.real(x)) or np.any(imag != np.imag(x))
            or np.any(np.abs(np.concatenate([real, imag]) + 0.5) > 32768)):
        raise ValueError("samples must be complex int16 values")
    return real, imag


# ============================================================================
# Public functions
# ============================================================================


def dft(x, m):
    """Forward M-point DFT, total scaling 2^-S, bit-exact to dft_engine."""
    real, imag = check_input(x, m)
    real, imag = forward_core(real, imag, m, inverse=False)
    return real + 1j * imag


def idft(x, m):
    """Inverse M-point DFT, total scaling 2^-S', bit-exact to dft_engine."""
    real, imag = check_input(x, m)
    imag, real = forward_core(imag, real, m, inverse=True)
    return real + 1j * imag


def passes(m):
    return len(PASS_TABLE[m])


def cycles(m, bypass=False):
    """Cycles from the start pulse to the done pulse."""
    if bypass:
        return BYPASS_CYCLES
    total = START_OVERHEAD
    for radix, _, _ in PASS_TABLE[m]:
        overhead = RADIX_2_OVERHEAD if radix == 2 else PASS_OVERHEAD
        total += m // 2 + radix + overhead
    return total


def gain(m):
    """g_M = M / 2^(S + S'), the gain of IDFT(DFT(x))."""
    return m / 2 ** (FORWARD_SHIFT[m] + INVERSE_SHIFT[m])


def to_words(x):
    """Complex int16 samples to 64-bit words {x[2w+1], x[2w]}."""
    real = np.real(x).astype(np.int64) & 0xFFFF
    imag = np.imag(x).astype(np.int64) & 0xFFFF
    sample = [(int(r) << 16) | int(i) for r, i in zip(real, imag)]
    return [(sample[2 * w + 1] << 32) | sample[2 * w] for w in range(len(sample) // 2)]


def from_words(words):
    """64-bit words back to complex int16 samples."""
    out = []
    for word in words:
        for half in (word & 0xFFFFFFFF, word >> 32):
            real = (half >> 16) & 0xFFFF
            imag = half & 0xFFFF
            real -= (real & 0x8000) << 1
            imag -= (imag & 0x8000) << 1
            out.append(real + 1j * imag)
    return np.array(out)


# ============================================================================
# Quarter table for the RTL
# ============================================================================


def quarter_table_rtl():
    """Text of rtl/dft_quarter_table.sv, generated from QUARTER_TABLE."""
    rule = "// " + "=" * 76
    lines = [
        rule,
        "// dft_quarter_table.sv  Quarter-wave cosine table of W480",
        rule,
        "",
        "// Generated by model/dft.py (python3 model/dft.py --write-table FILE):",
        "// value = round(16384 cos(2 pi index / 480)), index 0 .. 120, unsigned Q1.14.",
        "module dft_quarter_table (",
        "  input  logic [6:0]  index,",
        "  output logic [14:0] value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for index, entry in enumerate(QUARTER_TABLE):
        lines.append(f"      7'd{index:<3} : value = 15'd{int(entry)};")
    lines += [
        "      default : value = 15'd0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ============================================================================
# Float check
# ============================================================================


def float_check(seed=1, trials=20, rms=8192.0):
    """Compare with numpy.fft and the round trip; return the worst figures."""
    generator = np.random.default_rng(seed)
    report = {}
    for m in PASS_TABLE:
        worst_forward = 0.0
        worst_inverse = 0.0
        worst_trip = 0.0
        for _ in range(trials):
            x = np.round(generator.normal(0, rms / np.sqrt(2), (2, m)))
            x = np.clip(x, -32768, 32767)
            x = x[0] + 1j * x[1]
            reference = np.fft.fft(x) / 2 ** FORWARD_SHIFT[m]
            forward = dft(x, m)
            worst_forward = max(worst_forward,
                                np.sqrt(np.mean(np.abs(forward - reference) ** 2)))
            # inverse input at the level of a forward result
            y = np.round(x * np.sqrt(m) / 2 ** FORWARD_SHIFT[m])
            reference = np.fft.ifft(y) * m / 2 ** INVERSE_SHIFT[m]
            inverse = idft(y, m)
            worst_inverse = max(worst_inverse,
                                np.sqrt(np.mean(np.abs(inverse - reference) ** 2)))
            trip = idft(forward, m) - gain(m) * x
            worst_trip = max(worst_trip, np.sqrt(np.mean(np.abs(trip) ** 2)) / rms)
        report[m] = (worst_forward, worst_inverse, worst_trip)
    return report


def main(arguments):
    """Write the table (--write-table FILE) or run the float check."""
    if len(arguments) == 2 and arguments[0] == "--write-table":
        with open(arguments[1], "w") as table_file:
            table_file.write(quarter_table_rtl())
        return 0
    # Limits: rounding noise of a few LSB rms, and a round trip within
    # 60 dB of g_M x at an input of 8192 rms.
    failed = False
    for size, (forward, inverse, trip) in float_check().items():
        trip_db = 20 * np.log10(trip)
        print(f"M {size:3d}  forward rms error {forward:5.2f} LSB  "
              f"inverse rms error {inverse:5.2f} LSB  "
              f"round trip error {trip_db:6.1f} dB  "
              f"g_M {gain(size):.4f}  cycles {cycles(size)}")
        if forward > 2.0 or inverse > 2.0 or trip_db > -60.0:
            failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
