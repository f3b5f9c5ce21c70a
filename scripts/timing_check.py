#!/usr/bin/env python3
"""Judge a nextpnr-ecp5 log: every clock against its target, cross-clock paths, edge clock route."""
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

READ_PHASE_NS = 1.70   # MEM_RD_PHASE = 10 steps of 1/48 of the 8.138 ns period
SETUP_NS = 0.30        # assumed flip-flop setup
SKEW_NS = 0.50         # assumed allowance for skew between the two PLL outputs


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_check.py PNR_LOG")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"timing_check: {error}")

    # The last report in the log is the routed one.
    found = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)",
                             text):
        found[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    if not found:
        sys.exit("timing_check: no clock frequency in the log")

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
    for match in re.finditer(r"Max delay (posedge \S+|<async>)\s+-> (posedge \S+|<async>)\s*: ([\d.]+) ns", text):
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
        budget = 1000.0 / 122.88 - READ_PHASE_NS - SETUP_NS - SKEW_NS
        verdict = "PASS" if max(read) <= budget else "FAIL"
        failed += verdict == "FAIL"
        print(f"SDRAM read crossing {max(read):.2f} ns against {budget:.2f} ns "
              f"(period less {READ_PHASE_NS} ns phase, {SETUP_NS} ns setup, {SKEW_NS} ns skew) {verdict}")

    promoted = re.findall(r"Promoted '([^']+)' to bank (\d+) ECLK(\d)", text)
    if promoted:
        for net, bank, index in promoted:
            print(f"edge clock {net} on bank {bank} ECLK{index} (dedicated route)")
    else:
        print("edge clock: no promotion to a bank edge clock in the log: FAIL")
        failed += 1

    checks = len(TARGETS) + 2
    print(f"timing: {checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
