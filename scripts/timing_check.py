#!/usr/bin/env python3
"""Judge a nextpnr-ecp5 log: every clock against its target, cross-clock paths, edge clock route, hold,
and with the routed report the SDRAM I/O paths."""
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

# SDRAM I/O cells of each chip: the IOLOGIC of every DQ and command pad, the pins that take the
# output and enable registers' data, and the pin that carries the IDDRX1F falling-edge sample.
# Command pins that the controller holds constant (CS#, CKE, unused row bits) have no path, so
# only the DQ paths are counted.
SDRAM_CHIPS = {"SDRAM A": ("u_sda_io", "sda_"), "SDRAM B": ("u_sdb_io", "sdb_")}
SDRAM_INTO = ("TXDATA0", "TSDATA0")
SDRAM_OUT = "RXDATA1"
SDRAM_GROUPS = (("dq", "controller to DQ output and enable registers", 64),
                ("command", "controller to command registers", 1),
                ("read", "IDDRX1F to controller", 32))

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


# SDRAM I/O
def clock_name(event):
    """The clock of a nextpnr event such as 'posedge $glbnet$clk_mem', with its edge."""
    match = re.fullmatch(r"(posedge|negedge) (\S+)", event or "")
    if not match:
        return None, None
    return match.group(2).replace("$glbnet$", "").replace("$TRELLIS_IO_IN", ""), match.group(1)


def judge_sdram(path):
    """Print the routed paths into and out of the SDRAM I/O cells, and return the number of failures.

    Every path must be launched and taken on the rising clk_mem edge. A missing path means that
    nextpnr did not time it, which counts as a failure."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        print(f"SDRAM I/O: cannot read the routed report {path}: {error}: FAIL")
        return 1
    if "detailed_net_timings" not in report:
        print(f"SDRAM I/O: {path} has no detailed_net_timings (nextpnr --detailed-timing-report): FAIL")
        return 1

    failed = 0
    for chip, (instance, port_prefix) in SDRAM_CHIPS.items():
        dq_cell = re.compile(rf"{re.escape(instance)}\.g_dq\[\d+\]\.u_pad\$IOL$")
        command_cell = re.compile(rf"{port_prefix}[^$]*\$tr_io\$IOL$")
        paths = {"dq": [], "command": [], "read": []}
        for net in report["detailed_net_timings"]:
            launch = clock_name(net.get("event"))
            if dq_cell.match(net.get("driver", "")) and net.get("port") == SDRAM_OUT:
                for endpoint in net["endpoints"]:
                    paths["read"].append((launch, clock_name(endpoint.get("event")), endpoint))
            for endpoint in net["endpoints"]:
                if endpoint["port"] not in SDRAM_INTO:
                    continue
                group = "dq" if dq_cell.match(endpoint["cell"]) else "command" if command_cell.match(endpoint["cell"]) else None
                if group:
                    paths[group].append((launch, clock_name(endpoint.get("event")), endpoint))
        for group, label, least in SDRAM_GROUPS:
            found = paths[group]
            wrong = [(launch, capture) for launch, capture, _ in found
                     if launch != ("clk_mem", "posedge") or capture != ("clk_mem", "posedge")]
            if len(found) < least or wrong:
                detail = (f"launched on {wrong[0][0][1]} {wrong[0][0][0]}, taken on {wrong[0][1][1]} {wrong[0][1][0]}"
                          if wrong else f"{len(found)} paths timed, at least {least} expected")
                print(f"SDRAM I/O {chip}, {label}: {detail}: FAIL")
                failed += 1
                continue
            delays = [max(endpoint["delay"]) if isinstance(endpoint["delay"], list) else endpoint["delay"]
                      for _, _, endpoint in found]
            print(f"SDRAM I/O {chip}, {label}: {len(found)} paths in clk_mem, arrival "
                  f"{min(delays):.2f} to {max(delays):.2f} ns PASS")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr-ecp5 log of the routed design")
    parser.add_argument("--nextpnr-version", help="output of nextpnr-ecp5 --version for the run")
    parser.add_argument("--report", help="nextpnr --report file of the run with --detailed-timing-report, "
                                         "for the SDRAM I/O paths")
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

    # Every clock in the log must be one of the design's. Another one, such as a second SDRAM
    # clock or a clock made in fabric logic, would leave paths that nothing here judges.
    named = set(found) | {event.split()[-1] for pair in crossings for event in pair if event != "<async>"}
    unknown = [name for name in sorted(named)
               if not any(re.search(rf"\b{clock}\b|\${clock}\$|{clock}\$", name) for clock in TARGETS)]
    for name in unknown:
        print(f"clock {name} is not one of the clocks of the design: FAIL")
    failed += bool(unknown)

    promoted = re.findall(r"Promoted '([^']+)' to bank (\d+) ECLK(\d)", text)
    if promoted:
        for net, bank, index in promoted:
            print(f"edge clock {net} on bank {bank} ECLK{index} (dedicated route)")
    else:
        print("edge clock: no promotion to a bank edge clock in the log: FAIL")
        failed += 1

    failed += judge_hold(text, args.nextpnr_version)
    checks = len(TARGETS) + 3
    if args.report:
        failed += judge_sdram(args.report)
        checks += len(SDRAM_CHIPS) * len(SDRAM_GROUPS)
    print(f"timing: {checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
