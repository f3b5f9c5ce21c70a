#!/usr/bin/env python3
"""Stimulus and check for the combine unit testbench, against prach_model.combine."""

import argparse
import json
import re
import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from prach_model.combine import kept_bins, phasor, window_products, wrap  # noqa: E402
from prach_model.config import FFT_SIZE, RATIO, Structure  # noqa: E402
from prach_model.fft import bitrev  # noqa: E402

MASK18 = (1 << 18) - 1
LIMIT = 1 << 17
CLASSES = 16
INTEGER = re.compile(r"-?\d+")


def clog2(n):
    return max(0, (n - 1).bit_length())


def structure(case, bank_weights):
    re, im = bank_weights
    s = SimpleNamespace(J=case["J"], KA=case["KA"], UM=case["UM"], NB=case["NB"], BM=case["BM"],
                        weights_re=re, weights_im=im)
    s.first_tap = lambda k_abs: Structure.first_tap(s, k_abs)
    return s


def weight_tables(case, rng):
    """Full-range weights of both banks, (bank, class, residue, tap)."""
    shape = (2, CLASSES, RATIO, case["J"])
    re = rng.integers(-LIMIT, LIMIT, shape)
    im = rng.integers(-LIMIT, LIMIT, shape)
    return re, im


def window_list(case, rng):
    windows = []
    for number, grid in enumerate(case["grids"]):
        count = grid["windows"]
        for index in range(count):
            windows.append({
                "grid": number,
                "tag": len(windows) % 64,
                "class": int(rng.integers(0, CLASSES)),
                "t_w": int(rng.integers(0, 24576)),
                "first": index == 0,
                "last": index == count - 1,
                "bank": grid["bank"],
                "band_start": grid["band_start"],
                "reset": bool(grid.get("reset_before", False)) and index == 0,
                "turn": (index % 3 - 1) if grid.get("turns") else 0,
                "freq": list(grid.get("freq", (0, 0))),
                "extreme": bool(grid.get("extreme", False)),
                "format": int(grid.get("format", 0)),
            })
    return windows


def bins_for(window, rng):
    """Natural-order bins (antennas, 2048) of one window."""
    if window["extreme"]:
        choice = np.array([-LIMIT, LIMIT - 1])
        return choice[rng.integers(0, 2, (2, FFT_SIZE))], choice[rng.integers(0, 2, (2, FFT_SIZE))]
    return rng.integers(-LIMIT, LIMIT, (2, FFT_SIZE)), rng.integers(-LIMIT, LIMIT, (2, FFT_SIZE))


def generate(case, out):
    rng = np.random.default_rng(case["seed"])
    weights_re, weights_im = weight_tables(case, rng)
    windows = window_list(case, rng)
    wx = clog2(RATIO * case["J"])

    # weight table image, address {bank, class, residue J + tap}
    image = np.zeros(1 << (5 + wx), dtype=np.int64)
    for bank in range(2):
        for cls in range(CLASSES):
            for residue in range(RATIO):
                for tap in range(case["J"]):
                    address = (((bank << 4) | cls) << wx) + residue * case["J"] + tap
                    image[address] = ((int(weights_re[bank, cls, residue, tap]) & MASK18) << 18) | \
                        (int(weights_im[bank, cls, residue, tap]) & MASK18)
    with open(out / "weights.hex", "w") as f:
        f.writelines("%09x\n" % v for v in image)

    position = np.arange(FFT_SIZE)
    order = bitrev(position)
    with open(out / "windows.hex", "w") as fw, open(out / "bins.hex", "w") as fb:
        for w in windows:
            info = (w["tag"] << 33) | (w["class"] << 29) | (w["t_w"] << 14) | (int(w["first"]) << 13) | \
                (int(w["last"]) << 12) | (w["bank"] << 11) | (w["band_start"] & 0x7FF) | \
                ((w["turn"] & 3) << 39) | ((w["freq"][0] & 0x1FFF) << 41) | ((w["freq"][1] & 0x1FFF) << 54) | \
                (w["format"] << 67)
            fw.write("%x\n" % ((int(w["reset"]) << 71) | info))
            re, im = bins_for(w, rng)
            w["bins_re"] = re
            w["bins_im"] = im
            for pos in position:
                for ant in range(2):
                    b = order[pos]
                    fb.write("%09x\n" % (((int(re[ant, b]) & MASK18) << 18) | (int(im[ant, b]) & MASK18)))

    expected = {}
    for number, grid in enumerate(case["grids"]):
        members = [w for w in windows if w["grid"] == number]
        s = structure(case, (weights_re[grid["bank"]], weights_im[grid["bank"]]))
        acc_re = np.zeros((2, case["KA"]), dtype=np.int64)
        acc_im = np.zeros((2, case["KA"]), dtype=np.int64)
        for w in members:
            kept_re, kept_im = kept_bins(w["bins_re"], w["bins_im"], grid["band_start"], s)
            re, im = window_products(kept_re, kept_im, w, grid["band_start"], s, w["freq"], w["format"])
            acc_re += re.sum(axis=-1)
            acc_im += im.sum(axis=-1)
        expected[members[-1]["tag"]] = {
            "grid": number, "bank": grid["bank"], "after_reset": number >= last_reset(case),
            "re": wrap(acc_re).tolist(), "im": wrap(acc_im).tolist(),
        }
    with open(out / "expected.json", "w") as f:
        json.dump(expected, f)

    params = {"J": case["J"], "KA": case["KA"], "UM": case["UM"], "NB": case["NB"], "BM": case["BM"],
              "SLOTS": case["SLOTS"], "FORMAT3": int(any(g.get("format") == 3 for g in case["grids"])),
              "WINDOWS": len(windows)}
    with open(out / "params.txt", "w") as f:
        f.write(" ".join("-Ptb_combine.%s=%d" % item for item in params.items()) + "\n")
    with open(out / "plusargs.txt", "w") as f:
        f.write("+steal=%d +gap=%d +ici_delay=%d +seed=%d\n"
                % (case.get("steal", 0), case.get("gap", 0), case.get("ici_delay", 0), case["seed"]))


def last_reset(case):
    marks = [n for n, g in enumerate(case["grids"]) if g.get("reset_before")]
    return marks[-1] if marks else 0


def check(out):
    expected = json.load(open(out / "expected.json"))
    seen = {}
    failures = 0
    for number, line in enumerate(open(out / "grids.txt"), start=1):
        fields = line.split()
        if len(fields) != 6 or not all(INTEGER.fullmatch(v) for v in fields[:4]):
            print("grids.txt line %d not understood: %r" % (number, line.strip()))
            failures += 1
            continue

        # unknown accumulator bits print as x and never equal a model value
        tag, _, ant, u = (int(v) for v in fields[:4])
        value = tuple(int(v) if INTEGER.fullmatch(v) else v for v in fields[4:])
        seen.setdefault(str(tag), {})[(ant, u)] = value

    checked = 0
    for tag, grid in sorted(expected.items(), key=lambda item: item[1]["grid"]):
        if tag not in seen:
            if grid["after_reset"]:
                print("grid %d (tag %s) was never handed over" % (grid["grid"], tag))
                failures += 1
            else:
                print("grid %d: cut by the reset before its hand-over" % grid["grid"])
            continue
        got = seen[tag]
        tones = len(grid["re"][0])

        # A reset can cut the correction side's read of an earlier grid, which then loses its tail.
        if not grid["after_reset"]:
            read = sum(1 for u in range(tones) if (0, u) in got)
            if any(((ant, u) in got) != (u < read) for ant in range(2) for u in range(tones)):
                print("grid %d: words read out of order before the reset" % grid["grid"])
                failures += 1
                continue
            if read < tones:
                print("grid %d: read cut by the reset after %d of %d tones" % (grid["grid"], read, tones))
            tones = read

        mismatches = 0
        for ant in range(2):
            for u in range(tones):
                value = got.get((ant, u))
                want = (grid["re"][ant][u], grid["im"][ant][u])
                if value != want:
                    if mismatches < 5:
                        print("grid %d antenna %d tone %d: %s, model %s" % (grid["grid"], ant, u, value, want))
                    mismatches += 1
        if mismatches:
            print("grid %d: %d accumulator words differ" % (grid["grid"], mismatches))
            failures += 1
        checked += 1
    print("%d grids checked against prach_model.combine, %d failed" % (checked, failures))
    return failures == 0 and checked > 0


def check_phasor(out):
    table = np.loadtxt(out / "phasors.txt", dtype=np.int64, ndmin=2)
    re, im = phasor(np.arange(24576))
    if table.shape != (24576, 3) or (table[:, 0] != np.arange(24576)).any():
        print("phasor sweep incomplete: %s" % (table.shape,))
        return False
    bad = np.flatnonzero((table[:, 1] != re) | (table[:, 2] != im))
    for p in bad[:5]:
        print("phase %d: (%d, %d), model (%d, %d)" % (p, table[p, 1], table[p, 2], re[p], im[p]))
    print("24576 phases checked against prach_model.combine.phasor, %d differ" % bad.size)
    return bad.size == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["gen", "check", "phasor"])
    parser.add_argument("--case", help="case file (JSON)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    if args.command == "gen":
        out.mkdir(parents=True, exist_ok=True)
        generate(json.load(open(args.case)), out)
    elif args.command == "check":
        sys.exit(0 if check(out) else 1)
    else:
        sys.exit(0 if check_phasor(out) else 1)


if __name__ == "__main__":
    main()
