#!/usr/bin/env python3
"""Print the device utilization and clock figures of a nextpnr-ecp5 report."""
import argparse
import json
import sys

BUDGET = {
    "TRELLIS_COMB": ("LUTs", 51000),
    "DP16KD": ("EBR", 150),
    "MULT18X18D": ("multipliers", 88),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--clocks", action="store_true", help="require a fmax section")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"report_util: cannot read {args.report}: {error}")

    utilization = report.get("utilization")
    if not utilization:
        sys.exit("report_util: no utilization section")

    for cell, (name, estimate) in BUDGET.items():
        if cell not in utilization:
            sys.exit(f"report_util: no {cell} entry")
        used = utilization[cell]["used"]
        available = utilization[cell]["available"]
        print(f"{name:12s} {used:7d} of {available:7d} ({100.0 * used / available:5.1f} %), "
              f"requirements' estimate {estimate}")

    if args.clocks:
        fmax = report.get("fmax")
        if not fmax:
            sys.exit("report_util: no fmax section")
        for clock, figures in sorted(fmax.items()):
            print(f"{clock:40s} achieved {figures['achieved']:8.2f} MHz, "
                  f"constraint {figures['constraint']:8.2f} MHz")


if __name__ == "__main__":
    main()
