# ============================================================================
# mapper.py  Bit-accurate model of payload buffer and symbol assembler
# ============================================================================

import numpy as np

# ============================================================================
# Formats
# ============================================================================
M_VALUES     = (32, 96, 160, 480)
BITS_PER_MOD = {0: 2, 1: 4, 2: 6}
AMPLITUDE    = {0: 5793, 1: 2591, 2: 1264}
PILOT_LEVEL  = 8192


def uw_length(m):
    """Head and tail length Nuw = M/32."""
    return m // 32


def data_length(m):
    """Data samples Nd = M - 2 Nuw."""
    return m - 2 * uw_length(m)


def payload_beats(m, mod):
    """Payload words of one symbol, ceil(Nd bits / 64)."""
    return -(-data_length(m) * BITS_PER_MOD[mod] // 64)


def uw_address(user, tail, index):
    """UW SRAM word {user[1:0], tail, index[4:0]}."""
    return (user << 6) | (tail << 5) | index


# ============================================================================
# Sample and word packing
# ============================================================================
def pack_sample(i, q):
    """32-bit sample, I in [31:16], Q in [15:0]."""
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def unpack_sample(word):
    """Signed (I, Q) of a 32-bit sample."""
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    i = i - 0x10000 if i & 0x8000 else i
    q = q - 0x10000 if q & 0x8000 else q
    return i, q


def pack_pairs(samples):
    """List of (I, Q) to 64-bit words {sample 2w+1, sample 2w}."""
    words = []
    for w in range(len(samples) // 2):
        low = pack_sample(*samples[2 * w])
        high = pack_sample(*samples[2 * w + 1])
        words.append((high << 32) | low)
    return words


def unpack_pairs(words):
    """64-bit pair words to a list of (I, Q)."""
    samples = []
    for word in words:
        samples.append(unpack_sample(word & 0xFFFFFFFF))
        samples.append(unpack_sample((word >> 32) & 0xFFFFFFFF))
    return samples


# ============================================================================
# Constellations
# ============================================================================
def level(bits, mod):
    """Amplitude level in units of A from the bits b2, b4 of one axis.

    QPSK: 1.  16-QAM: 2 - (1 - 2 b2).  64-QAM: 4 - (1 - 2 b2)(2 - (1 - 2 b4)).
    """
    if mod == 0:
        return 1
    if mod == 1:
        return 2 - (1 - 2 * bits[0])
    return 4 - (1 - 2 * bits[0]) * (2 - (1 - 2 * bits[1]))


def map_sample(bits, mod):
    """Bits b0..b(n-1) of one sample to (I, Q).

    I uses b0 (sign), b2, b4; Q uses b1 (sign), b3, b5.
    I = (1 - 2 b0) level(b2, b4) A, Q likewise.
    """
    a = AMPLITUDE[mod]
    i = (1 - 2 * bits[0]) * level(bits[2::2], mod) * a
    q = (1 - 2 * bits[1]) * level(bits[3::2], mod) * a
    return i, q


def constellation_levels(mod):
    """Axis levels (in units of A) and their axis bits, sign bit first."""
    n = BITS_PER_MOD[mod] // 2
    table = []
    for code in range(1 << n):
        axis_bits = [(code >> k) & 1 for k in range(n)]
        value = (1 - 2 * axis_bits[0]) * level(axis_bits[1:], mod)
        table.append((value, axis_bits))
    return table


# ============================================================================
# Payload bits
# ============================================================================
def payload_bits(words, count):
    """First count bits of a symbol's words, bit 0 of word 0 first."""
    bits = []
    for word in words:
        for k in range(64):
            bits.append((word >> k) & 1)
    return bits[:count]


def bits_to_words(bits):
    """Bits to payload words, zero fill in the last word."""
    words = []
    for start in range(0, len(bits), 64):
        word = 0
        for k, bit in enumerate(bits[start:start + 64]):
            word |= bit << k
        words.append(word)
    return words


# ============================================================================
# PN9 pilot
# ============================================================================
def pn9(count):
    """PN9 x^9 + x^5 + 1, all-ones seed.

    c[n] = 1 for n < 9, c[n] = c[n-9] xor c[n-4] for n >= 9.
    """
    c = [1] * 9
    while len(c) < count:
        n = len(c)
        c.append(c[n - 9] ^ c[n - 4])
    return c[:count]


def pilot_samples(m):
    """Pilot P[m] = (1 - 2 c[m]) 8192 real."""
    return [((1 - 2 * bit) * PILOT_LEVEL, 0) for bit in pn9(m)]


# ============================================================================
# Symbol assembly
# ============================================================================
def symbol_samples(words, m, mod, uw_memory, user):
    """DFT input x[0..M-1] of one data symbol.

    x[0..Nuw-1] head from UW words {user, 0, n}, x[Nuw..M-Nuw-1] data,
    x[M-Nuw..M-1] tail from UW words {user, 1, n - (M - Nuw)}.
    uw_memory maps a UW word address to its 32-bit sample.
    """
    nuw = uw_length(m)
    nd = data_length(m)
    bits_per_sample = BITS_PER_MOD[mod]
    bits = payload_bits(words, nd * bits_per_sample)
    samples = []
    for n in range(m):
        if n < nuw:
            samples.append(unpack_sample(uw_memory[uw_address(user, 0, n)]))
        elif n >= m - nuw:
            index = n - (m - nuw)
            samples.append(unpack_sample(uw_memory[uw_address(user, 1, index)]))
        else:
            d = n - nuw
            chunk = bits[d * bits_per_sample:(d + 1) * bits_per_sample]
            samples.append(map_sample(chunk, mod))
    return samples


def load_words(words, m, mod, uw_memory, user, pilot=False):
    """Words written to the DFT load port, address w = n/2."""
    if pilot:
        return pack_pairs(pilot_samples(m))
    return pack_pairs(symbol_samples(words, m, mod, uw_memory, user))


def random_payload(rng, m, mod):
    """Random payload words of one symbol, unused bits random too."""
    beats = payload_beats(m, mod)
    return [int(rng.integers(0, 1 << 32)) | (int(rng.integers(0, 1 << 32)) << 32)
            for _ in range(beats)]


def random_uw(rng, amplitude=8192):
    """Random UW memory, 256 words of QPSK-like samples."""
    memory = {}
    for address in range(256):
        i = int(rng.integers(-amplitude, amplitude + 1))
        q = int(rng.integers(-amplitude, amplitude + 1))
        memory[address] = pack_sample(i, q)
    return memory


# ============================================================================
# Payload framing
# ============================================================================
def frame_symbols(beats, m, mod):
    """Accepted symbols and error count of a beat stream.

    beats is a list of (data, tuser, tlast). A symbol is payload_beats(m, mod)
    beats, tuser on the first, tlast on the last. A first beat always opens a
    new symbol. Each discarded symbol counts one error: a symbol cut by a
    first beat, and a symbol with tlast before its last beat or without
    tlast on it, after which beats are dropped until the next first beat.
    A run of beats outside a symbol counts one error and is dropped.
    """
    length = payload_beats(m, mod)
    symbols = []
    errors = 0
    current = None
    discard = False
    for data, first, last in beats:
        if first or current is not None:
            if first and current is not None:
                errors += 1
            if first:
                current = []
            at_last = len(current) == length - 1
            if last and at_last:
                symbols.append(current + [data])
                current = None
                discard = False
            elif last or at_last:
                errors += 1
                current = None
                discard = True
            else:
                current.append(data)
                discard = False
        else:
            if not discard:
                errors += 1
            discard = True
    return symbols, errors


# ============================================================================
# Timing
# ============================================================================
def load_cycles(m, pilot):
    """Core cycles from start to the last load word, payload ready.

    A pilot takes M/2 + 3. A data symbol takes M/2 + Nuw + 2, since each
    word of two unique-word samples takes two cycles; at M = 32 the first
    word waits one cycle more for the payload. done follows one cycle later.
    """
    if pilot:
        return m // 2 + 3
    return m // 2 + uw_length(m) + 2 + int(m == 32)
