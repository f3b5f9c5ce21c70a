"""Judge the capture, replay and SDRAM rates of a rate scenario from the testbench's rate log."""
import argparse
import sys

# LIMITS
# requirements, "Memory": two x32 SDRAMs at 122.88 MHz give 688 MB/s at 70 % efficiency
EFFICIENCY_MIN = 0.70
# requirements, "Memory": a 3 ms window of 92,160 frames replays in 3.75 ms
REPLAY_NS_PER_FRAME = 3.75e6 / 92160
# requirements, "Memory": occasions of up to 3 ms every 10 ms are served
PERIOD_NS = 10.0e6
# requirements, release checks: at least three periods of back-to-back occasions per format
MIN_PERIODS = 3

# The clock models place edges to 1 ps and the PLL model re-anchors to its input every few cycles,
# so a pass at exactly one word per core cycle can come out a few ps over its nominal length.
EDGE_NS = 1.0

MEM_MHZ = 122.88
WORD_BYTES = 4


class LogError(Exception):
    pass


def fields(tokens, names):
    """Values of name-value pairs, each name followed by the given number of integers or reals."""
    values = {}
    position = 0
    for name, count in names:
        if position + count >= len(tokens) or tokens[position] != name:
            raise LogError("expected %s" % name)
        numbers = [float(t) for t in tokens[position + 1:position + 1 + count]]
        values[name] = numbers[0] if count == 1 else numbers
        position += 1 + count
    if position != len(tokens):
        raise LogError("trailing fields")
    return values


PHASE_FIELDS = (("start_ns", 1), ("end_ns", 1), ("cycles", 1), ("len", 1), ("words", 2), ("writes", 2),
                ("busy", 2), ("held", 2), ("refresh", 2))
REPLAY_FIELDS = (("start_ns", 1), ("ns", 1), ("words", 1), ("cycles", 1), ("starved", 1), ("stalled", 1))


def parse(path):
    log = {"open": [], "arm": [], "phase": {}, "replay": {}, "end": None}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            tokens = line.split()
            if not tokens:
                continue
            try:
                kind = tokens[0]
                if kind in ("open", "arm") and len(tokens) == 2:
                    log[kind].append(float(tokens[1]))
                elif kind == "phase":
                    window, name = int(tokens[1]), tokens[2]
                    if name not in ("capture", "replay0", "replay1"):
                        raise LogError("unknown phase %s" % name)
                    log["phase"][(window, name)] = fields(tokens[3:], PHASE_FIELDS)
                elif kind == "replay" and tokens[2] == "lane" and tokens[4] == "pass":
                    key = (int(tokens[1]), int(tokens[3]), int(tokens[5]))
                    log["replay"][key] = fields(tokens[6:], REPLAY_FIELDS)
                elif kind == "end" and tokens[1] == "windows" and tokens[3] == "open_phase":
                    log["end"] = (int(tokens[2]), int(tokens[4]))
                else:
                    raise LogError("unknown line")
            except (LogError, ValueError, IndexError) as error:
                raise LogError("%s line %d: %s: %s" % (path, number, error, line.strip()))
    return log


def judge(log):
    """Rows of figures per window and the list of missed limits."""
    misses = []
    rows = []
    if log["end"] is None:
        return rows, ["log has no end line, the run did not finish"]
    windows, open_phase = log["end"]
    if open_phase:
        misses.append("a phase was still open at the end of the run")
    if windows < MIN_PERIODS + 1:
        misses.append("%d windows, at least %d needed for %d periods" % (windows, MIN_PERIODS + 1, MIN_PERIODS))
    if len(log["open"]) != windows:
        misses.append("%d windows opened at the link against %d captured" % (len(log["open"]), windows))

    for window in range(1, windows + 1):
        capture = log["phase"].get((window, "capture"))
        if capture is None:
            misses.append("window %d: no capture phase" % window)
            continue
        frames = int(capture["len"])
        row = {"window": window, "frames": frames, "capture_ms": (capture["end_ns"] - capture["start_ns"]) / 1e6}
        last_end = capture["end_ns"]

        for name in ("capture", "replay0", "replay1"):
            phase = log["phase"].get((window, name))
            if phase is None:
                if name != "replay1":
                    misses.append("window %d: no %s phase" % (window, name))
                continue
            last_end = max(last_end, phase["end_ns"])
            expected = 2 * frames if name != "replay1" else int(phase["len"])
            for chip in range(2):
                words, held = phase["words"][chip], phase["held"][chip]
                label = "window %d %s chip %s" % (window, name, "AB"[chip])
                if words != expected:
                    misses.append("%s: %d SDRAM words against %d" % (label, words, expected))
                if (name == "capture") != (phase["writes"][chip] == words):
                    misses.append("%s: %d of %d words were writes" % (label, phase["writes"][chip], words))
                efficiency = words / held if held else 0.0
                row["%s_%d" % (name, chip)] = (words, held, phase["busy"][chip], phase["refresh"][chip],
                                               phase["cycles"], efficiency)
                if efficiency < EFFICIENCY_MIN:
                    misses.append("%s: efficiency %.1f %% below %.0f %%" % (label, 100 * efficiency,
                                                                            100 * EFFICIENCY_MIN))

        for lane in range(2):
            for number, name in enumerate(("replay0", "replay1")):
                phase = log["phase"].get((window, name))
                port = log["replay"].get((window, lane, number))
                if phase is None:
                    if port is not None:
                        misses.append("window %d lane %d: pass %d at the port without its phase"
                                      % (window, lane, number))
                    continue
                if port is None:
                    misses.append("window %d lane %d: pass %d not seen at the replay port" % (window, lane, number))
                    continue
                label = "window %d lane %d pass %d" % (window, lane, number)
                if port["words"] != phase["len"]:
                    misses.append("%s: %d words at the port against %d" % (label, port["words"], phase["len"]))
                limit = port["words"] / 2 * REPLAY_NS_PER_FRAME
                row["pass%d_%d" % (number, lane)] = (port["ns"], limit, port["starved"], port["stalled"])
                if port["ns"] > limit + EDGE_NS:
                    misses.append("%s: %.4f ms against %.4f ms, %d cycles starved and %d stalled"
                                  % (label, port["ns"] / 1e6, limit / 1e6, port["starved"], port["stalled"]))

        if window <= len(log["open"]):
            opened = log["open"][window - 1]
            arms = [t for t in log["arm"] if t > last_end]
            row["rearm_ms"] = (arms[0] - opened) / 1e6 if arms else None
            if window < len(log["open"]):
                period = log["open"][window] - opened
                row["period_ms"] = period / 1e6
                if period > PERIOD_NS:
                    misses.append("window %d: next occasion %.4f ms later, longer than the %.0f ms under test"
                                  % (window, period / 1e6, PERIOD_NS / 1e6))
                if not arms or arms[0] > log["open"][window]:
                    misses.append("window %d: bridge not armed again before the next occasion" % window)
        rows.append(row)
    return rows, misses


def report(rows):
    lines = ["window frames capture_ms period_ms rearm_ms pass0_ms(lane0,1) pass1_ms(lane0,1)"]
    for row in rows:
        passes = []
        for number in range(2):
            values = [row.get("pass%d_%d" % (number, lane)) for lane in range(2)]
            passes.append(",".join("%.4f" % (v[0] / 1e6) if v else "-" for v in values))
        lines.append("%d %d %.4f %s %s %s %s" % (
            row["window"], row["frames"], row["capture_ms"],
            "%.4f" % row["period_ms"] if "period_ms" in row else "-",
            "%.4f" % row["rearm_ms"] if row.get("rearm_ms") is not None else "-", passes[0], passes[1]))
    lines.append("window phase chip words held busy refreshes phase_cycles efficiency duty sustained_MB/s")
    for row in rows:
        for name in ("capture", "replay0", "replay1"):
            for chip in range(2):
                value = row.get("%s_%d" % (name, chip))
                if value:
                    words, held, busy, refreshes, cycles, efficiency = value
                    lines.append("%d %s %s %d %d %d %d %d %.2f%% %.2f%% %.1f" % (
                        row["window"], name, "AB"[chip], words, held, busy, refreshes, cycles, 100 * efficiency,
                        100 * held / cycles, efficiency * MEM_MHZ * WORD_BYTES))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="check_rates.py")
    parser.add_argument("logs", nargs="+", help="rate logs written by tb_top (+rates)")
    args = parser.parse_args(argv)
    failed = 0
    for path in args.logs:
        try:
            rows, misses = judge(parse(path))
        except (OSError, LogError) as error:
            rows, misses = [], [str(error)]
        print(path)
        for line in report(rows):
            print("  " + line)
        for miss in misses:
            print("FAIL %s" % miss)
        if misses:
            failed += 1
    print("check_rates: %d passed, %d failed" % (len(args.logs) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
