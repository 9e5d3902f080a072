# =============================================================================
# corr.py  Correlator, window control and converter interface model
# =============================================================================

import numpy as np

# =============================================================================
# Sizes
# =============================================================================
SYMBOL_SAMPLES   = 1024
HEAD_SAMPLES     = 32
HEAD_LAST        = HEAD_SAMPLES - 1
CORR_BITS        = 8
SEARCH_MAX       = 16
UPDATE_BUDGET    = 16
LINE_DEPTH       = HEAD_LAST + 2 * SEARCH_MAX + UPDATE_BUDGET
LEVELS_PER_STAGE = 2

# Fixed stages between the correlator input and the result: input rounding,
# tap line, magnitude (three) and peak compare-and-hold.
FIXED_STAGES     = 6


def tree_levels(taps):
    """Adder tree depth over the taps."""
    return int(np.ceil(np.log2(taps)))


def tree_stages(taps):
    return -(-tree_levels(taps) // LEVELS_PER_STAGE)


def update_cycles(taps):
    """Cycles from the last search sample at the correlator input to the
    offset write, both cycles counted."""
    return FIXED_STAGES + tree_stages(taps) + 1


# =============================================================================
# Correlation
# =============================================================================
def round_component(value):
    """16-bit component to CORR_BITS: add half an LSB, shift, saturate."""
    shift = 16 - CORR_BITS
    shifted = (int(value) + (1 << (shift - 1))) >> shift
    limit = 1 << (CORR_BITS - 1)
    return max(-limit, min(limit - 1, shifted))


def split_sample(word):
    in_phase = (word >> 16) & 0xFFFF
    quadrature = word & 0xFFFF
    if in_phase >= 0x8000:
        in_phase -= 0x10000
    if quadrature >= 0x8000:
        quadrature -= 0x10000
    return in_phase, quadrature


def join_sample(in_phase, quadrature):
    return ((int(in_phase) & 0xFFFF) << 16) | (int(quadrature) & 0xFFFF)


def pattern_signs(pattern, taps):
    """Tap t: bit 2t is the I sign, bit 2t+1 the Q sign, 1 is negative."""
    sign_i = np.array([1 - 2 * ((pattern >> (2 * t)) & 1) for t in range(taps)])
    sign_q = np.array([1 - 2 * ((pattern >> (2 * t + 1)) & 1) for t in range(taps)])
    return sign_i, sign_q


def magnitude(real, imag):
    """max + min / 2, the half rounded up."""
    larger = max(abs(real), abs(imag))
    smaller = min(abs(real), abs(imag))
    return larger + ((smaller + 1) >> 1)


def correlate(samples, pattern, taps):
    """Magnitude for each newest sample s.

    Tap t meets sample s - (taps - 1) + t, so tap 0 holds the oldest and tap
    taps-1 the newest sample. The sum is the sign pattern's conjugate times
    the rounded samples. Entries with s < taps - 1 are not defined (the tap
    line then still holds older samples) and are returned as -1.
    """
    sign_i, sign_q = pattern_signs(pattern, taps)
    rounded = [split_sample(w) for w in samples]
    in_phase = np.array([round_component(i) for i, _ in rounded], dtype=np.int64)
    quadrature = np.array([round_component(q) for _, q in rounded], dtype=np.int64)
    result = np.full(len(samples), -1, dtype=np.int64)
    for newest in range(taps - 1, len(samples)):
        first = newest - (taps - 1)
        window_i = in_phase[first:newest + 1]
        window_q = quadrature[first:newest + 1]
        real = int(np.sum(sign_i * window_i + sign_q * window_q))
        imag = int(np.sum(sign_i * window_q - sign_q * window_i))
        result[newest] = magnitude(real, imag)
    return result


# =============================================================================
# Window control
# =============================================================================
DELTA_BITS = 7
DELTA_MIN  = -(1 << (DELTA_BITS - 1))
DELTA_MAX  = (1 << (DELTA_BITS - 1)) - 1


def saturate_delta(value):
    """Signed 7-bit window offset, saturated."""
    return max(DELTA_MIN, min(DELTA_MAX, int(value)))


def slot_samples(cycles):
    """Converter cycles (valid, word) of a receive slot to its samples.

    The slot opens on the timeline's first receive cycle, and every cycle of
    it is a sample: a cycle without a valid one carries zero.
    """
    return [word if valid else 0 for valid, word in cycles]


def receive_slot(samples, pattern, threshold, search_width, rx_symbols, taps,
                 offset=0, origin=0):
    """Symbol starts, search results and the words toward the receive FIFO.

    samples[origin] is slot sample 0, the port sample of the timeline's
    first receive cycle; starts and indices below count from it. The pilot
    starts at the window offset kept from the last slot (offset, 0 after a
    sample domain reset or a change of M), which may lie before sample 0.
    Boundary k (k >= 1) is searched from nominal + 31 - W to nominal + 31 +
    W, nominal = start[k-1] + 1024. The largest magnitude above the
    threshold wins, the earliest of equal ones, and start[k] = peak - 31, so
    a symbol moves by at most W samples. Without a peak the offset is held:
    start[k] = nominal. The words run from the pilot's first sample to the
    last symbol's 1024th.

    Each word is {delta[6:0], flag, sample}: the flag (bit 32) on each
    start[k], and with it delta[k] = start[k] - start[0] - 1024 k, the
    window's move since the pilot, saturated to signed 7 bits (0 for the
    pilot and on words without the flag). The offset kept for the next slot
    is offset + the last symbol's move, saturated alike.

    With error e < 0 the flag comes -e samples before the open symbol has
    1024; those samples belong to both symbols. With e > 0 the e samples
    after the open symbol's 1024th belong to none.

    In the RTL each word leaves the delay line LINE_DEPTH samples after it
    entered the correlator, and start[k] is written update_cycles(taps)
    cycles after the window's last sample entered, so the flag lands in time
    while 31 + 2W + update cycles <= LINE_DEPTH.
    """
    width = min(search_width, SEARCH_MAX)
    offset = saturate_delta(offset)
    magnitudes = correlate(samples, pattern, taps)
    starts = [offset]
    drift = 0
    deltas = [0]
    searches = []
    for _ in range(1, rx_symbols):
        nominal = starts[-1] + SYMBOL_SAMPLES
        low = nominal + HEAD_LAST - width
        high = nominal + HEAD_LAST + width
        best = None
        for index in range(low, high + 1):
            value = int(magnitudes[origin + index])
            if value > threshold and (best is None or value > best[0]):
                best = (value, index)
        if best is None:
            error = 0
            found = False
        else:
            error = best[1] - (nominal + HEAD_LAST)
            found = True
        starts.append(nominal + error)
        drift += error
        deltas.append(saturate_delta(drift))
        searches.append({"found": found, "error": error,
                         "peak": None if best is None else best[0]})
    end = starts[-1] + SYMBOL_SAMPLES
    if origin + starts[0] < 0:
        raise ValueError("stream starts after the pilot's first sample")
    if origin + end > len(samples):
        raise ValueError("stream ends before the slot's last sample")
    flags = dict(zip(starts, deltas))
    words = []
    for index in range(starts[0], end):
        word = samples[origin + index]
        if index in flags:
            word |= (1 << 32) | ((flags[index] & 0x7F) << 33)
        words.append(word)
    return {
        "starts": starts,
        "deltas": deltas,
        "searches": searches,
        "end": end,
        "words": words,
        "offset": saturate_delta(offset + drift),
        "magnitudes": magnitudes,
        "update_cycles": update_cycles(taps) if rx_symbols > 1 else 0,
    }


def timing_status(searches):
    """TIMING register fields after the slot: last error, peaks found."""
    if not searches:
        return 0, 0, False
    last = searches[-1]
    return last["error"], sum(1 for s in searches if s["found"]), last["found"]


# =============================================================================
# Transmit
# =============================================================================
def transmit_slot(words, empty_mask, tx_symbols, cycles, reset_mask=None):
    """Port values of cnv_tx_en, cnv_tx_valid and cnv_tx_data per cycle.

    Cycle 0 is the transmit slot's first cycle, and the slot lasts exactly
    tx_symbols * 1024 cycles. In cycle c the FIFO is empty when all words
    are read or empty_mask[c] is set. Every slot cycle sends one sample: the
    head word, or zero and an underrun. A word with the start flag goes out
    only in a symbol's first cycle and waits at the head elsewhere. A word
    without it goes out only after its symbol started on time, and is read
    and dropped otherwise. After the slot (the transmit gap) every word is
    read and dropped. A cycle with reset_mask[c] set holds the FIFOs in
    reset: the FIFO is cleared, and the ports stay low without a count until
    the slot ends. A port value decided in cycle c shows in cycle c + 1; the
    list holds the decisions. Returns the list, the underrun count and the
    number of words read.
    """
    total = tx_symbols * SYMBOL_SAMPLES
    pointer = 0
    started = False
    quiet = False
    underruns = 0
    out = []
    for cycle in range(cycles):
        in_reset = bool(reset_mask[cycle]) if reset_mask is not None else False
        in_slot = cycle < total
        if in_reset:
            pointer = len(words)
        live = in_slot and not in_reset and not quiet
        quiet = (quiet and in_slot) or in_reset
        empty = pointer >= len(words) or bool(empty_mask[cycle])
        head_start = not empty and bool(words[pointer] >> 32)
        first = cycle % SYMBOL_SAMPLES == 0
        if not live:
            out.append((0, 0, 0))
            if not in_slot and not empty:
                pointer += 1
            elif in_slot and first:
                started = False
            continue
        send = not empty and (head_start if first else (started and not head_start))
        if first:
            started = send
        if send:
            out.append((1, 1, words[pointer] & 0xFFFFFFFF))
            pointer += 1
        else:
            out.append((1, 1, 0))
            underruns += 1
            if not empty and not head_start:
                pointer += 1
    return out, underruns, pointer


# =============================================================================
# Test streams
# =============================================================================
def unique_word_stream(lengths, head, tail, amplitude, noise, seed, extra):
    """Symbols of the given lengths, each with the head at its start and the
    tail at its end, QPSK data between, small noise, then extra samples."""
    generator = np.random.default_rng(seed)
    out_i = []
    out_q = []
    for length in lengths:
        data = length - len(head) - len(tail)
        bits = generator.integers(0, 2, size=(data, 2))
        symbol_i = list(head.real) + list((1 - 2 * bits[:, 0]) * amplitude) + list(tail.real)
        symbol_q = list(head.imag) + list((1 - 2 * bits[:, 1]) * amplitude) + list(tail.imag)
        out_i += symbol_i
        out_q += symbol_q
    bits = generator.integers(0, 2, size=(extra, 2))
    out_i += list((1 - 2 * bits[:, 0]) * amplitude)
    out_q += list((1 - 2 * bits[:, 1]) * amplitude)
    out_i = np.array(out_i, dtype=np.float64)
    out_q = np.array(out_q, dtype=np.float64)
    out_i += generator.normal(0.0, noise, size=len(out_i))
    out_q += generator.normal(0.0, noise, size=len(out_q))
    out_i = np.clip(np.round(out_i), -32768, 32767).astype(np.int64)
    out_q = np.clip(np.round(out_q), -32768, 32767).astype(np.int64)
    return [join_sample(i, q) for i, q in zip(out_i, out_q)]


def unique_words(amplitude, seed):
    """Random QPSK head and tail of 32 samples each."""
    generator = np.random.default_rng(seed)
    head_bits = generator.integers(0, 2, size=(HEAD_SAMPLES, 2))
    tail_bits = generator.integers(0, 2, size=(HEAD_SAMPLES, 2))
    head = ((1 - 2 * head_bits[:, 0]) + 1j * (1 - 2 * head_bits[:, 1])) * amplitude
    tail = ((1 - 2 * tail_bits[:, 0]) + 1j * (1 - 2 * tail_bits[:, 1])) * amplitude
    return head, tail


def sign_pattern(reference):
    """Pattern word for a reference sequence, oldest sample at tap 0."""
    pattern = 0
    for tap, value in enumerate(reference):
        if value.real < 0:
            pattern |= 1 << (2 * tap)
        if value.imag < 0:
            pattern |= 1 << (2 * tap + 1)
    return pattern


def boundary_reference(head, tail, taps):
    """The taps samples that end with the head's last sample: the tail (and
    for more than 64 taps, data of unknown sign, taken as +1+1j) before it."""
    joined = list(tail) + list(head)
    if taps <= len(joined):
        return np.array(joined[len(joined) - taps:])
    return np.array([1 + 1j] * (taps - len(joined)) + joined)
