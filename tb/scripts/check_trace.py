"""Trace entries read over USB against the probe buses logged by the testbench."""
import argparse
import sys

TRC = 0x5000_0000
CTRL, STATUS, PRE, DATA, ADDR, START, COUNT, TRIG = (TRC + 4 * n for n in (0, 1, 2, 9, 10, 11, 12, 13))
MASKS = [TRC + 4 * n for n in (3, 4, 5)]
MATCHES = [TRC + 4 * n for n in (6, 7, 8)]
DEPTH = 4096


class Capture:
    def __init__(self, bus, pre, mask, match):
        self.bus, self.pre, self.mask, self.match = bus, pre, mask, match
        self.reads = []            # (entry address, value, status, start, count) in read order


def read_captures(path):
    """Captures with the settings written before each arm and every entry read back."""
    settings = {"pre": 0, "mask": [0, 0, 0], "match": [0, 0, 0]}
    captures = []
    registers = {}
    entry = None
    words = []
    with open(path) as f:
        for line in f:
            fields = line.split()
            kind, address, value = fields[0], int(fields[1], 16), int(fields[2], 16)
            if kind == "W":
                if address == PRE:
                    settings["pre"] = value & 0xFFF
                elif address in MASKS:
                    settings["mask"][MASKS.index(address)] = value
                elif address in MATCHES:
                    settings["match"][MATCHES.index(address)] = value
                elif address == ADDR:
                    entry, words = value & 0xFFF, []
                elif address == CTRL and value & 1:
                    mask = settings["mask"][0] | settings["mask"][1] << 32 | (settings["mask"][2] & 0xFF) << 64
                    match = settings["match"][0] | settings["match"][1] << 32 | (settings["match"][2] & 0xFF) << 64
                    captures.append(Capture((value >> 4) & 7, settings["pre"], mask, match))
                    registers = {}
            elif kind == "R":
                registers[address] = value
            elif kind == "B" and address == DATA and captures and entry is not None:
                words.append(value)
                if len(words) == 3:
                    captures[-1].reads.append((entry, words[0] | words[1] << 32 | (words[2] & 0xFF) << 64,
                                               registers.get(STATUS), registers.get(START), registers.get(COUNT)))
                    entry, words = (entry + 1) % DEPTH, []
    return captures


def read_probes(path):
    """Arm cycles in order, and the valid samples of every bus as (cycle, word)."""
    arms = []
    samples = {}
    with open(path) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "A":
                arms.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "S":
                samples.setdefault(int(fields[2]), []).append((int(fields[1]), int(fields[3], 16)))
    return arms, samples


def check_capture(number, capture, arm, samples, problems):
    """Entry a of the store holds sample trigger + (a - TRC_TRIG_ADDR) of the bus after the arm."""
    label = "capture %d (bus %d)" % (number, capture.bus)
    arm_cycle, arm_bus = arm
    if arm_bus != capture.bus:
        problems.append("%s: the trace armed on bus %d" % (label, arm_bus))
        return 0
    # the probe register and the trace's sample register put two edges between source and store
    if capture.bus not in samples:
        problems.append("%s: the testbench logs no source for this bus" % label)
        return 0
    stream = [word for cycle, word in samples[capture.bus] if cycle >= arm_cycle - 1]
    trigger = next((k for k, word in enumerate(stream) if (word ^ capture.match) & capture.mask == 0), None)
    if trigger is None:
        problems.append("%s: no sample on the bus matches the trigger after the arm" % label)
        return 0
    kept = min(trigger, capture.pre)
    trigger_address = trigger % DEPTH
    compared = 0
    for entry, value, status, start, count in capture.reads:
        if start is None or count is None:
            problems.append("%s: entry %d read without TRC_START and TRC_COUNT before it" % (label, entry))
            continue
        if start != (trigger_address - kept) % DEPTH:
            problems.append("%s: TRC_START %d, expected %d" % (label, start, (trigger_address - kept) % DEPTH))
            return compared
        if (entry - start) % DEPTH >= count:
            continue                # not written yet when the count was read
        index = trigger - kept + (entry - start) % DEPTH
        if not 0 <= index < len(stream):
            problems.append("%s: entry %d lies outside the logged samples" % (label, entry))
        elif stream[index] != value:
            during = status is not None and status & 1
            problems.append("%s: entry %d read %s %018x, probe %018x" % (
                label, entry, "during the capture" if during else "after it", value, stream[index]))
        else:
            compared += 1
    return compared


def main():
    parser = argparse.ArgumentParser(prog="check_trace.py")
    parser.add_argument("--reads", required=True, help="USB host log")
    parser.add_argument("--probes", required=True, help="probe bus log of the testbench")
    parser.add_argument("--buses", default="", help="buses that must be captured and compared, comma-separated")
    args = parser.parse_args()

    captures = read_captures(args.reads)
    arms, samples = read_probes(args.probes)
    problems = []
    if len(arms) != len(captures):
        problems.append("%d arms written over USB, %d seen at the trace unit" % (len(captures), len(arms)))
    compared = {}
    for number, (capture, arm) in enumerate(zip(captures, arms)):
        count = check_capture(number, capture, arm, samples, problems)
        during = sum(1 for read in capture.reads if read[2] is not None and read[2] & 1)
        print("capture %d bus %d: %d entries read (%d during the capture), %d compared" % (
            number, capture.bus, len(capture.reads), during, count))
        compared[capture.bus] = compared.get(capture.bus, 0) + count
    for bus in (int(b) for b in args.buses.split(",") if b):
        if compared.get(bus, 0) == 0:
            problems.append("bus %d: no entry compared" % bus)
    for problem in problems:
        print("FAIL " + problem)
    print("check_trace: %d passed, %d failed" % (sum(compared.values()), len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
