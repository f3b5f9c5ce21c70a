#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model import regs  # noqa: E402
CORE = ["prach_core.v", "window_seq.v", "ici.v", "core_regs.v", "fft_lane.v", "fft_stage.v", "fft_twiddle.v",
        "bin_buffer.v", "combine.v", "phasor_rom.v"]
LIB = ["prach_sram_dp.v", "prach_sram_sp.v", "prach_rom.v"]
DROP_FLAG = 4
LANE_SAT_FLAG = 0x20


def register_map_mismatches():
    """Registers of the model's script whose word address differs from core_regs.v."""
    with open(os.path.join(ROOT, "rtl", "core", "core_regs.v")) as f:
        rtl = {name: int(value, 16) for name, value in re.findall(r"A_(\w+)\s*=\s*14'h([0-9a-fA-F]+)", f.read())}
    if not rtl:
        return ["no register addresses found in core_regs.v"]
    bad = []
    for name, address in regs.REGISTERS.items():
        base = re.sub(r"\d$", "", name) if name.startswith("WL_COUNT") else name
        want = rtl.get(base)
        if want is not None and base == "WL_COUNT":
            want += int(name[-1])
        if want != address:
            bad.append("%s: model 0x%03x, core_regs.v %s" % (name, address, "none" if want is None else "0x%03x" % want))
    return bad


def blocks(path):
    """Grids of a grid file keyed by (occasion, antenna): header fields and tone lines."""
    grids = {}
    current = None
    with open(path) as f:
        for line in f:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("grid"):
                fields = [int(v) for v in line.split()[1:]]
                current = (fields[0], fields[4])
                if current in grids:
                    raise ValueError("grid %r twice in %s" % (current, path))
                grids[current] = [fields, []]
            elif current is None:
                raise ValueError("tone before any grid in %s" % path)
            else:
                grids[current][1].append(line)
    return grids


def expected(model, scenario):
    """Grids the scenario must produce, from the model's grids of one occasion."""
    want = {}

    def add(occasion, antennas, drop_flag=()):
        for (number, antenna), (fields, tones) in model.items():
            if antenna in antennas:
                header = list(fields)
                header[0] = occasion
                if antenna in drop_flag:
                    header[6] |= DROP_FLAG
                want[(occasion, antenna)] = [header, tones]

    first = next(iter(model))[0]
    if scenario == 0:
        add(first, range(4))
    elif scenario in (1, 3):
        add(first, (2, 3))
        add(first + 1, range(4), drop_flag=(0, 1))
    elif scenario == 2:
        add(first, range(4))
        add(first + 2, range(4))
    return want


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="ci_short")
    parser.add_argument("--scenario", type=int, choices=[0, 1, 2, 3], action="append")
    parser.add_argument("--cut", type=int, default=5000, help="lane 0 words kept in scenarios 1 and 3")
    parser.add_argument("--zero-filled", type=int, default=None)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "core", "core_tb"))
    parser.add_argument("--plant", action="store_true", help="flip one replayed sample; the run must fail")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    scenarios = args.scenario or [0, 1, 2, 3]

    mismatched = register_map_mismatches()
    if mismatched:
        for line in mismatched:
            print("register map: " + line)
        sys.exit(1)

    # The vectors are written afresh on every run, because a copy left from an older model would
    # be compared against the new RTL.
    vectors = os.path.join(args.out, args.case)
    if os.path.exists(vectors):
        shutil.rmtree(vectors)
    subprocess.run([sys.executable, "-m", "prach_model.vectors", "--case", args.case, "--out", vectors],
                   cwd=os.path.join(ROOT, "model"), check=True, capture_output=True)

    if args.plant:
        planted = vectors + "_plant"
        shutil.rmtree(planted, ignore_errors=True)
        shutil.copytree(vectors, planted)
        # a sample 100 frames inside the kept part of the first pass 0 window, antenna 0
        with open(os.path.join(planted, "windows.txt")) as f:
            windows = [[int(v) for v in line.split()[:4]] for line in f if not line.startswith("//")]
        first = [w for w in windows if w[0] == 0]
        if not first:
            sys.exit("--plant needs a pass 0 window in %s" % args.case)
        line = 1 + 2 * (first[0][1] + first[0][2] + 100)
        with open(os.path.join(planted, "samples_lane0.hex")) as f:
            lines = f.readlines()
        flags, word = lines[line].split()
        lines[line] = "%s %08x\n" % (flags, int(word, 16) ^ 0x00400000)
        with open(os.path.join(planted, "samples_lane0.hex"), "w") as f:
            f.writelines(lines)
        vectors = planted

    binary = os.path.join(args.out, "tb_core.vvp")
    sources = [os.path.join(ROOT, "rtl", "core", name) for name in CORE]
    sources += [os.path.join(ROOT, "rtl", "core", "lib", name) for name in LIB]
    subprocess.run(["iverilog", "-g2005", "-DASSERTIONS", "-o", binary,
                    os.path.join(ROOT, "tb", "unit", "ici", "tb_core.v")] + sources, check=True)

    model = blocks(os.path.join(vectors, "expected_grid.txt"))
    failed = 0
    for scenario in scenarios:
        result = os.path.join(vectors, "rtl_grid.txt")
        if os.path.exists(result):
            os.remove(result)
        want = expected(model, scenario)
        sat_grids = sum(1 for header, _ in want.values() if header[6] & LANE_SAT_FLAG)
        plusargs = ["+dir=" + vectors, "+scenario=%d" % scenario, "+cut=%d" % args.cut,
                    "+sat_grids=%d" % sat_grids]
        if args.zero_filled is not None:
            plusargs.append("+zero_filled=%d" % args.zero_filled)
        run = subprocess.run(["vvp", "-n", binary] + plusargs, capture_output=True, text=True, timeout=1800,
                             cwd=os.path.join(ROOT))
        log = run.stdout + run.stderr
        checks = [line for line in log.splitlines() if line.startswith("CHECK")]
        problems = [line for line in log.splitlines()
                    if line.startswith("ERROR") or line.startswith("CHECK FAIL")]
        summary = [line for line in log.splitlines() if line.startswith("tb_core:")]

        got = blocks(result) if os.path.exists(result) else {}
        bad = []
        for key in sorted(set(want) | set(got)):
            if key not in got:
                bad.append("grid %r missing" % (key,))
            elif key not in want:
                bad.append("grid %r not expected" % (key,))
            else:
                if want[key][0] != got[key][0]:
                    bad.append("grid %r header %r, model %r" % (key, got[key][0], want[key][0]))
                diff = sum(1 for a, b in zip(want[key][1], got[key][1]) if a != b)
                diff += abs(len(want[key][1]) - len(got[key][1]))
                if diff:
                    bad.append("grid %r has %d tones unlike the model" % (key, diff))
        ok = len(summary) == 1 and not problems and not bad and checks and want
        for line in checks + problems + bad:
            print("  " + line)
        print("scenario %d on %s: %s (%d grids compared)" % (scenario, args.case, "PASS" if ok else "FAIL",
                                                             len(want)))
        failed += 0 if ok else 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
