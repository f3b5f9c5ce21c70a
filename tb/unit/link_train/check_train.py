#!/usr/bin/env python3
import argparse
import sys

MIN_EYE = 8
OFFSET_CODE = {0: 3, 1: 0, 2: 1}     # offset index (-1, 0, +1) to the lane_offset code


def runs(bits):
    found, start = [], None
    for tap in range(128):
        if bits[tap] and start is None:
            start = tap
        if start is not None and (not bits[tap] or tap == 127):
            found.append((start, tap if bits[tap] else tap - 1))
            start = None
    return found


def model_maps(scan):
    period, bad, phases, dead, hold = scan["period"], scan["bad"], scan["phases"], scan["dead"], scan["hold"]
    lock_bit = (hold[8] + phases[8]) // period

    def clean(lane, tap):
        return not (dead >> lane) & 1 and (tap + phases[lane]) % period >= bad

    maps = {}
    for lane in range(8):
        for offset in range(3):
            maps[lane, offset] = [clean(lane, t) and (t + phases[lane]) // period - lock_bit == offset - 1
                                  for t in range(128)]
    maps[8, 1] = [clean(8, t) and (t + phases[8]) // period == lock_bit for t in range(128)]
    return maps


# Lane 8 keeps the run that holds (or is nearest) its saved tap, every other lane the run of
# MIN_EYE taps or more whose centre is nearest lane 8's centre.
def choose(maps, hold8):
    lane8_runs = runs(maps[8, 1])
    if not lane8_runs:
        return None, 1 << 8

    def gap(run):
        lo, hi = run
        return lo - hold8 if hold8 < lo else hold8 - hi if hold8 > hi else 0

    lo8, hi8 = min(lane8_runs, key=lambda r: (gap(r), r[0]))
    centre8 = (lo8 + hi8) // 2
    chosen = {8: (centre8, 0, lo8, hi8)}
    missing = 0
    for lane in range(8):
        options = []
        for offset in range(3):
            for lo, hi in runs(maps[lane, offset]):
                if hi - lo + 1 >= MIN_EYE:
                    centre = (lo + hi) // 2
                    options.append((abs(centre - centre8), offset != 1, centre, offset, lo, hi))
        if not options:
            missing |= 1 << lane
            continue
        _, _, centre, offset, lo, hi = min(options)
        chosen[lane] = (centre, OFFSET_CODE[offset], lo, hi)
    return (None, missing) if missing else (chosen, 0)


def parse(path):
    scans, scan = [], None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SCAN":
            fields = words[2:]

            def after(key, count=1):
                at = fields.index(key) + 1
                values = [int(w) for w in fields[at:at + count]]
                return values if count > 1 else values[0]

            scan = {"name": words[1], "period": after("period"), "bad": after("bad"),
                    "phases": after("phases", 9), "dead": after("dead"), "hold": after("hold", 9),
                    "trained": after("trained"), "failed": after("failed"), "no_run": after("no_run"),
                    "maps": {}, "lanes": {}}
            scans.append(scan)
        elif words[0] == "MAP" and scan:
            value = int(words[3], 16)
            scan["maps"][int(words[1]), int(words[2])] = [bool(value >> t & 1) for t in range(128)]
        elif words[0] == "LANE" and scan:
            scan["lanes"][int(words[1])] = tuple(int(w) for w in words[2:6])
    return scans


def check(scan):
    errors = []
    expected = model_maps(scan)
    for key, bits in expected.items():
        if scan["maps"].get(key) != bits:
            got = scan["maps"].get(key)
            where = [t for t in range(128) if got is None or got[t] != bits[t]]
            errors.append(f"map lane {key[0]} offset index {key[1]} differs from the model at taps {where[:8]}")
    chosen, missing = choose(scan["maps"], scan["hold"][8])
    if chosen is None:
        if not scan["failed"] or scan["no_run"] != missing:
            errors.append(f"expected a failed scan with lanes {missing:03x} without a run, "
                          f"got failed {scan['failed']} no_run {scan['no_run']:03x}")
        for lane in range(9):
            if scan["lanes"][lane][0] != scan["hold"][lane]:
                errors.append(f"lane {lane} not restored: tap {scan['lanes'][lane][0]}, was {scan['hold'][lane]}")
    else:
        if not scan["trained"] or scan["failed"]:
            errors.append("expected a completed scan")
        for lane, want in chosen.items():
            got = scan["lanes"][lane]
            if got != want:
                errors.append(f"lane {lane}: tap, offset, low, high {got}, rules give {want}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    args = parser.parse_args()
    scans = parse(args.log)
    if not scans:
        print("FAIL no scan results in the log")
        return 1
    failed = 0
    for scan in scans:
        errors = check(scan)
        lane8 = scan["lanes"].get(8)
        print(f"{'FAIL' if errors else 'pass'} scan {scan['name']}: lane 8 tap {lane8[0]}, "
              f"{'failed, no_run %03x' % scan['no_run'] if scan['failed'] else 'trained'}")
        for error in errors:
            print("   ", error)
        failed += bool(errors)
    print(f"{'FAIL' if failed else 'PASS'} check_train: {len(scans)} scans, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
