# =============================================================================
# selftest.py  Loopback check of the chain at high SNR
# =============================================================================

import argparse
import sys

import numpy as np

import chain

SNR_DB = 30.0
SEED   = 7

# Loopback delays at M = 480, which move the windows after the pilot's.
# At 32 taps the pattern is the head alone, so the first boundary after
# the pilot is found and every data symbol's window moves.
DELAYS     = (1, 4, 8)
DELAY_TAPS = 32

# Despread output of the exact chain against the float chain
FIXED_POINT_SNR_DB = 30.0


def noise_for(samples, snr_db):
    """Noise standard deviation per component for a given sample SNR."""
    power = np.mean(np.abs(samples) ** 2)
    return float(np.sqrt(power / 10 ** (snr_db / 10) / 2))


def check_beats(beats, m, modulation, symbols):
    """Beat count, tkeep and tlast of one slot's m_axis output."""
    faults = []
    per_symbol = chain.llr_beats(m, modulation)
    if len(beats) != per_symbol * symbols:
        faults.append(f"{len(beats)} beats, expected {per_symbol * symbols}")
        return faults
    remainder = chain.symbol_bits(m, modulation) % chain.LLR_PER_BEAT
    last_keep = (1 << remainder) - 1 if remainder else 0xFF
    for index, beat in enumerate(beats):
        ending = (index + 1) % per_symbol == 0
        if beat.last != int(ending):
            faults.append(f"beat {index} tlast {beat.last}")
        if beat.keep != (last_keep if ending else 0xFF):
            faults.append(f"beat {index} tkeep {beat.keep:#04x}")
    return faults


def quantization_snr(reference, config, received, result, symbols):
    """Despread output against the float chain's, in dB."""
    float_config = configure_like(reference, config)
    float_result = reference.receive(float_config, received, symbols)
    if float_result.starts != result.starts:
        return None
    signal = np.concatenate(float_result.despread)
    error = np.concatenate(result.despread) - signal
    return 10 * np.log10(np.mean(np.abs(signal) ** 2) / np.mean(np.abs(error) ** 2))


def configure_like(reference, config):
    return chain.configure(reference, config.m, config.modulation, user=config.user,
                           k0=config.k0, sigma2=config.sigma2, search=config.search,
                           taps=len(config.pattern))


def run_case(model, reference, generator, m, modulation, channel_kind, delay, broken):
    """One slot of a pilot and two or three data symbols; faults and
    fixed-point SNR."""
    config = chain.configure(model, m, modulation,
                             k0=0 if channel_kind == "fade" else None,
                             taps=DELAY_TAPS if delay else 64)
    data_symbols = 3 if delay else 2
    payload = chain.random_payload(generator, config, data_symbols)
    samples = model.transmit(config, payload)

    if channel_kind == "fade":
        gains = chain.fade_gains(SEED, m, config.k0, zero_index=m // 3,
                                 fade_index=2 * m // 3)
    else:
        gains = chain.ripple_gains(SEED + m)
    channel = chain.Channel(delay=delay, gains=gains, noise_std=noise_for(samples, SNR_DB),
                            seed=SEED + m + modulation)
    received = channel.apply(samples)

    # The pilot's window stays at offset 0 while the delay moves the later
    # windows. The delay's first samples repeat the pilot's last ones, so
    # that the pilot's estimate is whole and holds the full ramp; without
    # them 64-QAM at a delay of 8 loses about ten signs a symbol to the cut
    # pilot, whatever the equalizer does.
    received[:delay] = received[chain.FFT_POINTS:chain.FFT_POINTS + delay]

    # Pilot sign inverted, so that every LLR must turn over
    if broken:
        received[:chain.FFT_POINTS] = -received[:chain.FFT_POINTS]

    result = model.receive(config, received, data_symbols + 1)
    faults = []
    for index, (llrs, bits) in enumerate(zip(result.llrs, payload)):
        wrong = int(np.sum((llrs <= 0) != (bits == 1)))
        if wrong:
            faults.append(f"symbol {index + 1}: {wrong} of {len(bits)} LLR signs wrong")
    faults += check_beats(result.beats(), m, modulation, data_symbols)
    if any(error not in (None, 0, delay) for error in result.timing_errors):
        faults.append(f"timing errors {result.timing_errors}")
    if delay and result.deltas[1:] != [delay] * data_symbols:
        faults.append(f"window moves {result.deltas}, expected {delay} after the pilot")
    snr = quantization_snr(reference, config, received, result, data_symbols + 1)
    if snr is None or not np.isfinite(snr) or snr < FIXED_POINT_SNR_DB:
        faults.append(f"fixed-point SNR against the float chain {snr} dB")
    return faults, snr


def main():
    parser = argparse.ArgumentParser(description="Loopback LLR sign check")
    parser.add_argument("--break-pilot", action="store_true",
                        help="invert the received pilot, which must fail")
    parser.add_argument("--wrong-ramp-sign", action="store_true",
                        help="turn the window ramp the wrong way, which must fail")
    parser.add_argument("--float-as-model", action="store_true",
                        help="run the float chain as the model, whose SNR is infinite, which must fail")
    parser.add_argument("--require-exact", action="store_true",
                        help="refuse to run on float stand-ins")
    arguments = parser.parse_args()

    if arguments.float_as_model:
        model = chain.Chain(float_reference=True)
    else:
        model = chain.Chain(require_exact=arguments.require_exact)
    if arguments.wrong_ramp_sign:
        model.ramp_sign = -1
    reference = chain.Chain(float_reference=True)
    for unit, source in model.describe().items():
        print(f"unit {unit:7s} {source}")

    generator = np.random.default_rng(SEED)
    cases = [(m, modulation, "ripple", 0)
             for m in chain.M_VALUES for modulation in chain.MODULATIONS]
    cases.append((480, 0, "fade", 0))
    cases.append((480, 1, "fade", 0))
    cases += [(480, modulation, "ripple", delay)
              for modulation in (0, 2) for delay in DELAYS]

    failed = 0
    for m, modulation, channel_kind, delay in cases:
        faults, snr = run_case(model, reference, generator, m, modulation,
                               channel_kind, delay, arguments.break_pilot)
        name = f"M {m:3d} {chain.MOD_NAMES[modulation]:5s} {channel_kind:6s} delay {delay}"
        if faults:
            failed += 1
            print(f"FAIL {name} " + "; ".join(faults[:3]))
        else:
            print(f"PASS {name} fixed-point SNR {snr:5.1f} dB")

    exact = "bit-exact unit models" if model.bit_exact else \
        "float stand-ins for " + ", ".join(model.stand_ins)
    print(f"{len(cases) - failed} of {len(cases)} cases passed ({exact})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
