#!/usr/bin/env python3
"""Line coverage of the RTL from the top-level testbench's coverage files, per file and in total."""
import argparse
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_info(path):
    """Hit count of every line of every file in an lcov file."""
    files = {}
    current = None
    with open(path) as f:
        for line in f:
            line = line.strip()
            if line.startswith("SF:"):
                current = files.setdefault(os.path.relpath(os.path.abspath(line[3:]), ROOT), {})
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                current[int(number)] = current.get(int(number), 0) + int(count)
            elif line == "end_of_record":
                current = None
    return files


def main():
    parser = argparse.ArgumentParser(prog="coverage_report.py")
    parser.add_argument("data", nargs="+", help="coverage.dat files of the scenarios")
    parser.add_argument("--limit", type=float, default=90.0, help="total line coverage required, percent")
    parser.add_argument("--uncovered", help="file to list every uncovered line in")
    args = parser.parse_args()

    missing = [path for path in args.data if not os.path.isfile(path)]
    if missing:
        print("FAIL coverage files missing: %s" % " ".join(missing))
        return 1
    with tempfile.TemporaryDirectory() as work:
        info = os.path.join(work, "merged.info")
        result = subprocess.run(["verilator_coverage", "--write-info", info] + args.data,
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(info):
            print("FAIL verilator_coverage: %s" % (result.stderr.strip() or result.stdout.strip()))
            return 1
        files = read_info(info)

    rtl = {name: lines for name, lines in files.items() if name.startswith("rtl/")}
    if not rtl:
        print("FAIL no RTL file in the coverage data")
        return 1

    total_lines = total_hit = 0
    print("| File | Lines | Covered | Percent |")
    print("|---|---|---|---|")
    listing = []
    for name in sorted(rtl):
        lines = rtl[name]
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        print("| %s | %d | %d | %.1f |" % (name, len(lines), hit, 100.0 * hit / max(1, len(lines))))
        uncovered = sorted(number for number, count in lines.items() if count == 0)
        if uncovered:
            source = open(os.path.join(ROOT, name)).read().splitlines()
            for number in uncovered:
                text = source[number - 1].strip() if number <= len(source) else ""
                listing.append("%s:%d: %s" % (name, number, text))
    percent = 100.0 * total_hit / max(1, total_lines)
    print("| total | %d | %d | %.1f |" % (total_lines, total_hit, percent))
    if args.uncovered:
        with open(args.uncovered, "w") as f:
            f.write("\n".join(listing) + "\n")
    verdict = "pass" if percent >= args.limit else "FAIL"
    print("coverage: %s, %.1f %% of %d RTL lines against %.0f %%" % (verdict, percent, total_lines, args.limit))
    return 0 if percent >= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
