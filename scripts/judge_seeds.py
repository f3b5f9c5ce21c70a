#!/usr/bin/env python3
"""Judge make pnr-seeds: every seed placed, routed and reported, and the committed seed and at least
one other meeting every clock and hold."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from timing_check import TARGETS  # noqa: E402

CLOCKS = list(TARGETS)


def read_seed(folder):
    """Return (status, figures, faults) of one seed's run folder."""
    faults = []
    status_file = folder / "status"
    summary_file = folder / "summary.txt"
    if not status_file.is_file():
        return None, {}, [f"no {status_file}"]
    if not summary_file.is_file():
        return None, {}, [f"no {summary_file}"]
    text = status_file.read_text().strip()
    if not re.fullmatch(r"\d+", text):
        return None, {}, [f"unparsed status '{text}' in {status_file}"]
    status = int(text)

    summary = summary_file.read_text()
    figures = {}
    for clock in CLOCKS:
        found = re.search(rf"^{clock}\s+([\d.]+) MHz against\s+([\d.]+) MHz .* (PASS|FAIL)$",
                          summary, re.M)
        if not found:
            faults.append(f"no {clock} line")
            continue
        figures[clock] = (float(found.group(1)), found.group(3))
    if not re.search(r"^timing: \d+ passed, \d+ failed$", summary, re.M):
        faults.append("no timing verdict line")
    for check in ("check_crossings", "io cells"):
        line = re.search(rf"^{check}: (PASS|FAIL|pass|fail)\b.*$", summary, re.M)
        if not line:
            faults.append(f"no {check} line")
        else:
            figures[check] = line.group(1).upper()
    return status, figures, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="build/pnr, with seed1 ... seedN below")
    parser.add_argument("--committed", type=int, required=True)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    args = parser.parse_args()

    root = pathlib.Path(args.folder)
    passed = {}
    unreported = []
    print(f"{'seed':6}" + "".join(f"{clock:>12}" for clock in CLOCKS) + "   result")
    for seed in args.seeds:
        status, figures, faults = read_seed(root / f"seed{seed}")
        ok = status == 0 and not faults and all(
            figures.get(clock, (0, "FAIL"))[1] == "PASS" for clock in CLOCKS)
        ok = ok and figures.get("check_crossings") == "PASS" and figures.get("io cells") == "PASS"
        passed[seed] = ok
        if status is None or faults:
            unreported.append(seed)
        cells = "".join(f"{figures[clock][0]:>8.2f} MHz" if clock in figures else f"{'-':>12}"
                        for clock in CLOCKS)
        result = "PASS" if ok else "FAIL"
        if status not in (None, 0):
            result += f" (exit {status})"
        if faults:
            result += " (" + "; ".join(faults) + ")"
        print(f"{seed:<6}{cells}   {result}")

    others = [seed for seed in args.seeds if seed != args.committed and passed.get(seed)]
    if unreported:
        print(f"pnr-seeds: seeds {', '.join(map(str, unreported))} were not placed, routed and "
              "reported: FAIL")
        return 1
    if args.committed not in passed:
        print(f"pnr-seeds: committed seed {args.committed} was not run: FAIL")
        return 1
    if not passed[args.committed]:
        print(f"pnr-seeds: committed seed {args.committed} fails: FAIL")
        return 1
    if not others:
        print("pnr-seeds: no seed other than the committed one passes: FAIL")
        return 1
    print(f"pnr-seeds: committed seed {args.committed} and seeds "
          f"{', '.join(map(str, others))} meet every clock and hold: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
