"""Judge the capture, replay and SDRAM rates of a rate scenario from the testbench's rate log."""
import argparse
import sys

# LIMITS
# requirements, "Memory": two x32 SDRAMs at 122.88 MHz give 688 MB/s at 70 % efficiency
EFFICIENCY_MIN = 0.70
# requirements, "Memory": a 3 ms window of 92,160 frames replays in 3.75 ms
REPLAY_NS_PER_FRAME = 3.75e6 / 92160
# requirements, "Memory": occasions of up to 3 ms every 10 ms are served. A window of several
# occasions has the served period of the specification's table instead (--period-ms).
PERIOD_NS = 10.0e6
# requirements, release checks: at least three periods of back-to-back occasions per format
MIN_PERIODS = 3

# The clock models place edges to 1 ps and the PLL model re-anchors to its input every few cycles,
# so a pass at exactly one word per core cycle can come out a few ps over its nominal length.
EDGE_NS = 1.0

MEM_MHZ = 122.88
WORD_BYTES = 4
# a tick and the first frame of its window are matched when at most 2,048 memory cycles apart
MATCH_NS = 2048 * 1000.0 / MEM_MHZ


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
PHASES = ("capture", "replay0", "replay1")


def parse(path):
    """Events, phases by (window, name, occasion) and port passes by (replay, lane, pass)."""
    log = {"open": [], "arm": [], "tick": [], "phase": {}, "replay": {}, "end": None}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            tokens = line.split()
            if not tokens:
                continue
            try:
                kind = tokens[0]
                if kind in ("open", "arm", "tick") and len(tokens) == 2:
                    log[kind].append(float(tokens[1]))
                elif kind == "phase" and tokens[3] == "occasion":
                    window, name, occasion = int(tokens[1]), tokens[2], int(tokens[4])
                    if name not in PHASES:
                        raise LogError("unknown phase %s" % name)
                    key = (window, name, occasion)
                    if key in log["phase"]:
                        raise LogError("window %d %s of occasion %d logged twice" % key)
                    log["phase"][key] = fields(tokens[5:], PHASE_FIELDS)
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


def match_ticks(ticks, opens):
    """The tick of each window (None where none came), and the ticks that opened no window."""
    matched = [None] * len(opens)
    dropped = []
    for tick in sorted(ticks):
        window = next((k for k, opened in enumerate(opens)
                       if abs(tick - opened) <= MATCH_NS and matched[k] is None), None)
        if window is None:
            dropped.append(tick)
        else:
            matched[window] = tick
    return matched, dropped


def judge_sdram(window, name, occasion, phase, frames, row, misses):
    expected = 2 * frames if name != "replay1" else int(phase["len"])
    for chip in range(2):
        words, held = phase["words"][chip], phase["held"][chip]
        label = "window %d %s chip %s" % (window, name, "AB"[chip])
        if name != "capture":
            label = "window %d occasion %d %s chip %s" % (window, occasion, name, "AB"[chip])
        if words != expected:
            misses.append("%s: %d SDRAM words against %d" % (label, words, expected))
        if (name == "capture") != (phase["writes"][chip] == words):
            misses.append("%s: %d of %d words were writes" % (label, phase["writes"][chip], words))
        efficiency = words / held if held else 0.0
        row["sdram"].append((occasion, name, chip, words, held, phase["busy"][chip], phase["refresh"][chip],
                             phase["cycles"], efficiency))
        if efficiency < EFFICIENCY_MIN:
            misses.append("%s: efficiency %.1f %% below %.0f %%" % (label, 100 * efficiency, 100 * EFFICIENCY_MIN))


def judge(log, period_ns=PERIOD_NS, occasions=1, ticks_per_window=1):
    """Rows of figures per window and the list of missed limits.

    Every window must replay occasions 0 to occasions - 1, each with its passes at the replay
    ports, and the next window must open at most period_ns later with the bridge armed again
    before its tick. Between the ticks of two windows, ticks_per_window - 1 ticks must arrive while
    the bridge is still busy and open no window.
    """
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

    # replays in the order the ports number them
    order = sorted((window, occasion) for window, name, occasion in log["phase"] if name == "replay0")
    replay_number = {key: number for number, key in enumerate(order, 1)}
    ticks, dropped = match_ticks(log["tick"], log["open"])

    for window in range(1, windows + 1):
        capture = log["phase"].get((window, "capture", 0))
        if capture is None:
            misses.append("window %d: no capture phase" % window)
            continue
        frames = int(capture["len"])
        row = {"window": window, "frames": frames, "capture_ms": (capture["end_ns"] - capture["start_ns"]) / 1e6,
               "sdram": [], "passes": []}
        last_end = capture["end_ns"]
        judge_sdram(window, "capture", 0, capture, frames, row, misses)

        replayed = sorted(occasion for w, name, occasion in log["phase"] if w == window and name == "replay0")
        row["occasions"] = len(replayed)
        if replayed != list(range(occasions)):
            misses.append("window %d: occasions %s replayed, expected 0 to %d" % (
                window, ",".join(str(n) for n in replayed) or "none", occasions - 1))
        second = [occasion for w, name, occasion in log["phase"] if w == window and name == "replay1"]
        if second and sorted(second) != replayed:
            misses.append("window %d: second pass in occasions %s of %s" % (
                window, ",".join(str(n) for n in sorted(second)), ",".join(str(n) for n in replayed)))

        for occasion in replayed:
            times = []
            for number, name in enumerate(("replay0", "replay1")):
                phase = log["phase"].get((window, name, occasion))
                if phase is None:
                    times.append(None)
                    continue
                last_end = max(last_end, phase["end_ns"])
                judge_sdram(window, name, occasion, phase, frames, row, misses)
                lanes = []
                for lane in range(2):
                    label = "window %d occasion %d lane %d pass %d" % (window, occasion, lane, number)
                    port = log["replay"].get((replay_number[(window, occasion)], lane, number))
                    if port is None:
                        misses.append("%s: not seen at the replay port" % label)
                        lanes.append(None)
                        continue
                    if port["words"] != phase["len"]:
                        misses.append("%s: %d words at the port against %d" % (label, port["words"], phase["len"]))
                    limit = port["words"] / 2 * REPLAY_NS_PER_FRAME
                    lanes.append(port["ns"])
                    if port["ns"] > limit + EDGE_NS:
                        misses.append("%s: %.4f ms against %.4f ms, %d cycles starved and %d stalled"
                                      % (label, port["ns"] / 1e6, limit / 1e6, port["starved"], port["stalled"]))
                times.append(lanes)
            row["passes"].append((occasion, times))

        if window > len(log["open"]):
            rows.append(row)
            continue
        opened = log["open"][window - 1]
        tick = ticks[window - 1]
        if tick is None:
            misses.append("window %d: no tick within %.1f us of its first frame" % (window, MATCH_NS / 1e3))
        arms = [t for t in log["arm"] if t > last_end]
        rearm = arms[0] if arms else None
        row["rearm_ms"] = (rearm - opened) / 1e6 if rearm is not None else None
        if window < len(log["open"]):
            following = log["open"][window]
            period = following - opened
            row["period_ms"] = period / 1e6
            if period > period_ns:
                misses.append("window %d: next occasion %.4f ms later, longer than the %g ms under test"
                              % (window, period / 1e6, period_ns / 1e6))
            if rearm is None or rearm > following:
                misses.append("window %d: bridge not armed again before the next occasion" % window)
            next_tick = ticks[window]
            if next_tick is not None and rearm is not None:
                row["margin_us"] = (next_tick - rearm) / 1e3
                if next_tick <= rearm:
                    misses.append("window %d: bridge armed again %.1f us after the next tick"
                                  % (window, (rearm - next_tick) / 1e3))
            if tick is not None and next_tick is not None:
                busy = [t for t in dropped if tick < t < next_tick]
                row["busy_ticks"] = len(busy)
                if len(busy) != ticks_per_window - 1:
                    misses.append("window %d: %d ticks before the next window, %d expected"
                                  % (window, len(busy), ticks_per_window - 1))
                late = [t for t in busy if rearm is None or t > rearm]
                if late:
                    misses.append("window %d: a tick %.4f ms after the first frame found the bridge armed "
                                  "and opened no window" % (window, (late[0] - opened) / 1e6))
        rows.append(row)

    phases = {number: key for key, number in replay_number.items()}
    for replay, lane, number in sorted(log["replay"]):
        key = phases.get(replay)
        if key is None or (key[0], "replay%d" % number, key[1]) not in log["phase"]:
            misses.append("replay %d lane %d: pass %d at the port without its phase" % (replay, lane, number))

    served = [t for t in ticks if t is not None]
    stray = [t for t in dropped if not served or t < served[0] or t > served[-1]]
    if stray:
        misses.append("%d ticks outside the windows under test, the first at %.4f ms"
                      % (len(stray), stray[0] / 1e6))
    return rows, misses


def report(rows):
    lines = ["window frames occasions capture_ms period_ms rearm_ms margin_us busy_ticks"]
    for row in rows:
        lines.append("%d %d %d %.4f %s %s %s %s" % (
            row["window"], row["frames"], row.get("occasions", 0), row["capture_ms"],
            "%.4f" % row["period_ms"] if "period_ms" in row else "-",
            "%.4f" % row["rearm_ms"] if row.get("rearm_ms") is not None else "-",
            "%.1f" % row["margin_us"] if "margin_us" in row else "-",
            row.get("busy_ticks", "-")))
    margins = [(row["margin_us"], row["window"]) for row in rows if "margin_us" in row]
    if margins:
        lines.append("smallest margin before the next tick: %.1f us after window %d" % min(margins))
    lines.append("window occasion pass0_ms(lane0,1) pass1_ms(lane0,1)")
    for row in rows:
        for occasion, times in row["passes"]:
            cells = [",".join("%.4f" % (v / 1e6) if v is not None else "-" for v in lanes) if lanes else "-"
                     for lanes in times]
            lines.append("%d %d %s %s" % (row["window"], occasion, cells[0], cells[1] if len(cells) > 1 else "-"))
    lines.append("window occasion phase chip words held busy refreshes phase_cycles efficiency duty sustained_MB/s")
    for row in rows:
        for occasion, name, chip, words, held, busy, refreshes, cycles, efficiency in row["sdram"]:
            lines.append("%d %d %s %s %d %d %d %d %d %.2f%% %.2f%% %.1f" % (
                row["window"], occasion, name, "AB"[chip], words, held, busy, refreshes, cycles,
                100 * efficiency, 100 * held / cycles if cycles else 0.0, efficiency * MEM_MHZ * WORD_BYTES))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="check_rates.py")
    parser.add_argument("logs", nargs="+", help="rate logs written by tb_top (+rates)")
    parser.add_argument("--period-ms", type=float, default=PERIOD_NS / 1e6,
                        help="longest time from one window's first frame to the next")
    parser.add_argument("--occasions", type=int, default=1, help="occasions replayed per window")
    parser.add_argument("--ticks-per-window", type=int, default=1,
                        help="ticks per served window, the others arriving while the bridge is busy")
    args = parser.parse_args(argv)
    failed = 0
    for path in args.logs:
        try:
            rows, misses = judge(parse(path), args.period_ms * 1e6, args.occasions, args.ticks_per_window)
        except (OSError, LogError) as error:
            rows, misses = [], [str(error)]
        print("%s (%d occasions per window, %g ms)" % (path, args.occasions, args.period_ms))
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
