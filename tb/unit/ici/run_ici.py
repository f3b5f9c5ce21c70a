#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
from types import SimpleNamespace

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model.config import Structure  # noqa: E402
from prach_model.correction import block_exponent, correct, header_exponent  # noqa: E402

TONES = 839
RTL = [os.environ.get("ICI_RTL", "rtl/core/ici.v"), "rtl/core/lib/prach_sram_dp.v"]

# chosen structure, and the first working sizes with all 32 row classes
SIZES = {
    "chosen": {"KA": 902, "UM": 32, "W": 64, "RCW": 4},
    "w32": {"KA": 896, "UM": 28, "W": 32, "RCW": 5},
}


def wrap(v, bits):
    return int(v) & ((1 << bits) - 1)


def signed(v, bits):
    v = int(v) & ((1 << bits) - 1)
    return v - (1 << bits) if v >> (bits - 1) else v


def accumulators(rng, bits, count):
    """Complex accumulators of one antenna whose largest component needs 'bits' bits."""
    top = 1 << (bits - 1)
    re = rng.integers(-top // 4, top // 4, count)
    im = rng.integers(-top // 4, top // 4, count)
    re[rng.integers(count)] = top - 1
    im[rng.integers(count)] = -top
    return re, im


def build_case(directory, seed, plant, size):
    rng = np.random.default_rng(seed)
    KA, UM, W = size["KA"], size["UM"], size["W"]
    rows = 1 << size["RCW"]

    # accumulator banks: exponents 3 and 0, then 14 and 5
    acc = {}
    acc[0, 0] = accumulators(rng, 21, KA)
    acc[0, 1] = accumulators(rng, 18, KA)
    acc[1, 0] = accumulators(rng, 32, KA)
    acc[1, 1] = accumulators(rng, 23, KA)

    # tables: bank 1 is loud with a small shift so that it saturates
    h = np.zeros((2, 32, 64, 2), dtype=np.int64)
    h[0, :, :W] = rng.integers(-(1 << 17), 1 << 17, (32, W, 2)) >> 8
    h[1, :, :W] = rng.integers(-(1 << 17), 1 << 17, (32, W, 2))
    h[1, 5, :W] = [(1 << 17) - 1, -(1 << 17)]
    rowclass = np.zeros((2, 1024), dtype=np.int64)
    rowclass[:, :TONES] = rng.integers(0, rows, (2, TONES))
    shift = [18, 12]
    shift_f3 = [17, 13]

    # Rows from 'rows' to 31 of h.hex and a second pass of row classes past 'rows' must be refused.
    # Were they taken, the rows and classes in use would be overwritten by their aliases.
    refused = rng.integers(rows, 32, 2048) if rows < 32 else np.zeros(0, dtype=np.int64)

    # grids: normal, no grid, dropped, then normal ones on every bank pairing. lane_sat comes with
    # the bank from the combine, one bit per antenna, and the dropped grid's must not reach the next.
    grids = [
        dict(acc=0, table=0, nogrid=0, dropped=0, link_err=0, source=0, filled=0, drops=0, count=0, lane_sat=0,
             trained=0),
        dict(acc=0, table=1, nogrid=1, dropped=0, link_err=3, source=0, filled=0, drops=0, count=0, lane_sat=0,
             trained=1),
        dict(acc=1, table=1, nogrid=0, dropped=1, link_err=0, source=0, filled=1, drops=0, count=0, lane_sat=3,
             trained=1),
        dict(acc=1, table=1, nogrid=0, dropped=0, link_err=7, source=1, filled=1, drops=0, count=3, lane_sat=2,
             trained=0),
        dict(acc=0, table=1, nogrid=0, dropped=0, link_err=0, source=0, filled=0, drops=1, count=4, lane_sat=0,
             trained=1),
        dict(acc=1, table=0, nogrid=0, dropped=0, link_err=0, source=1, filled=0, drops=0, count=65535,
             lane_sat=1, trained=0),
    ]

    # Format 3 takes rows 12 + k mod 3 and its own shift, never the row-class map. A format 0 grid
    # on the same table bank follows to show the map back in use.
    grids += [
        dict(acc=0, table=0, nogrid=0, dropped=0, link_err=0, source=0, filled=0, drops=0, count=0, lane_sat=0,
             trained=1, format=3),
        dict(acc=1, table=1, nogrid=0, dropped=1, link_err=0, source=0, filled=0, drops=0, count=0, lane_sat=1,
             trained=0, format=3),
        dict(acc=1, table=1, nogrid=0, dropped=0, link_err=2, source=1, filled=0, drops=0, count=9, lane_sat=2,
             trained=0, format=3),
        dict(acc=0, table=1, nogrid=0, dropped=0, link_err=0, source=0, filled=0, drops=0, count=9, lane_sat=0,
             trained=1, format=0),
    ]
    for index, grid in enumerate(grids):
        grid.setdefault("format", index % 2)
        grid.update(occasion=0x12340000 + index, sfn=(101 * index) % 1024, subframe=index % 10,
                    band_start=(2048 - 40 * index) % 2048)

    # expected output
    expected = []
    pending = False
    for grid in grids:
        if grid["nogrid"] or grid["dropped"]:
            pending = True
            continue
        for antenna in range(2):
            re, im = acc[grid["acc"], antenna]
            e = int(block_exponent(re[None, :], im[None, :])[0])
            f3 = grid["format"] == 3
            structure = SimpleNamespace(W=W, UM=UM, SH=(shift_f3 if f3 else shift)[grid["table"]],
                                        h_re=h[grid["table"], :rows, :W, 0], h_im=h[grid["table"], :rows, :W, 1],
                                        rowclass=rowclass[grid["table"], :TONES])
            structure.rows = lambda fmt, s=structure: Structure.rows(s, fmt)
            g_re, g_im, clipped = correct((re >> e)[None, :], (im >> e)[None, :], structure, grid["format"])
            flags = int(grid["link_err"] != 0) | (grid["filled"] << 1) | (int(pending or grid["drops"]) << 2) | \
                (int(clipped[0]) << 3) | (grid["source"] << 4) | (((grid["lane_sat"] >> antenna) & 1) << 5) | \
                (grid["trained"] << 6)
            exponent = int(header_exponent(e, structure))
            expected.append("H %d %d %d %d %d %d %d %d %d %d" % (
                grid["occasion"], grid["sfn"], grid["subframe"], grid["format"], 2 + antenna,
                exponent, flags, grid["band_start"], grid["link_err"], grid["count"]))
            for k in range(TONES):
                expected.append("T %04x%04x" % (wrap(g_re[0, k], 16), wrap(g_im[0, k], 16)))
            if (grid["lane_sat"] >> antenna) & 1:
                expected.append("S")
        pending = False

    # a planted fault changes one accumulator after the expectation was formed
    if plant:
        acc[0, 0][0][500] += 1 << 12

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "acc.hex"), "w") as f:
        for bank in range(2):
            for antenna in range(2):
                re, im = acc[bank, antenna]
                for u in range(1024):
                    word = (wrap(re[u], 32) << 32) | wrap(im[u], 32) if u < KA else 0
                    f.write("%016x\n" % word)
    with open(os.path.join(directory, "h.hex"), "w") as f:
        for bank in range(2):
            for row in range(32):
                for tap in range(64):
                    f.write("%09x\n" % ((wrap(h[bank, row, tap, 0], 18) << 18) | wrap(h[bank, row, tap, 1], 18)))
    with open(os.path.join(directory, "rc.hex"), "w") as f:
        for bank in range(2):
            for tone in range(1024):
                f.write("%02x\n" % rowclass[bank, tone])
        for value in refused:
            f.write("%02x\n" % value)
    with open(os.path.join(directory, "grids.hex"), "w") as f:
        for g in grids:
            word = g["occasion"] | (g["source"] << 32) | (g["band_start"] << 33) | (g["sfn"] << 44) | \
                (g["subframe"] << 54) | (g["format"] << 58) | (g["link_err"] << 60) | \
                (g["table"] << 76) | (g["acc"] << 77) | (g["dropped"] << 78) | (g["nogrid"] << 79) | \
                (g["filled"] << 80) | (g["drops"] << 81) | (g["count"] << 82) | (g["lane_sat"] << 98) | \
                (g["trained"] << 100)
            f.write("%026x\n" % word)
        for _ in range(16 - len(grids)):
            f.write("%026x\n" % 0)
    with open(os.path.join(directory, "expected.txt"), "w") as f:
        f.write("\n".join(expected) + "\n")
    shifts = (shift_f3[1] << 18) | (shift_f3[0] << 12) | (shift[1] << 6) | shift[0]
    return len(grids), "%06x" % shifts, len(refused)


def simulate(sim, directory, grids, sh, refused, latency, size):
    tb = os.path.join(ROOT, "tb/unit/ici/tb_ici.v")
    sources = [os.path.join(ROOT, p) for p in RTL]
    plusargs = ["+case=" + directory, "+sh=" + sh, "+grids=%d" % grids, "+refused=%d" % refused]
    params = dict(size, ACC_LATENCY=latency)
    if sim == "icarus":
        binary = os.path.join(directory, "tb_ici.vvp")
        subprocess.run(["iverilog", "-g2005", "-o", binary, tb] + sources +
                       ["-Ptb_ici.%s=%d" % item for item in params.items()], check=True)
        run = subprocess.run(["vvp", "-n", binary] + plusargs, capture_output=True, text=True, timeout=900)
    else:
        obj = os.path.join(directory, "obj_dir")
        subprocess.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                        "--top-module", "tb_ici", "-Mdir", obj, tb] + sources +
                       ["-G%s=%d" % item for item in params.items()], check=True, capture_output=True)
        run = subprocess.run([os.path.join(obj, "Vtb_ici")] + plusargs, capture_output=True, text=True,
                             timeout=900)
    return run.stdout + run.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--latency", type=int, choices=[1, 2], default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--size", choices=sorted(SIZES), default="chosen")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "core", "ici"))
    parser.add_argument("--plant", action="store_true", help="corrupt one input; the run must fail")
    args = parser.parse_args()

    directory = os.path.join(args.out, "%s_%s_l%d_s%d%s" % (args.sim, args.size, args.latency, args.seed,
                                                             "_plant" if args.plant else ""))
    shutil.rmtree(directory, ignore_errors=True)
    size = SIZES[args.size]
    grids, sh, refused = build_case(directory, args.seed, args.plant, size)
    log = simulate(args.sim, directory, grids, sh, refused, args.latency, size)
    print(log.strip())

    # every line of the bench's summary and of the output must be accounted for
    summary = [line for line in log.splitlines() if line.startswith("tb_ici:")]
    bench_errors = [line for line in log.splitlines() if line.startswith("ERROR")]
    with open(os.path.join(directory, "expected.txt")) as f:
        want = f.read().splitlines()
    got = []
    if os.path.exists(os.path.join(directory, "out.txt")):
        with open(os.path.join(directory, "out.txt")) as f:
            got = f.read().splitlines()
    mismatches = [i for i in range(max(len(want), len(got)))
                  if i >= len(want) or i >= len(got) or want[i] != got[i]]
    for i in mismatches[:5]:
        print("line %d: want %r got %r" % (i, want[i] if i < len(want) else None, got[i] if i < len(got) else None))
    ok = len(summary) == 1 and not bench_errors and not mismatches and len(got) > 0
    print("ICI %s (%s): %d lines compared, %d mismatches, %d bench errors" %
          ("PASS" if ok else "FAIL", args.size, len(want), len(mismatches), len(bench_errors)))
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
