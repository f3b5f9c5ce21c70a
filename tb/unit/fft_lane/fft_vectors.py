#!/usr/bin/env python3
"""Stimulus and bit-exact check for the FFT lane testbench, against prach_model.fft."""

import argparse
import os
import sys

import numpy as np

from prach_model import fft as model

N = model.N
WORDS = 2 * N
LAST_SLOW_CYCLES = 14000   # idle cycles after the last word, more than one window of drain


# STIMULUS

class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []
        self.segments = [[]]
        self.tag = 0

    def idle(self, cycles, reset=False):
        for _ in range(cycles):
            junk = int(self.rng.integers(0, 1 << 32))
            first = int(self.rng.integers(0, 2))
            self.lines.append((1 if reset else 0, 0, first, first, junk & 63, junk))

    def reset(self, cycles=3):
        self.idle(cycles, reset=True)
        self.segments.append([])

    def window(self, samples, stall=0.0, pause=None):
        """samples: int array (2, 2, N) as [antenna][re, im][n]."""
        tag = self.tag
        self.tag = (self.tag + 7) % 64
        self.segments[-1].append((tag, samples))
        for word in range(WORDS):
            if pause is not None and word == pause[0]:
                self.idle(pause[1])
            while stall > 0.0 and self.rng.random() < stall:
                self.idle(1)
            ant, n = word & 1, word >> 1
            data = ((int(samples[ant, 0, n]) & 0xffff) << 16) | (int(samples[ant, 1, n]) & 0xffff)
            self.lines.append((0, 1, 1 if word == 0 else 0, ant, tag, data))

    def write(self, path):
        with open(path, "w") as f:
            for line in self.lines:
                f.write("%d %d %d %d %02x %08x\n" % line)


def full_scale(rng):
    return rng.integers(-32768, 32768, size=(2, 2, N))


def small(rng, level=100):
    return rng.integers(-level, level + 1, size=(2, 2, N))


def tone(rng, bins, level):
    n = np.arange(N)
    out = np.zeros((2, 2, N), dtype=np.int64)
    for ant, b in enumerate(bins):
        x = level * np.exp(2j * np.pi * b * n / N) + rng.normal(0, 30, N) + 1j * rng.normal(0, 30, N)
        out[ant, 0] = np.clip(np.round(x.real), -32768, 32767)
        out[ant, 1] = np.clip(np.round(x.imag), -32768, 32767)
    return out


def impulses():
    out = np.zeros((2, 2, N), dtype=np.int64)
    out[0, 0, 0] = 32767
    out[1, 0, 777] = -32768
    out[1, 1, 777] = 12345
    return out


def extremes():
    out = np.zeros((2, 2, N), dtype=np.int64)
    out[0, 0, :] = 32767
    out[0, 1, :] = -32768
    out[1, 0, :] = np.where(np.arange(N) % 2 == 0, 32767, -32768)
    out[1, 1, :] = np.where(np.arange(N) % 4 < 2, -32768, 32767)
    return out


def directed(rng):
    s = Stream(rng)
    s.idle(3)

    # back to back, no stalls
    s.window(impulses())
    s.window(full_scale(rng))
    s.window(extremes())

    # stalls inside windows, new windows arriving at several points of a drain
    s.window(full_scale(rng), stall=0.4)
    s.idle(40)
    s.window(small(rng), stall=0.1)
    s.idle(2500)
    s.window(tone(rng, (300, 1800), 20000))
    s.idle(4100)
    s.window(full_scale(rng), pause=(1234, 700))
    s.window(small(rng, 3000), stall=0.05)
    s.idle(9000)
    s.window(full_scale(rng))
    s.idle(5)
    s.window(tone(rng, (1, 2047), 30000), stall=0.02)

    # reset in mid-traffic, then a window from the first cycle after the release
    s.window(full_scale(rng), pause=(1000, 0))
    s.lines = s.lines[:-3000]
    s.reset(3)
    s.window(full_scale(rng))
    s.window(extremes()[::-1].copy(), stall=0.3)
    s.idle(LAST_SLOW_CYCLES)
    return s


def randomized(rng, windows):
    s = Stream(rng)
    s.idle(int(rng.integers(0, 5)))
    makers = (lambda: full_scale(rng), lambda: small(rng, int(rng.integers(1, 4000))),
              lambda: tone(rng, tuple(rng.integers(0, N, 2)), 25000), extremes, impulses)
    for _ in range(windows):
        samples = makers[int(rng.integers(0, len(makers)))]()
        stall = float(rng.choice([0.0, 0.0, 0.05, 0.5, 0.9]))
        pause = None
        if rng.random() < 0.3:
            pause = (int(rng.integers(0, WORDS)), int(rng.integers(1, 6000)))
        s.window(samples, stall=stall, pause=pause)
        gap = int(rng.choice([0, 0, int(rng.integers(1, 64)), int(rng.integers(64, 5000)),
                               int(rng.integers(5000, 9000))]))
        s.idle(gap)
    s.idle(LAST_SLOW_CYCLES)
    return s


# EXPECTED OUTPUT

def expected_words(windows):
    """(tag, ant, pos, re, im, first, last, sat) for every output word of the windows in order.

    sat is the window's saturation flag for the antenna, shown on its last word only.
    """
    words = []
    if not windows:
        return words
    stack = np.array([w[1] for w in windows])          # (windows, ant, re/im, n)
    re = stack[:, :, 0, :].reshape(-1, N)
    im = stack[:, :, 1, :].reshape(-1, N)
    out_re, out_im, saturated = model.fft_lane(re, im, flag=True)
    out_re = out_re.reshape(len(windows), 2, N)
    out_im = out_im.reshape(len(windows), 2, N)
    saturated = saturated.reshape(len(windows), 2)
    for w, (tag, _) in enumerate(windows):
        for pos in range(N):
            for ant in range(2):
                last = pos == N - 1
                words.append((tag, ant, pos, int(out_re[w, ant, pos]) & 0x3ffff,
                              int(out_im[w, ant, pos]) & 0x3ffff,
                              1 if pos == 0 else 0, 1 if last else 0,
                              1 if last and saturated[w, ant] else 0))
    return words


def saturation_report(windows):
    """Count of stage outputs at the 18-bit limits over all windows, from the model trace."""
    stack = np.array([w[1] for s in windows for w in s])
    re = stack[:, :, 0, :].reshape(-1, N)
    im = stack[:, :, 1, :].reshape(-1, N)
    _, _, steps = model.fft_lane(re, im, trace=True)
    hits = {}
    for name, r, i in steps:
        count = int(np.sum((np.abs(r) >= 131071) | (np.abs(i) >= 131071)))
        if count:
            hits[name] = count
    return hits


# CHECK

def read_log(path):
    segments, done, errors = [[]], False, []
    with open(path) as f:
        for line in f:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "O":
                cycle = int(parts[1])
                re, im = int(parts[2], 16), int(parts[3], 16)
                ant, pos, tag, first, last, sat = (int(p) for p in parts[4:10])
                segments[-1].append((cycle, (tag, ant, pos, re, im, first, last, sat)))
            elif parts[0] == "R":
                segments.append([])
            elif parts[0] == "D":
                done = True
            else:
                errors.append(line.strip())
    return segments, done, errors


def check(directory):
    data = np.load(os.path.join(directory, "windows.npz"), allow_pickle=True)
    expected_segments = list(data["segments"])
    got_segments, done, errors = read_log(os.path.join(directory, "out.txt"))
    failures = []
    if not done:
        failures.append("simulation did not reach the end of the stimulus")
    failures += ["testbench: " + e for e in errors]
    if len(got_segments) != len(expected_segments):
        failures.append("%d reset segments in the log, %d expected"
                        % (len(got_segments), len(expected_segments)))
    full_windows = 0
    for index, (got, windows) in enumerate(zip(got_segments, expected_segments)):
        want = expected_words(list(windows))
        final = index == len(expected_segments) - 1
        if final and len(got) != len(want):
            failures.append("segment %d: %d output words, %d expected" % (index, len(got), len(want)))
        if len(got) > len(want):
            failures.append("segment %d: %d output words, more than the %d expected"
                            % (index, len(got), len(want)))
        mismatches = 0
        for k, ((cycle, word), ref) in enumerate(zip(got, want)):
            if word != ref:
                mismatches += 1
                if mismatches <= 8:
                    failures.append("segment %d word %d cycle %d: got %s, expected %s"
                                    % (index, k, cycle, fmt(word), fmt(ref)))
        if mismatches > 8:
            failures.append("segment %d: %d mismatching words in all" % (index, mismatches))
        whole = min(len(got), len(want)) // WORDS
        full_windows += whole
        flagged = sum(ref[7] for ref in want[:whole * WORDS])
        print("segment %d: %d output words, %d whole windows of %d, saturation flag on %d of %d antenna windows"
              % (index, len(got), whole, len(windows), flagged, 2 * whole))
    return failures, full_windows


def fmt(word):
    return "tag %d ant %d pos %d re %05x im %05x first %d last %d sat %d" % word


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    gen = sub.add_parser("gen")
    gen.add_argument("directory")
    gen.add_argument("--seed", type=int, default=1)
    gen.add_argument("--random", type=int, default=0, metavar="WINDOWS")
    chk = sub.add_parser("check")
    chk.add_argument("directory")
    args = parser.parse_args()

    if args.command == "gen":
        os.makedirs(args.directory, exist_ok=True)
        rng = np.random.default_rng(args.seed)
        stream = randomized(rng, args.random) if args.random else directed(rng)
        stream.write(os.path.join(args.directory, "stim.txt"))
        segments = np.empty(len(stream.segments), dtype=object)
        for i, s in enumerate(stream.segments):
            segments[i] = s
        np.savez(os.path.join(args.directory, "windows.npz"), segments=segments)
        windows = sum(len(s) for s in stream.segments)
        print("fft_vectors: %d cycles, %d windows, saturating stage outputs %s"
              % (len(stream.lines), windows, saturation_report(stream.segments) or "none"))
        return 0

    failures, full_windows = check(args.directory)
    for f in failures:
        print("FAIL " + f)
    print("fft_vectors: %d whole windows bit-exact, %s"
          % (full_windows, "FAILED" if failures else "all output words match"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
