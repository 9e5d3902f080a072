"""Wrong LLR signs when the pilot is taken at offset 0 and cut by a delay.

The self-test repeats the pilot's last samples in front of a delayed
loopback, so that the pilot's estimate is whole. Without that, a loopback
delay cuts the first samples of the pilot's window. This probe runs the
bit-accurate chain at M = 480, 64-QAM, for delays of 1, 4 and 8 samples on
the self-test's ripple channel and prints the wrong signs of each data
symbol (Julier-BB baseband specification, section 6.5; the open item in
the README quotes its output).

Run: python3 model/cut_pilot.py
"""

import numpy as np

import chain
import selftest


def main():
    model = chain.Chain(require_exact=True)
    generator = np.random.default_rng(selftest.SEED)
    for delay in (1, 4, 8):
        m, modulation = 480, 2
        config = chain.configure(model, m, modulation, taps=selftest.DELAY_TAPS)
        data_symbols = 3
        payload = chain.random_payload(generator, config, data_symbols)
        samples = model.transmit(config, payload)
        gains = chain.ripple_gains(selftest.SEED + m)
        channel = chain.Channel(delay=delay, gains=gains,
                                noise_std=selftest.noise_for(samples, selftest.SNR_DB),
                                seed=selftest.SEED + m + modulation)
        received = channel.apply(samples)
        result = model.receive(config, received, data_symbols + 1)
        wrong = [int(np.sum((llrs <= 0) != (bits == 1)))
                 for llrs, bits in zip(result.llrs, payload)]
        total = len(payload[0])
        print(f"M = {m}, 64-QAM, delay {delay}: wrong signs per data symbol {wrong} of {total}")


if __name__ == "__main__":
    main()
