# ============================================================================
# dft_vectors.py  Vectors for the DFT engine unit test
# ============================================================================
"""Writes the unit-test vectors of dft_engine from model/dft.py.

File format, one case after another after a first line with the case count:
a line "M inverse bypass cycles", M/2 input words, M/2 expected words (hex).
"""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import dft  # noqa: E402


def random_samples(generator, m, kind):
    if kind == "full":
        values = generator.integers(-32768, 32768, (2, m))
    else:
        values = np.clip(np.round(generator.normal(0, 8192 / np.sqrt(2), (2, m))),
                         -32768, 32767)
    return values[0] + 1j * values[1]


def build_cases(seed):
    generator = np.random.default_rng(seed)
    cases = []
    for m in (32, 96, 160, 480):
        for kind in ("normal", "full"):
            x = random_samples(generator, m, kind)
            cases.append((m, 0, 0, x, dft.dft(x, m)))
            y = dft.dft(random_samples(generator, m, "normal"), m) if kind == "normal" else x
            cases.append((m, 1, 0, y, dft.idft(y, m)))
    pilot = random_samples(generator, 480, "normal")
    cases.append((480, 0, 1, pilot, pilot))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected word")
    arguments = parser.parse_args()

    cases = build_cases(arguments.seed)
    lines = [str(len(cases))]
    for number, (m, inverse, bypass, x, y) in enumerate(cases):
        lines.append(f"{m} {inverse} {bypass} {dft.cycles(m, bool(bypass))}")
        lines.extend(f"{word:016x}" for word in dft.to_words(x))
        expected = dft.to_words(y)
        if arguments.corrupt and number == 5:
            expected[7] ^= 1 << 20
        lines.extend(f"{word:016x}" for word in expected)

    path = pathlib.Path(arguments.out)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
