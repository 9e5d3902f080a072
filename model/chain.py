# =============================================================================
# chain.py  Transmit and receive chain of the baseband
# =============================================================================

import importlib
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

MODEL_DIR = Path(__file__).resolve().parent
if str(MODEL_DIR) not in sys.path:
    sys.path.insert(0, str(MODEL_DIR))

# =============================================================================
# Formats
# =============================================================================
M_VALUES      = (32, 96, 160, 480)
MODULATIONS   = (0, 1, 2)
MOD_NAMES     = {0: "qpsk", 1: "qam16", 2: "qam64"}
MOD_BITS      = {0: 2, 1: 4, 2: 6}
MOD_AMPLITUDE = {0: 5793, 1: 2591, 2: 1264}

FFT_POINTS    = 1024
FFT_SHIFT     = 5
UW_SAMPLES    = 32
PILOT_LEVEL   = 8192
SAMPLE_MAX    = 32767
SAMPLE_MIN    = -32768
LLR_MAX       = 127
LLR_MIN       = -128
LLR_PER_BEAT  = 8
THRESHOLD_MAX = (1 << 24) - 1
DELTA_MIN     = -64
DELTA_MAX     = 63
TRACKING_MIN_M = 480

DFT_SHIFT     = {32: 3, 96: 4, 160: 4, 480: 5}
IDFT_SHIFT    = {32: 2, 96: 3, 160: 4, 480: 4}

# Weight components clip at the 16-bit, 12-fraction-bit register's range
WEIGHT_LIMIT  = 32767 / 4096

# Stand-in LLR scale, one constellation step of the normalized coordinate
STANDIN_LLR_SCALE = 16


def uw_length(m):
    return m // 32


def data_length(m):
    return m - 2 * uw_length(m)


def symbol_bits(m, modulation):
    return data_length(m) * MOD_BITS[modulation]


def payload_words(m, modulation):
    return -(-symbol_bits(m, modulation) // 64)


def llr_beats(m, modulation):
    return -(-symbol_bits(m, modulation) // LLR_PER_BEAT)


def loop_gain(m):
    return m / 2 ** (DFT_SHIFT[m] + IDFT_SHIFT[m])


def check_m(m):
    if m not in M_VALUES:
        raise ValueError(f"M = {m} is not one of {M_VALUES}")


# =============================================================================
# Integer helpers
# =============================================================================
def saturate(values, low, high):
    return np.clip(values, low, high)


def round_float(values):
    """Round half up of a float array, the stand-ins' rounding point."""
    return np.floor(np.asarray(values, dtype=np.float64) + 0.5).astype(np.int64)


def complex_round_saturate(values):
    values = np.asarray(values, dtype=np.complex128)
    real = saturate(round_float(values.real), SAMPLE_MIN, SAMPLE_MAX)
    imag = saturate(round_float(values.imag), SAMPLE_MIN, SAMPLE_MAX)
    return real + 1j * imag


def pack_samples(values):
    """Complex integer samples to 32-bit words, I in [31:16], Q in [15:0]."""
    values = np.asarray(values, dtype=np.complex128)
    real = values.real.astype(np.int64) & 0xFFFF
    imag = values.imag.astype(np.int64) & 0xFFFF
    return (real << 16) | imag


def unpack_samples(words):
    words = np.asarray(words, dtype=np.int64)
    real = (words >> 16) & 0xFFFF
    imag = words & 0xFFFF
    real = np.where(real >= 0x8000, real - 0x10000, real)
    imag = np.where(imag >= 0x8000, imag - 0x10000, imag)
    return real + 1j * imag


def pn9(length):
    """PN9 bits, x^9 + x^5 + 1, all-ones seed, c[n+9] = c[n+5] xor c[n]."""
    bits = np.ones(length + 9, dtype=np.int64)
    for n in range(length):
        bits[n + 9] = bits[n + 5] ^ bits[n]
    return bits[:length]


def pilot_signs(m):
    return 1 - 2 * pn9(m)


# =============================================================================
# Unique words and correlator pattern
# =============================================================================
UW_LEVEL = 8192


def _coprime_roots(length):
    return [root for root in range(1, length + 1) if math.gcd(root, length) == 1]


def unique_word(m, user, tail):
    """Zadoff-Chu unique word of Nuw = M/32 samples for one user.

    The (root, shift) pairs of length Nuw, roots coprime to Nuw, are taken
    in order: the head of user u is pair 2u, its tail pair 2u + 1, and where
    fewer than eight pairs exist (Nuw = 1 and 3) the tail steps one pair
    further on each wrap, so that no two users share head and tail. Each
    word is turned by q pi/4 with q = 2 user + tail, which alone tells the
    single-sample words of M = 32 apart.
    """
    length = uw_length(m)
    pairs = [(root, shift) for shift in range(length) for root in _coprime_roots(length)]
    q = 2 * user + tail
    index = (q + tail * (2 * user // len(pairs))) % len(pairs)
    root, shift = pairs[index]
    n = (np.arange(length) + shift) % length
    sequence = np.exp(-1j * np.pi * root * n * (n + (length % 2)) / length)
    sequence = sequence * np.exp(1j * np.pi * q / 4)
    return complex_round_saturate(UW_LEVEL * sequence)


def uw_from_memory(memory, m, user):
    """Head and tail of one user read back from a UW SRAM image."""
    length = uw_length(m)
    head = unpack_samples([memory[(user << 6) | index] for index in range(length)])
    tail = unpack_samples([memory[(user << 6) | 32 | index] for index in range(length)])
    return head, tail


def uw_memory(m):
    """UW SRAM image, word address {user[1:0], tail, index[4:0]}."""
    words = np.zeros(256, dtype=np.int64)
    for user in range(4):
        for tail in range(2):
            sequence = unique_word(m, user, tail)
            base = (user << 6) | (tail << 5)
            words[base:base + len(sequence)] = pack_samples(sequence)
    return [int(word) for word in words]


# =============================================================================
# Float stand-ins
# =============================================================================
@dataclass
class Beat:
    """One m_axis beat."""

    data: int
    keep: int
    last: int


class StandInError(RuntimeError):
    """Raised when bit-exact output is asked of a float stand-in."""


class StandIn:
    """Float stand-in of a unit: where its model file is missing, and as the
    float reference of the fixed-point chain."""

    bit_exact = False

    def __init__(self, unit):
        self.unit = unit
        self.source = f"float stand-in for model/{unit}.py"


class MapperStandIn(StandIn):

    def __init__(self):
        super().__init__("mapper")

    def data_symbol(self, bits, m, modulation, memory, user):
        head, tail = uw_from_memory(memory, m, user)
        bits = np.asarray(bits, dtype=np.int64).reshape(-1, MOD_BITS[modulation])
        amplitude = MOD_AMPLITUDE[modulation]
        sign_i = 1 - 2 * bits[:, 0]
        sign_q = 1 - 2 * bits[:, 1]
        if modulation == 0:
            level_i = np.ones_like(sign_i)
            level_q = np.ones_like(sign_q)
        elif modulation == 1:
            level_i = 2 - (1 - 2 * bits[:, 2])
            level_q = 2 - (1 - 2 * bits[:, 3])
        else:
            level_i = 4 - (1 - 2 * bits[:, 2]) * (2 - (1 - 2 * bits[:, 4]))
            level_q = 4 - (1 - 2 * bits[:, 3]) * (2 - (1 - 2 * bits[:, 5]))
        data = amplitude * (sign_i * level_i + 1j * sign_q * level_q)
        return np.concatenate([head, data, tail])

    def pilot(self, m):
        return PILOT_LEVEL * pilot_signs(m) + 0j


class DftStandIn(StandIn):

    def __init__(self):
        super().__init__("dft")

    def transform(self, values, m, inverse):
        values = np.asarray(values, dtype=np.complex128)
        if inverse:
            result = np.fft.ifft(values) * m / 2 ** IDFT_SHIFT[m]
        else:
            result = np.fft.fft(values) / 2 ** DFT_SHIFT[m]
        return complex_round_saturate(result)


class FftStandIn(StandIn):

    def __init__(self):
        super().__init__("fft")

    def transform(self, values, inverse):
        values = np.asarray(values, dtype=np.complex128)
        if inverse:
            result = np.fft.ifft(values) * FFT_POINTS / 2 ** FFT_SHIFT
        else:
            result = np.fft.fft(values) / 2 ** FFT_SHIFT
        return complex_round_saturate(result)


class EqStandIn(StandIn):

    def __init__(self):
        super().__init__("eq")

    def weights(self, pilot_bins, m, sigma2):
        estimate = np.asarray(pilot_bins, dtype=np.complex128) * pilot_signs(m)
        power = np.abs(estimate) ** 2 + sigma2
        safe = np.where(power == 0, 1.0, power)
        weights = np.where(power == 0, 0, PILOT_LEVEL * np.conj(estimate) / safe)
        return (np.clip(weights.real, -WEIGHT_LIMIT, WEIGHT_LIMIT)
                + 1j * np.clip(weights.imag, -WEIGHT_LIMIT, WEIGHT_LIMIT))

    def apply(self, weights, bins, k0=0, delta=0):
        """W Y, turned back by the window move since the pilot."""
        ramp = np.exp(-2j * np.pi * subcarrier_bins(len(bins), k0) * delta / FFT_POINTS)
        return complex_round_saturate(weights * np.asarray(bins) * ramp)


class DemapStandIn(StandIn):

    def __init__(self):
        super().__init__("demap")

    def demap(self, values, m, modulation, memory, user):
        head, tail = uw_from_memory(memory, m, user)
        values = np.asarray(values, dtype=np.complex128)
        gain = loop_gain(m)
        count = uw_length(m)
        known = np.concatenate([head, tail]) * gain
        seen = np.concatenate([values[:count], values[m - count:]])
        residual = int(np.sum(np.abs(seen - known) ** 2))
        data = values[count:m - count] / (gain * MOD_AMPLITUDE[modulation])
        llrs = np.zeros((len(data), MOD_BITS[modulation]))
        for axis, column in ((data.real, 0), (data.imag, 1)):
            llrs[:, column] = axis
            if modulation == 1:
                llrs[:, column + 2] = 2 - np.abs(axis)
            if modulation == 2:
                llrs[:, column + 2] = 4 - np.abs(axis)
                llrs[:, column + 4] = 2 - np.abs(np.abs(axis) - 4)
        llrs = round_float(STANDIN_LLR_SCALE * llrs.reshape(-1))
        return saturate(llrs, LLR_MIN, LLR_MAX), residual

    def pack(self, llrs):
        """Beats of one symbol, byte j of beat b is LLR 8 b + j."""
        beats = []
        count = len(llrs)
        for start in range(0, count, LLR_PER_BEAT):
            chunk = llrs[start:start + LLR_PER_BEAT]
            data = 0
            for byte, value in enumerate(chunk):
                data |= (int(value) & 0xFF) << (8 * byte)
            keep = (1 << len(chunk)) - 1
            beats.append(Beat(data, keep, int(start + LLR_PER_BEAT >= count)))
        return beats


class CorrStandIn(StandIn):
    """Sliding correlation on full samples, magnitude abs()."""

    def __init__(self):
        super().__init__("corr")

    def magnitudes(self, samples, pattern):
        samples = np.asarray(samples, dtype=np.complex128)
        reference = pattern_values(pattern)
        taps = len(reference)
        padded = np.concatenate([np.zeros(taps - 1), samples])
        correlation = np.correlate(padded, reference, mode="valid")
        return np.abs(correlation)

    def window(self, samples, config, symbol_count, offset=0, origin=0):
        """Symbol starts, errors, window moves since the pilot, next offset.

        Boundary k >= 1 is searched over +-W around the nominal position of
        the head's last sample, nominal = start[k-1] + 1024. The pilot has no
        head and starts at the offset kept from the last slot. Indices count
        from samples[origin].
        """
        magnitudes = self.magnitudes(samples, config.pattern)
        offset = saturate_delta(offset)
        starts = [offset]
        errors = []
        deltas = [0]
        for index in range(1, symbol_count):
            expected = starts[-1] + FFT_POINTS + UW_SAMPLES - 1
            low = expected - config.search
            window = magnitudes[origin + low:origin + expected + config.search + 1]
            if window.max() > config.threshold:
                error = low + int(np.argmax(window)) - expected
                errors.append(error)
            else:
                error = 0
                errors.append(None)
            starts.append(starts[-1] + FFT_POINTS + error)
            deltas.append(saturate_delta(starts[-1] - offset - FFT_POINTS * index))
        kept = saturate_delta(starts[-1] - FFT_POINTS * (symbol_count - 1))
        return starts, errors, deltas, kept


def saturate_delta(value):
    """Window move as sent with the start flag, signed 7 bits, saturated."""
    return int(np.clip(value, DELTA_MIN, DELTA_MAX))


def pattern_values(pattern):
    """Sign pattern (bit 0 I negative, bit 1 Q negative) to +-1 +- 1j."""
    pattern = np.asarray(pattern, dtype=np.int64)
    return (1 - 2 * (pattern & 1)) + 1j * (1 - 2 * ((pattern >> 1) & 1))


STAND_INS = {
    "mapper": MapperStandIn,
    "dft":    DftStandIn,
    "fft":    FftStandIn,
    "eq":     EqStandIn,
    "demap":  DemapStandIn,
    "corr":   CorrStandIn,
}


# =============================================================================
# Unit model loading
# =============================================================================
def unit_file(unit):
    return MODEL_DIR / f"{unit}.py"


def load_unit(unit):
    """Unit model adapter when model/<unit>.py exists, else its stand-in."""
    if not unit_file(unit).exists():
        return STAND_INS[unit]()
    module = importlib.import_module(unit)
    adapter = ADAPTERS.get(unit)
    if adapter is None:
        raise StandInError(
            f"model/{unit}.py exists but chain.py has no adapter for it yet")
    return adapter(module)


class UnitModel:
    """Adapter from the chain's calls to a bit-accurate unit model."""

    bit_exact = True

    def __init__(self, unit, module):
        self.unit = unit
        self.module = module
        self.source = f"model/{unit}.py"


def complex_to_pairs(values):
    values = np.asarray(values)
    return [(int(value.real), int(value.imag)) for value in values]


def pairs_to_complex(pairs):
    return np.array([complex(i, q) for i, q in pairs])


class MapperModel(UnitModel):

    def __init__(self, module):
        super().__init__("mapper", module)

    def data_symbol(self, bits, m, modulation, memory, user):
        words = self.module.bits_to_words([int(bit) for bit in bits])
        samples = self.module.symbol_samples(words, m, modulation, memory, user)
        return pairs_to_complex(samples)

    def pilot(self, m):
        return pairs_to_complex(self.module.pilot_samples(m))


class DftModel(UnitModel):

    def __init__(self, module):
        super().__init__("dft", module)

    def transform(self, values, m, inverse):
        values = np.asarray(values, dtype=np.complex128)
        if inverse:
            return self.module.idft(values, m)
        return self.module.dft(values, m)


class FftModel(UnitModel):

    def __init__(self, module):
        super().__init__("fft", module)

    def transform(self, values, inverse):
        return self.module.transform(np.asarray(values, dtype=np.complex128), inverse)


class EqModel(UnitModel):
    """Weights are kept as the channel-estimate SRAM words."""

    def __init__(self, module):
        super().__init__("eq", module)
        mapper = importlib.import_module("mapper")
        self.pack = mapper.pack_pairs
        self.unpack = mapper.unpack_pairs

    def weights(self, pilot_bins, m, sigma2):
        words = self.pack(complex_to_pairs(pilot_bins))
        return self.module.pilot_weights(words, m, sigma2)

    def apply(self, weights, bins, k0=0, delta=0):
        data_words = self.pack(complex_to_pairs(bins))
        words = [self.module.equalize_word(weight, data, address, k0, delta)
                 for address, (weight, data) in enumerate(zip(weights, data_words))]
        return pairs_to_complex(self.unpack(words))


class DemapModel(UnitModel):

    def __init__(self, module):
        super().__init__("demap", module)

    def demap(self, values, m, modulation, memory, user):
        samples = complex_to_pairs(values)
        llrs = self.module.symbol_llrs(samples, m, modulation)
        residual = self.module.uw_residual(samples, m, memory, user)
        return np.array(llrs, dtype=np.int64), residual

    def pack(self, llrs):
        return [Beat(data, keep, last) for data, keep, last in
                self.module.pack_beats([int(value) for value in llrs])]


class CorrModel(UnitModel):
    """Correlator and window control of model/corr.py."""

    def __init__(self, module):
        super().__init__("corr", module)

    @staticmethod
    def pattern_word(pattern):
        return sum(int(value) << (2 * tap) for tap, value in enumerate(pattern))

    def magnitudes(self, samples, pattern):
        words = [int(word) for word in pack_samples(samples)]
        return self.module.correlate(words, self.pattern_word(pattern), len(pattern))

    def window(self, samples, config, symbol_count, offset=0, origin=0):
        """Starts, errors, window moves since the pilot (the offset sent
        with each start flag) and the offset kept for the next slot."""
        words = [int(word) for word in pack_samples(samples)]
        slot = self.module.receive_slot(words, self.pattern_word(config.pattern),
                                        config.threshold, config.search,
                                        symbol_count, len(config.pattern),
                                        offset=offset, origin=origin)
        errors = [search["error"] if search["found"] else None
                  for search in slot["searches"]]
        return slot["starts"], errors, slot["deltas"], slot["offset"]


ADAPTERS = {
    "mapper": MapperModel,
    "dft":    DftModel,
    "fft":    FftModel,
    "eq":     EqModel,
    "demap":  DemapModel,
    "corr":   CorrModel,
}


# =============================================================================
# Configuration and channel
# =============================================================================
@dataclass
class SlotConfig:
    m:            int = 480
    modulation:   int = 2
    user:         int = 0
    k0:           int = 784
    sigma2:       int = 16
    search:       int = 8
    threshold:    int = -1
    pattern:      list = field(default_factory=list)
    uw_memory:    list = field(default_factory=list)

    def validate(self):
        check_m(self.m)
        if len(self.uw_memory) != 256:
            raise ValueError("the UW memory image must hold 256 words")
        if self.modulation not in MODULATIONS:
            raise ValueError(f"modulation {self.modulation} is not supported")
        if self.k0 % 4 or not 0 <= self.k0 < FFT_POINTS:
            raise ValueError(f"k0 = {self.k0} is not a multiple of 4 below 1024")
        if not 1 <= self.search <= 16:
            raise ValueError(f"search half-width {self.search} outside 1..16")


def centred_k0(m):
    return (FFT_POINTS - m // 2) % FFT_POINTS


def subcarrier_bins(m, k0):
    return (k0 + np.arange(m)) % FFT_POINTS


@dataclass
class Channel:
    """Loopback channel, applied per 1024-sample symbol as a circular one.

    Gains are per FFT bin. The delay moves the whole stream later by whole
    samples. Noise is complex Gaussian with noise_std per component.
    """
    delay:     int = 0
    gains:     np.ndarray = None
    noise_std: float = 0.0
    seed:      int = 1

    def apply(self, samples):
        samples = np.asarray(samples, dtype=np.complex128)
        symbols = samples.reshape(-1, FFT_POINTS)
        if self.gains is not None:
            spectrum = np.fft.fft(symbols, axis=1) * self.gains[np.newaxis, :]
            symbols = np.fft.ifft(spectrum, axis=1)
        stream = np.concatenate([np.zeros(self.delay), symbols.reshape(-1)])
        if self.noise_std > 0:
            generator = np.random.default_rng(self.seed)
            noise = generator.normal(0, self.noise_std, (2, len(stream)))
            stream = stream + noise[0] + 1j * noise[1]
        return complex_round_saturate(stream)


def ripple_gains(seed, echo_delay=3, echo_level=0.3):
    """Smooth two-path gain profile with a seeded echo phase."""
    generator = np.random.default_rng(seed)
    phase = generator.uniform(0, 2 * np.pi)
    bins = np.arange(FFT_POINTS)
    echo = echo_level * np.exp(1j * phase - 2j * np.pi * bins * echo_delay / FFT_POINTS)
    return 1 + echo


def fade_gains(seed, m, k0, zero_index, fade_index, fade_depth=1e-3):
    """Ripple profile with an exact zero and a deep fade on two subcarriers."""
    gains = ripple_gains(seed)
    bins = subcarrier_bins(m, k0)
    gains[bins[zero_index]] = 0
    gains[bins[fade_index]] = fade_depth
    return gains


# =============================================================================
# Chain
# =============================================================================
class Chain:
    """Transmit and receive chain built from the unit models.

    float_reference replaces every unit by its float stand-in, to measure
    the fixed-point chain against it.
    """

    def __init__(self, require_exact=False, float_reference=False):
        # -1 turns the ramp the wrong way, for the self-test's failing run
        self.ramp_sign = 1
        if float_reference:
            self.units = {unit: stand_in() for unit, stand_in in STAND_INS.items()}
        else:
            self.units = {unit: load_unit(unit) for unit in STAND_INS}
        self.stand_ins = [unit for unit, model in self.units.items()
                          if not model.bit_exact]
        if require_exact and self.stand_ins:
            names = ", ".join(self.units[unit].source for unit in self.stand_ins)
            raise StandInError(f"bit-exact output asked, but in use: {names}")
        self.mapper = self.units["mapper"]
        self.dft    = self.units["dft"]
        self.fft    = self.units["fft"]
        self.eq     = self.units["eq"]
        self.demap  = self.units["demap"]
        self.corr   = self.units["corr"]

    @property
    def bit_exact(self):
        return not self.stand_ins

    def describe(self):
        return {unit: model.source for unit, model in self.units.items()}

    # -------------------------------------------------------------------------
    # Payload framing
    # -------------------------------------------------------------------------
    @staticmethod
    def s_axis_beats(symbol_words):
        """Payload words of each symbol to (tdata, tuser, tlast) beats."""
        beats = []
        for words in symbol_words:
            for index, word in enumerate(words):
                beats.append((word, int(index == 0), int(index == len(words) - 1)))
        return beats

    # -------------------------------------------------------------------------
    # Transmit
    # -------------------------------------------------------------------------
    def dft_input(self, config, bits):
        return self.mapper.data_symbol(bits, config.m, config.modulation,
                                       config.uw_memory, config.user)

    def spread(self, config, bits):
        """DFT output of one data symbol (M values)."""
        return self.dft.transform(self.dft_input(config, bits), config.m, inverse=False)

    def modulate(self, config, spread_values):
        spectrum = np.zeros(FFT_POINTS, dtype=np.complex128)
        spectrum[subcarrier_bins(config.m, config.k0)] = spread_values
        return self.fft.transform(spectrum, inverse=True)

    def transmit(self, config, payload_bits):
        """Pilot and data symbols of one slot to converter samples."""
        config.validate()
        symbols = [self.modulate(config, self.mapper.pilot(config.m))]
        for bits in payload_bits:
            symbols.append(self.modulate(config, self.spread(config, bits)))
        return np.concatenate(symbols)

    # -------------------------------------------------------------------------
    # Correlator pattern
    # -------------------------------------------------------------------------
    def silent_symbol(self, config):
        """Transmit samples of a symbol with its head and tail but no data."""
        silent = np.zeros(symbol_bits(config.m, config.modulation), dtype=np.int64)
        values = self.dft_input(config, silent)
        values[uw_length(config.m):config.m - uw_length(config.m)] = 0
        spread = self.dft.transform(values, config.m, inverse=False)
        return self.modulate(config, spread)

    def boundary_samples(self, config, taps):
        """The taps samples that end with the head's last sample, no data."""
        symbol = self.silent_symbol(config)
        return np.concatenate([symbol[FFT_POINTS - (taps - UW_SAMPLES):],
                               symbol[:UW_SAMPLES]])

    def correlator_pattern(self, config, taps):
        """Sign pattern of the boundary, tap 0 the oldest sample."""
        samples = self.boundary_samples(config, taps)
        return [int(value.real < 0) | (int(value.imag < 0) << 1) for value in samples]

    def correlator_threshold(self, config, pattern):
        """Three quarters of the boundary peak without data, M = 480 only.

        Below M = 480 the unique word spans at most five DFT inputs, so the
        peak is 1024/M samples wide and the data beside it moves it by up to
        16 samples (M = 32). A correction of even one sample turns the
        subcarriers against the pilot's estimate, so these sizes get the
        largest threshold and keep the nominal window.
        """
        if config.m < TRACKING_MIN_M:
            return THRESHOLD_MAX
        samples = self.boundary_samples(config, len(pattern))
        peak = self.corr.magnitudes(samples, pattern)[-1]
        return int(peak * 3) // 4

    # -------------------------------------------------------------------------
    # Receive
    # -------------------------------------------------------------------------
    def receive(self, config, samples, symbol_count, offset=0, origin=0):
        """Converter samples of one slot to LLRs per data symbol.

        samples[origin] is the slot's first sample. The pilot's window starts
        at the offset kept from the last slot, each later window where the
        correlator puts it, and each data symbol is turned back by its
        window's move since the pilot, as sent with its start flag.
        """
        config.validate()
        samples = np.asarray(samples, dtype=np.complex128)
        starts, errors, deltas, kept = self.corr.window(samples, config, symbol_count,
                                                        offset, origin)
        bins = subcarrier_bins(config.m, config.k0)
        weights = None
        result = ReceiveResult(starts=starts, timing_errors=errors, deltas=deltas,
                               offset=kept)
        for index, start in enumerate(starts):
            first = origin + start
            window = np.zeros(FFT_POINTS, dtype=np.complex128)
            piece = samples[max(0, first):first + FFT_POINTS]
            window[max(0, -first):max(0, -first) + len(piece)] = piece
            spectrum = self.fft.transform(window, inverse=False)[bins]
            if index == 0:
                weights = self.eq.weights(spectrum, config.m, config.sigma2)
                continue
            equalized = self.eq.apply(weights, spectrum, config.k0,
                                      self.ramp_sign * deltas[index])
            despread = self.dft.transform(equalized, config.m, inverse=True)
            llrs, residual = self.demap.demap(despread, config.m, config.modulation,
                                              config.uw_memory, config.user)
            result.llrs.append(llrs)
            result.symbol_beats.append(self.demap.pack(llrs))
            result.residuals.append(residual)
            result.despread.append(despread)
        return result


@dataclass
class ReceiveResult:
    starts:        list
    timing_errors: list
    deltas:        list = field(default_factory=list)
    offset:        int = 0
    llrs:          list = field(default_factory=list)
    symbol_beats:  list = field(default_factory=list)
    residuals:     list = field(default_factory=list)
    despread:      list = field(default_factory=list)

    def beats(self):
        return [beat for beats in self.symbol_beats for beat in beats]


def configure(model, m, modulation, user=0, k0=None, sigma2=16, search=8, taps=64):
    """Slot configuration with the correlator pattern and threshold set."""
    config = SlotConfig(m=m, modulation=modulation, user=user,
                        k0=centred_k0(m) if k0 is None else k0,
                        sigma2=sigma2, search=search, uw_memory=uw_memory(m))
    config.validate()
    config.pattern = model.correlator_pattern(config, taps)
    config.threshold = model.correlator_threshold(config, config.pattern)
    return config


def random_payload(generator, config, symbols):
    return [generator.integers(0, 2, symbol_bits(config.m, config.modulation))
            for _ in range(symbols)]


# =============================================================================
# Testbench loopback
# =============================================================================
BENCH_ECHO = 4


def half_difference_channel(samples, echo=BENCH_ECHO):
    """(x[n] - x[n-echo]) / 2 per component, rounded half up, zeros before.

    The testbench's loopback channel 1: exact zeros on bins 0, 256, 512 and
    768 for an echo of four, deep fades beside them.
    """
    samples = np.asarray(samples, dtype=np.complex128)
    delayed = np.concatenate([np.zeros(echo), samples[:len(samples) - echo]])
    difference = samples - delayed
    real = (difference.real.astype(np.int64) + 1) >> 1
    imag = (difference.imag.astype(np.int64) + 1) >> 1
    return real + 1j * imag


def mix32(value):
    value &= 0xFFFFFFFF
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & 0xFFFFFFFF
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & 0xFFFFFFFF
    value ^= value >> 16
    return value


def bench_payload_word(seed, serial, index):
    """32-bit payload word of the testbench's payload source."""
    if index == 0:
        tag = serial & 0xFFFF
        return ((~tag & 0xFFFF) << 16) | tag
    mixed = ((seed * 0x9E3779B9) ^ (serial * 0x85EBCA6B) ^ (index * 0xC2B2AE35))
    return mix32(mixed & 0xFFFFFFFF)


def bench_payload_bits(seed, serial, m, modulation):
    count = symbol_bits(m, modulation)
    words = [bench_payload_word(seed, serial, index) for index in range(-(-count // 32))]
    return np.array([(words[bit // 32] >> (bit % 32)) & 1 for bit in range(count)],
                    dtype=np.int64)
