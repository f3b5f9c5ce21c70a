"""Compare received grid payloads with the model, bit-exact, and rebuild the absolute grids."""
import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model import combine, grid, packets, preamble  # noqa: E402
from prach_model.config import FORMATS, SEQ_LEN  # noqa: E402


def read_payloads(path):
    payloads = []
    with open(path) as f:
        for number, line in enumerate(f):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            try:
                payloads.append(bytes.fromhex(line))
            except ValueError:
                raise ValueError("%s line %d is not hex" % (path, number + 1))
    return payloads


def keyed(payloads, label, problems):
    """Payloads by (round, occasion, antenna, part).

    The bridge numbers occasions from 0 again after a memory reset, so a key seen before starts a
    new round. A payload repeated inside one occasion still shows, as a round the other side lacks.
    """
    table = {}
    for payload in payloads:
        try:
            record = packets.parse_payload(payload)
        except ValueError as error:
            problems.append("%s payload does not parse: %s" % (label, error))
            continue
        key = (0, record["occasion"], record["antenna"], record["part"])
        while key in table:
            key = (key[0] + 1,) + key[1:]
        table[key] = payload
    return table


def name(key):
    text = "occasion %d antenna %d" % key[1:3]
    if len(key) > 3:
        text += " part %d" % key[3]
    return text + (" (round %d)" % key[0] if key[0] else "")


def case_samples(directory):
    """Captured samples (4, frames), format, band start, sequence start and frequency offsets (in
    tones) of one occasion."""
    fields = {}
    with open(os.path.join(directory, "descriptor.txt")) as f:
        for line in f:
            if not line.startswith("//"):
                name, value = line.split()
                fields[name] = int(value)
    with open(os.path.join(directory, "windows.txt")) as f:
        first = [line.split() for line in f if not line.startswith("//")][0]
    n0 = (int(first[1]) - int(first[5])) % SEQ_LEN
    samples = np.zeros((4, fields["win_len"]), dtype=complex)
    for lane in range(2):
        with open(os.path.join(directory, "samples_lane%d.hex" % lane)) as f:
            rows = [line.split() for line in f if not line.startswith("//")]
        words = np.array([int(r[1], 16) for r in rows if not int(r[0], 16) & 0x8], dtype=np.int64)
        re = ((words >> 16) ^ 0x8000) - 0x8000
        im = ((words & 0xFFFF) ^ 0x8000) - 0x8000
        samples[2 * lane] = re[0::2] + 1j * im[0::2]
        samples[2 * lane + 1] = re[1::2] + 1j * im[1::2]
    band = fields["band_start"] - (2048 if fields["band_start"] & 0x400 else 0)
    offsets = []
    for antenna in range(4):
        value = combine.signed_offset(fields.get("offset%d" % antenna, 0))
        offsets.append(value / float(1 << combine.OFFSET_FRAC))
    return fields["occasion"], samples, fields["format"], band, n0, offsets


def offset_removed(samples, n0, tones):
    """Samples turned back by an offset in tones, the phase counted from the sequence start."""
    n = np.arange(len(samples)) - n0
    return samples * np.exp(-2j * np.pi * tones * n / SEQ_LEN)


def main():
    parser = argparse.ArgumentParser(prog="check_grids.py")
    parser.add_argument("--received", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--case", action="append", default=[], help="occasion vector directory")
    parser.add_argument("--limit-db", type=float, help="bound on the figure against the direct transform")
    parser.add_argument("--no-grids", action="store_true", help="the scenario serves no occasion")
    args = parser.parse_args()

    passed, failed = 0, 0
    problems = []
    received = keyed(read_payloads(args.received), "received", problems)
    expected = keyed(read_payloads(args.expected), "expected", problems)
    if args.no_grids:
        if expected:
            problems.append("expected payloads in a scenario that serves no occasion")
        else:
            print("no occasion served, no grids expected")
    elif not expected:
        problems.append("no expected payloads")

    # bit-exact packets
    for key in sorted(expected):
        if key not in received:
            problems.append("missing: " + name(key))
        elif received[key] != expected[key]:
            payload, reference = received[key], expected[key]
            first = next((i for i in range(min(len(payload), len(reference))) if payload[i] != reference[i]),
                         min(len(payload), len(reference)))
            problems.append("differs: %s from byte %d" % (name(key), first))
            trained = [packets.parse_payload(p)["flags"] & grid.FLAG_LINK_TRAINED for p in (payload, reference)]
            if trained[0] != trained[1]:
                problems.append("trained flag differs: %s is %d, model %d" % (name(key), trained[0] != 0,
                                                                             trained[1] != 0))
        else:
            passed += 1
    for key in sorted(set(received) - set(expected)):
        problems.append("unexpected: " + name(key))

    # absolute grids from the packets alone
    grids, reference = {}, {}
    for rounds in sorted({key[0] for key in list(received) + list(expected)}):
        try:
            for table, out in ((received, grids), (expected, reference)):
                built = packets.rebuild_grids([p for k, p in table.items() if k[0] == rounds])
                out.update({(rounds,) + k: grid for k, grid in built.items()})
        except ValueError as error:
            problems.append("grid rebuild: %s" % error)
    for key in sorted(reference):
        if key in grids and np.array_equal(grids[key], reference[key]):
            passed += 1
        else:
            problems.append("rebuilt grid differs: " + name(key))

    # against the direct transform where the capture holds the whole sequence, taken of the
    # samples with the antenna's frequency offset removed
    seen = {}
    for directory in args.case:
        occasion, samples, fmt, band, n0, offsets = case_samples(directory)
        rounds = seen.get(occasion, 0)
        seen[occasion] = rounds + 1
        if n0 + SEQ_LEN * FORMATS[fmt]["reps"] > samples.shape[1]:
            print("occasion %d: direct transform not applied, capture of %d frames ends inside the sequence"
                  % (occasion, samples.shape[1]))
            continue
        for antenna in range(4):
            key = (rounds, occasion, antenna)
            if key not in grids or key not in reference:
                continue
            direct = preamble.direct_dft(offset_removed(samples[antenna], n0, offsets[antenna]), fmt, n0, band)
            if not np.any(direct):
                continue
            figure = preamble.evm_db(grids[key], direct)
            model = preamble.evm_db(reference[key], direct)
            removed = " with %+.1f Hz removed" % (offsets[antenna] * 1250.0) if offsets[antenna] else ""
            print("%s: %.2f dB against the direct transform%s (model %.2f dB)" % (name(key), figure, removed, model))
            if abs(figure - model) < 1e-9:
                passed += 1
            else:
                problems.append("direct transform figure differs: " + name(key))
            if args.limit_db is not None:
                if figure <= args.limit_db:
                    passed += 1
                else:
                    problems.append("%s: %.2f dB above the limit of %.1f dB" % (name(key), figure, args.limit_db))

    for problem in problems:
        print("FAIL " + problem)
    failed = len(problems)
    print("check_grids: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
