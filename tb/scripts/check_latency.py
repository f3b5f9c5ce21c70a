"""Link latency stage by stage, from the front-end send time to the capture FIFO write, per lock."""
import argparse
import bisect
import sys

LINK_CYCLE_PS = 1.0e6 / 122.88
FRAME_PS = 16 * 1.0e6 / 491.52


def read_sends(path):
    by_seq = {}
    with open(path) as f:
        for line in f:
            sent, clean, seq, time = line.split()
            by_seq.setdefault(int(seq), []).append(float(time))
    return by_seq


def span(values):
    return "%8.3f %8.3f" % (min(values) / 1000, max(values) / 1000) if values else "%8s %8s" % ("-", "-")


def main():
    parser = argparse.ArgumentParser(prog="check_latency.py")
    parser.add_argument("--sends", required=True, help="front-end send times")
    parser.add_argument("--events", required=True, help="testbench event log")
    parser.add_argument("--relocks", type=int, required=True,
                        help="link domain resets after power-up (lost clocks and soft resets)")
    args = parser.parse_args()

    # Each release of the link domain reset starts a segment. A frame is matched to its send by
    # sequence count, the latest send before it, and a FIFO write to the frame before it.
    sends = read_sends(args.sends)
    segment = 0
    probes = None
    aligner, fifo, whole = {}, {}, {}
    last_frame = None
    with open(args.events) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "probes":
                probes = int(fields[1])
            elif fields[0] == "R" and fields[2] == "1":
                segment += 1
                last_frame = None
            elif fields[0] == "F":
                time, seq = float(fields[1]), int(fields[2])
                times = sends.get(seq, [])
                index = bisect.bisect_right(times, time) - 1
                last_frame = None
                if index >= 0 and time - times[index] < 128 * FRAME_PS:
                    aligner.setdefault(segment, []).append(time - times[index])
                    last_frame = (time, times[index])
            elif fields[0] == "C" and last_frame is not None:
                time = float(fields[1])
                fifo.setdefault(segment, []).append(time - last_frame[0])
                whole.setdefault(segment, []).append(time - last_frame[1])

    problems = []
    if probes != 1:
        problems.append("latency probes are not wired in this build")
    if segment < args.relocks + 1:
        problems.append("%d link resets released, %d expected" % (segment, args.relocks + 1))

    print("segment  frames  writes  pin to aligner ns  aligner to FIFO ns    pin to FIFO ns")
    for key in range(1, segment + 1):
        a, c, w = aligner.get(key, []), fifo.get(key, []), whole.get(key, [])
        print("%7d  %6d  %6d  %s  %s  %s" % (key, len(a), len(c), span(a), span(c), span(w)))
        if not a:
            problems.append("segment %d: no frame seen at the aligner" % key)
        if not c:
            problems.append("segment %d: no capture FIFO write" % key)

    all_whole = [v for values in whole.values() for v in values]
    if all_whole:
        spread = max(all_whole) - min(all_whole)
        print("spread of pin to FIFO %.3f ns against one link cycle of %.3f ns" % (spread / 1000, LINK_CYCLE_PS / 1000))
        if spread > LINK_CYCLE_PS:
            problems.append("latency spread %.3f ns exceeds one link cycle" % (spread / 1000))
    for problem in problems:
        print("FAIL " + problem)
    print("check_latency: %d passed, %d failed" % (0 if problems else 1, len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
