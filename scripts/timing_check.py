#!/usr/bin/env python3
"""Judge a nextpnr-ecp5 log: every clock against its target, cross-clock paths, edge clock route, hold."""
import argparse
import json
import re
import sys

# Clocks of the design and the frequency each must meet, in MHz.
TARGETS = {
    "clk_link": 122.88,
    "clk_mem": 122.88,
    "clk_core": 49.152,
    "clk_host": 60.0,
    "clk_eth_tx": 125.0,
    "eth_rxc": 125.0,
}

PERIOD_NS = 1000.0 / 122.88
READ_PHASE_NS = 1.70   # MEM_RD_PHASE = 10 steps of 1/48 of the 8.138 ns period
SETUP_NS = 0.30        # assumed flip-flop setup
SKEW_NS = 0.50         # assumed allowance for skew between the two PLL outputs

# Releases whose min-delay analysis was shown to run on ECP5 (runs/pnr/hold.md). A log without a
# hold line counts as checked only from one of these.
HOLD_PROVEN = {"nextpnr-0.11.1"}


def judge_hold(text, version):
    """Print the hold verdict and return 1 if it fails."""
    routed = text[text.rfind("Routing complete."):] if "Routing complete." in text else ""
    if not re.search(r"Max frequency for clock|No Fmax available", routed):
        print("hold: the log ends before the routed timing analysis, hold not checked: FAIL")
        return 1

    # nextpnr prints the count only when it is above zero, so a clean log has no hold line at all.
    failed = 0
    counts = re.findall(r"^Info: (\d+) Hold/min time violations", routed, re.M)
    if counts:
        print(f"hold: {counts[-1]} hold/min violations in the routed analysis: FAIL")
        for path in re.findall(r"^(?:ERROR|Warning): (Hold/min time violation for .*):$", routed, re.M)[:10]:
            print(f"  {path}")
        failed = 1

    # A clock-to-clock term marks two clocks that nextpnr relates through fabric logic. nextpnr-0.11.1
    # applies it with the wrong sign and without the routing, so hold between them is unknown.
    related, pair = set(), None
    for line in routed.splitlines():
        if "Critical path report for" in line or "Hold/min time violation for" in line:
            header = re.search(r"(?:cross-domain path|violation for path) '([^']+)' -> '([^']+)'", line)
            pair = header.groups() if header else None
        elif pair and re.match(r"Info:\s+clk-to-clk\s", line):
            related.add(pair)
    for source, sink in sorted(related):
        print(f"hold: related clocks {source} -> {sink}, hold between them not checked: FAIL")
        failed = 1

    release = re.search(r"nextpnr-\d[\w.+-]*", version or "")
    if not release:
        print("hold: no nextpnr version given, hold not checked: FAIL")
        return 1
    if release.group(0) not in HOLD_PROVEN:
        print(f"hold: {release.group(0)} is not a release whose hold analysis was shown to run on ECP5 "
              f"({', '.join(sorted(HOLD_PROVEN))}), hold not checked: FAIL")
        return 1
    if not failed:
        print(f"hold: no hold/min violation in the routed analysis of {release.group(0)} "
              f"(same-clock paths, global clock network taken without skew) PASS")
    return failed


# CROSSINGS
def judge_read_skew(path, budget):
    """Print the SDRAM read crossing with the routed skew between its clocks, and return 1 if it fails."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"SDRAM read crossing: cannot read the routed report {path}: {error}: FAIL")
        return 1
    paths = [entry for entry in report.get("critical_paths", [])
             if "clk_mem_rd" in entry.get("from", "") and re.search(r"clk_mem\$?$", entry.get("to", ""))]
    if not paths:
        print(f"SDRAM read crossing: no clk_mem_rd -> clk_mem path in {path}: FAIL")
        return 1
    segments = paths[0].get("path", [])
    delay = sum(segment["delay"] for segment in segments if segment["type"] in ("clk-to-q", "logic", "routing"))
    skews = [segment["delay"] for segment in segments if "skew" in segment["type"]]
    if not skews:
        print(f"SDRAM read crossing: the routed report gives no clock skew between clk_mem_rd and clk_mem, "
              f"so the {SKEW_NS} ns allowance stays assumed")
        return 0
    routed_budget = budget + SKEW_NS - abs(sum(skews))
    verdict = "PASS" if delay <= routed_budget else "FAIL"
    print(f"SDRAM read crossing {delay:.2f} ns against {routed_budget:.2f} ns with the routed clock skew of "
          f"{sum(skews):.2f} ns in place of the allowance {verdict}")
    return verdict == "FAIL"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr-ecp5 log of the routed design")
    parser.add_argument("--nextpnr-version", help="output of nextpnr-ecp5 --version for the run")
    parser.add_argument("--report", help="nextpnr --report file of the run, for the routed clock skew")
    args = parser.parse_args()
    try:
        text = open(args.log).read()
    except OSError as error:
        sys.exit(f"timing_check: {error}")

    # The last report in the log is the routed one.
    found = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)",
                             text):
        found[match.group(1)] = (float(match.group(2)), float(match.group(4)))

    if not found:
        print("no clock frequency in the log")

    failed = 0
    for clock, target in TARGETS.items():
        names = [name for name in found if re.search(rf"\b{clock}\b|\${clock}\$|{clock}\$", name)]
        if not names:
            print(f"{clock:12s} not found in the log: FAIL")
            failed += 1
            continue
        achieved, constraint = found[names[0]]
        verdict = "PASS" if achieved >= target else "FAIL"
        failed += verdict == "FAIL"
        print(f"{clock:12s} {achieved:8.2f} MHz against {target:8.3f} MHz ({100 * (achieved / target - 1):+6.1f} %) {verdict}")

    # Later reports overwrite earlier ones, so the routed figure of each pair is kept.
    crossings = {}
    for match in re.finditer(r"Max delay ((?:pos|neg)edge \S+|<async>)\s+-> ((?:pos|neg)edge \S+|<async>)\s*: ([\d.]+) ns",
                             text):
        crossings[(match.group(1), match.group(2))] = float(match.group(3))
    print("cross-clock paths (nextpnr reports them but does not constrain them):")
    for (source, sink), delay in sorted(crossings.items()):
        print(f"  {source:40s} -> {sink:40s} {delay:6.2f} ns")

    # SDRAM read data: launched on clk_mem_rd, which lags clk_mem by the read phase, and taken on
    # the next clk_mem edge. Setup must fit in the period less the phase, a setup time and a skew
    # allowance. Hold holds by construction, because the launch follows the capture edge by the phase.
    read = [delay for (source, sink), delay in crossings.items()
            if "clk_mem_rd" in source and re.search(r"clk_mem\$?$", sink)]
    if not read:
        print("SDRAM read crossing clk_mem_rd -> clk_mem not in the log: FAIL")
        failed += 1
    else:
        budget = PERIOD_NS - READ_PHASE_NS - SETUP_NS - SKEW_NS
        verdict = "PASS" if max(read) <= budget else "FAIL"
        failed += verdict == "FAIL"
        print(f"SDRAM read crossing {max(read):.2f} ns against {budget:.2f} ns "
              f"(period less {READ_PHASE_NS} ns phase, {SETUP_NS} ns setup, {SKEW_NS} ns skew) {verdict}")
        if args.report:
            failed += judge_read_skew(args.report, budget)

    # SDRAM write data: launched on the falling clk_mem edge and taken by the DQ I/O cells on the
    # clk_mem_rd edge that follows it by half a period plus the phase. Hold has the phase.
    write = [delay for (source, sink), delay in crossings.items()
             if re.match(r"negedge \S*clk_mem\$?$", source) and "clk_mem_rd" in sink]
    if not write:
        print("SDRAM write hand-over clk_mem (falling) -> clk_mem_rd not in the log: FAIL")
        failed += 1
    else:
        budget = PERIOD_NS / 2 + READ_PHASE_NS - SETUP_NS - SKEW_NS
        verdict = "PASS" if max(write) <= budget else "FAIL"
        failed += verdict == "FAIL"
        print(f"SDRAM write hand-over {max(write):.2f} ns against {budget:.2f} ns "
              f"(half period plus {READ_PHASE_NS} ns phase, less {SETUP_NS} ns setup, {SKEW_NS} ns skew) {verdict}")

    # A rising-edge launch into clk_mem_rd would leave the phase alone for the path, so any such
    # path means the falling-edge stage was lost.
    rising = [delay for (source, sink), delay in crossings.items()
              if re.match(r"posedge \S*clk_mem\$?$", source) and "clk_mem_rd" in sink]
    if rising:
        print(f"SDRAM write hand-over launched on the rising clk_mem edge ({max(rising):.2f} ns): FAIL")
        failed += 1

    promoted = re.findall(r"Promoted '([^']+)' to bank (\d+) ECLK(\d)", text)
    if promoted:
        for net, bank, index in promoted:
            print(f"edge clock {net} on bank {bank} ECLK{index} (dedicated route)")
    else:
        print("edge clock: no promotion to a bank edge clock in the log: FAIL")
        failed += 1

    failed += judge_hold(text, args.nextpnr_version)

    checks = len(TARGETS) + 4
    print(f"timing: {checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
