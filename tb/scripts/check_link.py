"""Link training results read over the host against what the front-end model's skews must give."""
import argparse
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

BIT_NS = 1.0e3 / 491.52
TAP_NS = 0.025
TAPS = 128
HUNT_STEP = 41
MIN_EYE = 8
TOLERANCE = 3                   # taps, for windows, chosen taps and map edges

OFFSET_CODE = {0: 0, 1: 1, -1: 3}
OFFSET_INDEX = {-1: 0, 0: 1, 1: 2}

LINK_BASE = 0x1000_0000
BRIDGE_BASE = 0x2000_0000
LINK_WORDS = {"LNK_STATUS": 0x000, "LNK_TRAIN_CTRL": 0x00F, "LNK_TRAINS": 0x010, "LNK_TRAIN_FAILS": 0x011,
              "LNK_TRAIN_CUT": 0x012, "LNK_HUNT_STEPS": 0x013, "LNK_TRAIN_FRAMES": 0x014}
BRIDGE_WORDS = {"DROP_TRAIN": 0x016, "DROP_UNTRAINED": 0x017}


def link_address(word):
    return LINK_BASE + 4 * word


def lane_address(lane):
    return link_address(0x020 + lane)


def lane_error_address(lane):
    return link_address(0x030 + lane)


def eye_address(lane, offset, word):
    return link_address(0x100 + 16 * lane + 4 * OFFSET_INDEX[offset] + word)


# SAMPLING GEOMETRY

def sample(skew_ns, clock_ns, zone_ns, tap):
    """Bit index and margin of the sample a lane's delay cell gives at a tap.

    Lane bits are launched every BIT_NS and reach the pin skew_ns later. The clock edge sits
    mid-bit plus clock_ns. The index counts bits back from the one launched with that edge, and
    the margin is the distance in ns to the nearest edge zone (negative inside one).
    """
    position = BIT_NS / 2 + clock_ns - skew_ns - tap * TAP_NS
    index = int(position // BIT_NS)
    phase = position - index * BIT_NS
    margin = min(phase - zone_ns / 2, BIT_NS - zone_ns / 2 - phase)
    return index, margin


def runs(bits):
    """Error-free runs (lo, hi) of a map given as a list of booleans over the taps."""
    found = []
    tap = 0
    while tap < len(bits):
        if bits[tap]:
            first = tap
            while tap + 1 < len(bits) and bits[tap + 1]:
                tap += 1
            found.append((first, tap))
        tap += 1
    return found


def expected_training(settings):
    """Hold tap, eye maps, windows and chosen taps that the scan must reach for one setting.

    settings holds lane_ps (nine skews), clock_ps (clock edge against lane 8), zone_ps and
    reset_tap. A lane without a run makes the result's failed list non-empty.
    """
    skews = [value / 1000.0 for value in settings["lane_ps"]]
    clock = skews[8] + settings["clock_ps"] / 1000.0
    zone = settings["zone_ps"] / 1000.0

    def good(lane, tap):
        return sample(skews[lane], clock, zone, tap)[1] > 0

    hold = settings["reset_tap"]
    steps = 0
    while not good(8, hold):
        hold = hold + HUNT_STEP if hold + HUNT_STEP <= TAPS - 1 else hold - HUNT_STEP
        steps += 1
        if steps > 8:
            raise ValueError("lane 8 never reaches its eye from tap %d" % settings["reset_tap"])
    bit8 = sample(skews[8], clock, zone, hold)[0]

    maps = {8: {0: [good(8, tap) and sample(skews[8], clock, zone, tap)[0] == bit8 for tap in range(TAPS)]}}
    for lane in range(8):
        maps[lane] = {}
        for offset in (-1, 0, 1):
            maps[lane][offset] = [good(lane, tap) and bit8 - sample(skews[lane], clock, zone, tap)[0] == offset
                                  for tap in range(TAPS)]

    lane8_runs = runs(maps[8][0])
    inside = [r for r in lane8_runs if r[0] <= hold <= r[1]]
    window8 = inside[0] if inside else min(lane8_runs, key=lambda r: min(abs(r[0] - hold), abs(r[1] - hold)))
    chosen8 = (window8[0] + window8[1]) // 2
    result = {"hold": hold, "hunt_steps": steps, "maps": maps,
              "lanes": {8: {"tap": chosen8, "offset": 0, "window": window8}}, "failed": []}
    for lane in range(8):
        candidates = []
        for offset in (-1, 0, 1):
            for lo, hi in runs(maps[lane][offset]):
                if hi - lo + 1 >= MIN_EYE:
                    centre = (lo + hi) // 2
                    candidates.append((abs(centre - chosen8), offset != 0, lo, offset, hi, centre))
        if not candidates:
            result["failed"].append(lane)
            continue
        best = min(candidates)
        result["lanes"][lane] = {"tap": best[5], "offset": best[3], "window": (best[2], best[4])}
    return result


def literal(token):
    """Value of a plain or sized decimal Verilog literal, or None."""
    match = re.fullmatch(r"(?:\d*'[dD])?(\d+)", token.replace("_", ""))
    return int(match.group(1)) if match else None


def reset_tap_from_rtl(root=ROOT):
    """Reset tap of the lane delay cells, taken from the DEL_VALUE of the DELAYF in the gearing.

    A parameter named there is taken from its declaration, or from an override of it in the top
    level's instance of the gearing.
    """
    texts = {}
    for name in ("rtl/fpga/lnk_gearbox.v", "rtl/fpga/prach_top.v"):
        path = os.path.join(root, name)
        if os.path.exists(path):
            texts[name] = re.sub(r"//.*", "", open(path).read())
    def declared(text, token):
        found = re.search(r"(?:parameter|localparam)\s+(?:integer\s+)?(?:\[[^\]]*\]\s*)?%s\s*=\s*([\w']+)"
                          % re.escape(token), text)
        return literal(found.group(1)) if found else None

    for name, text in texts.items():
        match = re.search(r"DELAYF\s*#\s*\((.*?)\)\s*\w+\s*\(", text, re.S)
        if not match:
            continue
        value = re.search(r"\.DEL_VALUE\s*\(\s*([\w']+)\s*\)", match.group(1))
        if not value:
            continue
        token = value.group(1)
        if literal(token) is not None:
            return literal(token)
        if name != "rtl/fpga/prach_top.v":
            override = re.search(r"lnk_gearbox\s*#\s*\((.*?)\)\s*\w+\s*\(", texts.get("rtl/fpga/prach_top.v", ""), re.S)
            if override:
                setting = re.search(r"\.%s\s*\(\s*([\w']+)\s*\)" % re.escape(token), override.group(1))
                if setting and literal(setting.group(1)) is not None:
                    return literal(setting.group(1))
                if setting and declared(texts["rtl/fpga/prach_top.v"], setting.group(1)) is not None:
                    return declared(texts["rtl/fpga/prach_top.v"], setting.group(1))
        if declared(text, token) is not None:
            return declared(text, token)
    return None


# HOST READS

def read_log(path):
    """Last value read from every address, and every value in order, from the USB host's log."""
    last, ordered = {}, []
    with open(path) as f:
        for line in f:
            fields = line.split()
            if len(fields) >= 4 and fields[0] in ("R", "B"):
                address, value = int(fields[1], 16), int(fields[2], 16)
                if fields[0] == "R" and fields[3] != "0":
                    continue
                last[address] = value
                ordered.append((address, value))
    return last, ordered


def map_from_reads(last, lane, offset):
    words = [last.get(eye_address(lane, offset, word)) for word in range(4)]
    if None in words:
        return None
    return [bool((words[tap // 32] >> (tap % 32)) & 1) for tap in range(TAPS)]


def compare_map(label, read, expected, problems):
    """A map bit must match wherever the expectation holds for TOLERANCE taps either side."""
    mismatches = []
    for tap in range(TAPS):
        around = expected[max(0, tap - TOLERANCE):tap + TOLERANCE + 1]
        if all(bit == expected[tap] for bit in around) and read[tap] != expected[tap]:
            mismatches.append(tap)
    if mismatches:
        problems.append("%s: map differs at taps %s" % (label, ",".join(str(t) for t in mismatches[:12])))
    return not mismatches


def check_training(settings, last, problems, lines):
    expected = expected_training(settings)
    if expected["failed"]:
        problems.append("model setting gives no run on lanes %s" % expected["failed"])
        return
    lines.append("lane 8 holds tap %d after %d hunt steps" % (expected["hold"], expected["hunt_steps"]))
    lines.append("lane  window read  window model  tap read  tap model  offset read  offset model")
    for lane in range(9):
        label = "lane %d" % lane
        word = last.get(lane_address(lane))
        want = expected["lanes"][lane]
        if word is None:
            problems.append("%s: LNK_LANE_%d not read" % (label, lane))
            continue
        tap, code, low, high = word & 0x7F, (word >> 8) & 3, (word >> 10) & 0x7F, (word >> 17) & 0x7F
        lines.append("%4d  %4d %4d     %4d %4d     %4d      %4d       %4d         %4d" % (
            lane, low, high, want["window"][0], want["window"][1], tap, want["tap"], code, OFFSET_CODE[want["offset"]]))
        if abs(tap - want["tap"]) > TOLERANCE:
            problems.append("%s: tap %d, model %d" % (label, tap, want["tap"]))
        if abs(low - want["window"][0]) > TOLERANCE or abs(high - want["window"][1]) > TOLERANCE:
            problems.append("%s: window %d to %d, model %d to %d" % (label, low, high, *want["window"]))
        if code != OFFSET_CODE[want["offset"]]:
            problems.append("%s: offset code %d, model %d" % (label, code, OFFSET_CODE[want["offset"]]))
        for offset in ((0,) if lane == 8 else (-1, 0, 1)):
            read = map_from_reads(last, lane, offset)
            if read is None:
                problems.append("%s offset %d: LNK_EYE not read" % (label, offset))
                continue
            compare_map("%s offset %+d" % (label, offset), read, expected["maps"][lane][offset], problems)


# GRID HEADERS

FLAGS_FIELD = slice(14, 16)      # big-endian flags word of the 32-byte grid header
FLAG_TRAINED = 1 << 6


def trained_flags(path):
    """Occasion and the trained flag of every grid payload, read from the header bytes."""
    flags = []
    with open(path) as f:
        for line in f:
            line = line.strip()
            if line and not line.startswith("//"):
                payload = bytes.fromhex(line)
                if len(payload) < 32:
                    raise ValueError("payload shorter than its header")
                word = int.from_bytes(payload[FLAGS_FIELD], "big")
                flags.append((int.from_bytes(payload[4:8], "big"), bool(word & FLAG_TRAINED)))
    return flags


def main():
    parser = argparse.ArgumentParser(prog="check_link.py")
    parser.add_argument("--scenario", required=True, help="scenario.json of the run")
    parser.add_argument("--reads", required=True, help="USB host read log")
    parser.add_argument("--payloads", help="received grid payloads")
    args = parser.parse_args()

    with open(args.scenario) as f:
        link = json.load(f).get("link_check")
    problems, lines = [], []
    if not link:
        problems.append("scenario has no link check settings")
    else:
        last, ordered = read_log(args.reads)
        if link.get("training"):
            settings = dict(link["training"])
            if settings.get("reset_tap") is None:
                settings["reset_tap"] = reset_tap_from_rtl()
            if settings["reset_tap"] is None:
                problems.append("reset tap not found in the link gearing RTL")
            else:
                lines.append("reset tap %d" % settings["reset_tap"])
                check_training(settings, last, problems, lines)
                steps = [value for a, value in ordered if a == link_address(LINK_WORDS["LNK_HUNT_STEPS"])]
                want = expected_training(settings)["hunt_steps"]
                lines.append("hunt steps before the first scan %s, model %d" % (steps[0] if steps else "not read", want))
                if not steps or steps[0] != want:
                    problems.append("hunt steps %s, model %d" % (steps[0] if steps else "not read", want))
        if "slips" in link:
            address = link_address(LINK_WORDS["LNK_STATUS"])
            seen = sorted({(value >> 2) & 3 for a, value in ordered if a == address and value & 1})
            lines.append("slips seen in lock: %s" % seen)
            if seen != list(range(4)):
                problems.append("lane 8 did not come back at every slip (seen %s)" % seen)
        if "trained_flags" in link:
            if not args.payloads:
                problems.append("no payload file for the grid header flags")
            else:
                got = {}
                for occasion, flag in trained_flags(args.payloads):
                    got.setdefault(occasion, set()).add(flag)
                for occasion, want in link["trained_flags"].items():
                    flags = got.get(int(occasion))
                    lines.append("occasion %s trained flag %s, expected %s" % (occasion, flags, want))
                    if flags != {bool(want)}:
                        problems.append("occasion %s: trained flag %s in its grid headers, expected %s" %
                                        (occasion, sorted(flags) if flags else "none", bool(want)))

    for line in lines:
        print(line)
    for problem in problems:
        print("FAIL " + problem)
    print("check_link: %d passed, %d failed" % (0 if problems else 1, len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
