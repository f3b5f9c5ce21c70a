import argparse
import hashlib
import json

import numpy as np

from . import fft

GOLDEN_SEEDS = (1, 2, 3)


def golden_inputs():
    """Named FFT inputs: random at two levels, an impulse and a full-scale square wave."""
    cases = {}
    for seed in GOLDEN_SEEDS:
        rng = np.random.default_rng(seed)
        cases["random_%d" % seed] = (rng.integers(-32768, 32768, fft.N),
                                     rng.integers(-32768, 32768, fft.N))
        cases["small_%d" % seed] = (rng.integers(-300, 300, fft.N), rng.integers(-300, 300, fft.N))
    impulse = np.zeros(fft.N, dtype=np.int64)
    impulse[5] = 32767
    cases["impulse"] = (impulse, -impulse)
    square = np.where((np.arange(fft.N) // 8) % 2 == 0, 32767, -32768)
    cases["square"] = (square, square[::-1].copy())
    return cases


def digest(re, im):
    words = np.stack([re, im], axis=-1).astype("<i4")
    return hashlib.sha256(words.tobytes()).hexdigest()


def golden_set():
    out = {"generator": "python -m prach_model.golden --out tests/cases/golden_fft.json", "cases": {}}
    for name, (re, im) in golden_inputs().items():
        o_re, o_im = fft.fft_lane(re, im)
        out["cases"][name] = {
            "sha256": digest(o_re[0], o_im[0]),
            "first": [[int(a), int(b)] for a, b in zip(o_re[0, :4], o_im[0, :4])],
        }
    return out


def main():
    parser = argparse.ArgumentParser(prog="python -m prach_model.golden")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.out, "w") as f:
        json.dump(golden_set(), f, indent=1)
        f.write("\n")


if __name__ == "__main__":
    main()
