#!/usr/bin/env python3
"""Per-unit LUT, EBR and multiplier counts from a hierarchical Yosys 'stat' report."""
import argparse
import re
import sys
from collections import defaultdict

# Instances to report, with the requirements' estimate per copy (LUTs, RAMs, multipliers).
UNITS = [
    ("u_link", "link_rx", "Sample link receiver", (3600, 4, 0)),
    ("u_bridge", "bridge", "Speed bridge with two SDRAM controllers", (6000, 12, 0)),
    ("u_core", "fft_lane", "Symbol FFT lane (each)", (5400, 18, 20)),
    ("u_core", "bin_buffer", "Symbol bin buffer (each)", (400, 8, 0)),
    ("u_core", "combine", "Phase rotate and coherent combine (each)", (3800, 12, 8)),
    ("u_core", "ici", "ICI correction (each)", (4500, 8, 16)),
    ("u_core", "window_seq", "Window sequencer (each, part of occasion control)", None),
    ("u_core", "core_regs", "Core registers (part of occasion control)", None),
    ("u_host", "host_top", "Host register bridge (with Ethernet below)", None),
    ("u_eth", "eth_top", "Ethernet output", None),
    ("u_trace", "trace", "Trace capture", (3400, 16, 0)),
]


def parse(path):
    cells = defaultdict(lambda: defaultdict(int))
    module = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"=== (.+) ===", line.strip())
            if header:
                module = header.group(1)
                continue
            count = re.match(r"\s+(\d+)\s+(\S+)$", line)
            if module and count and not line.strip().endswith("cells"):
                cells[module][count.group(2)] += int(count.group(1))
    return cells


def short(name):
    """Module name without Yosys's parameter hash or parameter values."""
    parts = name.split("\\")
    return parts[1] if parts[0] == "$paramod" and len(parts) > 2 else parts[-1]


def totals(cells, module, memo):
    if module in memo:
        return memo[module]
    total = defaultdict(int)
    for kind, count in cells[module].items():
        child = [name for name in cells if name == kind or name.endswith("\\" + kind)
                 or name == "$paramod" + kind]
        if kind in cells:
            for key, value in totals(cells, kind, memo).items():
                total[key] += value * count
        elif child:
            for key, value in totals(cells, child[0], memo).items():
                total[key] += value * count
        else:
            total[kind] += count
    memo[module] = total
    return total


def luts(total):
    return total.get("LUT4", 0) + 2 * total.get("CCU2C", 0) + 4 * total.get("TRELLIS_DPR16X4", 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat_report")
    args = parser.parse_args()
    try:
        cells = parse(args.stat_report)
    except OSError as error:
        sys.exit(f"unit_utilization: {error}")
    if "prach_top" not in cells:
        sys.exit("unit_utilization: no prach_top section in the report")

    memo = {}
    print("| Unit | LUTs | FFs | EBR | MULT18X18D | Requirements' estimate (LUTs, RAMs, mults) |")
    print("|---|---|---|---|---|---|")
    for _, module, label, estimate in UNITS:
        matches = [name for name in cells if short(name) == module]
        if not matches:
            sys.exit(f"unit_utilization: no module {module} in the report")
        # Parameter variants of one unit (the two lanes) are listed one by one.
        for name in sorted(matches):
            total = totals(cells, name, memo)
            budget = "" if estimate is None else "%d, %d, %d" % estimate
            print(f"| {label} | {luts(total)} | {total.get('TRELLIS_FF', 0)} | "
                  f"{total.get('DP16KD', 0)} | {total.get('MULT18X18D', 0)} | {budget} |")
    total = totals(cells, "prach_top", memo)
    print(f"| Whole design (Yosys, before packing) | {luts(total)} | {total.get('TRELLIS_FF', 0)} | "
          f"{total.get('DP16KD', 0)} | {total.get('MULT18X18D', 0)} | 51000, 150, 88 |")


if __name__ == "__main__":
    main()
