"""Link latency from the front-end send time to the aligner and the capture FIFO write, per relock."""
import argparse
import bisect
import sys

LINK_CYCLE_PS = 1.0e6 / 122.88


def read_sends(path):
    by_seq = {}
    with open(path) as f:
        for line in f:
            sent, clean, seq, time = line.split()
            by_seq.setdefault(int(seq), []).append(float(time))
    return by_seq


def main():
    parser = argparse.ArgumentParser(prog="check_latency.py")
    parser.add_argument("--sends", required=True, help="front-end send times")
    parser.add_argument("--events", required=True, help="testbench event log")
    parser.add_argument("--relocks", type=int, required=True, help="lost clocks in the run")
    args = parser.parse_args()

    sends = read_sends(args.sends)
    segment = 0
    probes = None
    aligner = {}
    capture = {}
    last_frame = None
    with open(args.events) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "probes":
                probes = int(fields[1])
            elif fields[0] == "L" and fields[2] == "0":
                segment += 1
            elif fields[0] == "F":
                time, seq = float(fields[1]), int(fields[2])
                times = sends.get(seq, [])
                index = bisect.bisect_right(times, time) - 1
                if index >= 0 and time - times[index] < 128 * 16 * 2034.5:
                    aligner.setdefault(segment, []).append(time - times[index])
                last_frame = time
            elif fields[0] == "C" and last_frame is not None:
                capture.setdefault(segment, []).append(float(fields[1]) - last_frame)

    problems = []
    if probes != 1:
        problems.append("latency probes are not wired in this build")
    if segment < args.relocks:
        problems.append("%d relocks seen, %d expected" % (segment, args.relocks))
    stage1 = [v for values in aligner.values() for v in values]
    stage2 = [v for values in capture.values() for v in values]
    print("segment  frames  pin to aligner ns (min, max)  aligner to FIFO ns (min, max)")
    for key in sorted(set(aligner) | set(capture)):
        a, c = aligner.get(key, []), capture.get(key, [])
        print("%7d  %6d  %s  %s" % (key, len(a),
              "%.3f %.3f" % (min(a) / 1000, max(a) / 1000) if a else "-",
              "%.3f %.3f" % (min(c) / 1000, max(c) / 1000) if c else "-"))
    if len(aligner) < args.relocks + 1:
        problems.append("aligner frames seen after %d of %d locks" % (len(aligner), args.relocks + 1))
    if not stage2:
        problems.append("no capture FIFO write seen")
    total = (max(stage1) - min(stage1) if stage1 else 0) + (max(stage2) - min(stage2) if stage2 else 0)
    if stage1:
        print("spread %.3f ns against one link cycle of %.3f ns" % (total / 1000, LINK_CYCLE_PS / 1000))
    if total > LINK_CYCLE_PS:
        problems.append("latency spread %.3f ns exceeds one link cycle" % (total / 1000))
    for problem in problems:
        print("FAIL " + problem)
    print("check_latency: %d passed, %d failed" % (0 if problems else 1, len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
