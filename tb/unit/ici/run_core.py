#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model import grid, regs  # noqa: E402
from prach_model import vectors as model_vectors  # noqa: E402
CORE = ["prach_core.v", "window_seq.v", "ici.v", "core_regs.v", "fft_lane.v", "fft_stage.v", "fft_twiddle.v",
        "bin_buffer.v", "combine.v", "phasor_rom.v"]
LIB = ["prach_sram_dp.v", "prach_sram_sp.v", "prach_rom.v"]
DROP_FLAG = 4
LANE_SAT_FLAG = 0x20
HEADER_FIELDS = 12
OCC_FIELDS = slice(10, 12)

# causes of the occasion list
SERVED, NO_ROWS, BAND = 0, 1, 2
F3_BANDS = (-1016, 728)
SHORT_REPLAY = 64
# Format 3 bands after the held row is written, with their occasion fields. 1,152 and 2,016 would
# pass an 11-bit check as -896 and -32, and -1,800 as 248. The two served bands follow each other,
# because a refused occasion after the first would wait in the record queue for its correction.
F3_LIST = [(-1017, 0, 0), (-1016, 5, 2), (728, 7, 3), (729, 1, 1), (864, 3, 2), (1152, 4, 3),
           (2016, 7, 3), (-1800, 2, 2)]
# Scenario 5 list, (pass, start frame), with a pass 0 entry after a pass 1 entry, and the second
# pass it is replayed with, (p2_start, p2_len), which holds the pass 1 window.
MISORDERED_LIST = [(0, 100), (1, 1100), (0, 2500)]
MISORDERED_PASS = (1000, 2200)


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
    """Grids of a grid file keyed by (occasion, antenna): header fields and tone lines. A header
    without the occasion fields has them zero."""
    grids = {}
    current = None
    with open(path) as f:
        for line in f:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("grid"):
                fields = [int(v) for v in line.split()[1:]]
                fields += [0] * (HEADER_FIELDS - len(fields))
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
    elif scenario == 5:
        add(first + 1, range(4), drop_flag=range(4))
    return want


def misordered_writes(result):
    """Register writes that put MISORDERED_LIST into the list and count of the descriptor's bank
    and format, or None if the capture cannot hold its windows."""
    desc = result["descriptor"]
    windows = [{"pass": number, "start": start, "lo": 0, "hi": 2048, "class": 1, "t_w": 0}
               for number, start in MISORDERED_LIST]
    first, count = MISORDERED_PASS
    end = max(w["start"] for w in windows) + 2048
    if int(desc["format"]) not in (0, 1) or end > int(desc["win_len"]) or first + count > int(desc["win_len"]):
        return None
    writes = regs.table_writes(result["structure"], int(desc["format"]), windows, int(desc["h_bank"]))
    return [(address, data) for address, data, name in writes if name.startswith("WL_")]


def occasion_list(result):
    """(phase, band, index, log2, cause, words kept per pass) of scenario 4, with the cause given by
    the interface's rules: no rows before the held word is written, then the format 3 band range on
    13 bits."""
    desc = result["descriptor"]
    fmt = int(desc["format"])
    log2 = int(desc["occ_log2"])
    first = result["occasions"][0]["descriptor"]["band"]
    entries = [(0, first, 0, log2)]
    if fmt == 3:
        entries.append((0, 2016, 7, 3))
        entries += [(1, band, index, size) for band, index, size in F3_LIST]
    else:
        # the window's other occasions, then occasion 0's band 2,048 higher
        entries += [(1, o["descriptor"]["band"], o["index"], log2) for o in result["occasions"][1:]]
        entries.append((1, first + 2048, 0, 0))
    out = []
    for number, (phase, band, index, size) in enumerate(entries):
        if phase == 0:
            cause = NO_ROWS
        elif fmt == 3 and not F3_BANDS[0] <= band <= F3_BANDS[1]:
            cause = BAND
        else:
            cause = SERVED
        # One refused occasion, the first of format 3, takes the whole replay. The others keep the
        # ends of each pass only, to keep the run short.
        kept = SHORT_REPLAY if cause != SERVED and (number or fmt != 3) else 0
        out.append((phase, band, index, size, cause, kept))
    return out


def list_grids(result, entries):
    """Model grids of the served entries keyed like blocks(), with flag bit 2 on the first grids
    after a refused occasion, and the problems found in the model's own causes."""
    desc = result["descriptor"]
    base = int(desc["occasion"])
    want = {}
    problems = []
    pending = False
    for number, (phase, band, index, size, cause, _) in enumerate(entries):
        if cause != SERVED:
            pending = True
            if phase:
                core = grid.run_core(result["captured"], result["windows"], result["structure"],
                                     dict(desc, band=band, band_start=band & 0x7FF))
                if core["refused"] != "band":
                    problems.append("model serves band %d, which the band check refuses" % band)
            continue
        occasion = dict(desc, occasion=base + number, band=band, band_start=band & 0x7FF,
                        occ_index=index, occ_log2=size)
        core = grid.run_core(result["captured"], result["windows"], result["structure"], occasion)
        if core["refused"]:
            problems.append("model refuses band %d (%s)" % (band, core["refused"]))
        header_band = ((band + 1024) & 0x7FF) - 1024
        for g in core["grids"]:
            if g["band_start"] != header_band:
                problems.append("model header band %d for band %d, not bits 10:0 (%d)"
                                % (g["band_start"], band, header_band))
            header = [g["occasion"], g["sfn"], g["subframe"], g["format"], g["antenna"], g["exponent"],
                      g["flags"] | (DROP_FLAG if pending else 0), g["band_start"], g["link_err"],
                      g["drop_count"], g["occ_index"], g["occ_log2"]]
            want[(g["occasion"], g["antenna"])] = [header, ["%d %d" % (re, im) for re, im in zip(g["re"], g["im"])]]
        pending = False
    return want, problems


def compare(want, got):
    """(key, kind, text) of every difference between the expected and the bench's grids."""
    bad = []
    for key in sorted(set(want) | set(got)):
        if key not in got:
            bad.append((key, "missing", "grid %r missing" % (key,)))
        elif key not in want:
            bad.append((key, "grid", "grid %r not expected" % (key,)))
        else:
            if want[key][0][:OCC_FIELDS.start] != got[key][0][:OCC_FIELDS.start]:
                bad.append((key, "grid", "grid %r header %r, model %r" % (key, got[key][0], want[key][0])))
            if want[key][0][OCC_FIELDS] != got[key][0][OCC_FIELDS]:
                bad.append((key, "fields", "grid %r occasion fields %r, model %r"
                            % (key, got[key][0][OCC_FIELDS], want[key][0][OCC_FIELDS])))
            diff = sum(1 for a, b in zip(want[key][1], got[key][1]) if a != b)
            diff += abs(len(want[key][1]) - len(got[key][1]))
            if diff:
                bad.append((key, "grid", "grid %r has %d tones unlike the model" % (key, diff)))
    return bad


def case_verdicts(entries, base, checks, bad):
    """Verdicts of the three cases of scenario 4. The rows case owns the occasions before the held
    word, the first served one after it and the one after the tables reset; the band case owns
    every occasion after the held word; the fields case owns the occasion index and count."""
    first_served = next(n for n, entry in enumerate(entries) if entry[0] and entry[4] == SERVED)
    owners = {"rows loaded": set(), "band check": set()}
    for number, entry in enumerate(entries):
        owners["rows loaded" if entry[0] == 0 else "band check"].add(number)
    owners["rows loaded"].update((first_served, len(entries)))
    served_grids = sum(1 for entry in entries if entry[4] == SERVED) * 4
    tags = ("band:", "rows:")
    verdicts = []
    for name, tag in (("band check", "band:"), ("occasion fields", None), ("rows loaded", "rows:")):
        ok = served_grids > 0
        for line in checks:
            words = line.split()
            if words[1] != "ok" and (words[2] == tag or words[2] not in tags):
                ok = False
        for key, kind, _ in bad:
            if kind == "model":
                ok = ok and name != "band check"
            elif kind == "fields" or (kind == "missing" and name == "occasion fields"):
                ok = ok and name != "occasion fields"
            elif key[0] - base in owners.get(name, ()) or key[0] - base not in range(len(entries) + 1):
                ok = False
        verdicts.append((name, ok))
    return verdicts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="ci_short")
    parser.add_argument("--scenario", type=int, choices=[0, 1, 2, 3, 4, 5], action="append")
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
    result = model_vectors.build(model_vectors.load_case(args.case))
    model_vectors.write(result, vectors)
    entries = occasion_list(result)
    with open(os.path.join(vectors, "occasion_list.txt"), "w") as f:
        f.write("// phase band index log2 cause kept\n")
        for entry in entries:
            f.write("%d %d %d %d %d %d\n" % entry)
    held_row = 13 if int(result["descriptor"]["format"]) == 3 else 5
    if 5 in scenarios:
        writes = misordered_writes(result)
        if writes is None:
            sys.exit("scenario 5 needs format 0 or 1 and a capture that holds frames 0 to %d"
                     % (MISORDERED_LIST[-1][1] + 2047))
        with open(os.path.join(vectors, "list_order.txt"), "w") as f:
            f.write("// list with a pass 0 entry after a pass 1 entry\n")
            for address, data in writes:
                f.write("W %08x %08x\n" % (address, data))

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

    failed = 0
    for scenario in scenarios:
        grid_file = os.path.join(vectors, "rtl_grid.txt")
        if os.path.exists(grid_file):
            os.remove(grid_file)
        model_problems = []
        if scenario == 4:
            want, model_problems = list_grids(result, entries)
        else:
            want = expected(blocks(os.path.join(vectors, "expected_grid.txt")), scenario)
        sat_grids = sum(1 for header, _ in want.values() if header[6] & LANE_SAT_FLAG)
        plusargs = ["+dir=" + vectors, "+scenario=%d" % scenario, "+cut=%d" % args.cut,
                    "+sat_grids=%d" % sat_grids, "+held_row=%d" % held_row,
                    "+p2_start=%d" % MISORDERED_PASS[0], "+p2_len=%d" % MISORDERED_PASS[1]]
        if args.zero_filled is not None:
            plusargs.append("+zero_filled=%d" % args.zero_filled)
        run = subprocess.run(["vvp", "-n", binary] + plusargs, capture_output=True, text=True, timeout=1800,
                             cwd=os.path.join(ROOT))
        log = run.stdout + run.stderr
        checks = [line for line in log.splitlines() if line.startswith("CHECK")]
        problems = [line for line in log.splitlines()
                    if line.startswith("ERROR") or line.startswith("CHECK FAIL")]
        summary = [line for line in log.splitlines() if line.startswith("tb_core:")]

        got = blocks(grid_file) if os.path.exists(grid_file) else {}
        bad = compare(want, got) + [(None, "model", text) for text in model_problems]
        ok = bool(len(summary) == 1 and not problems and not bad and checks and want)
        for line in checks + problems + [text for _, _, text in bad]:
            print("  " + line)
        if scenario == 4:
            run_ok = len(summary) == 1 and not any(line.startswith("ERROR") for line in log.splitlines())
            base = int(result["descriptor"]["occasion"])
            for name, verdict in case_verdicts(entries, base, checks, bad):
                print("%s on %s: %s" % (name, args.case, "PASS" if verdict and run_ok else "FAIL"))
        print("scenario %d on %s: %s (%d grids compared)" % (scenario, args.case, "PASS" if ok else "FAIL",
                                                             len(want)))
        failed += 0 if ok else 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
