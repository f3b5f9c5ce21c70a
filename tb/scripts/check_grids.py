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


# header bytes 28 to 31: occasion index n, log2 of the window's occasion count M, two zero bytes
OCC_INDEX_BYTE = 28
MAX_OCC_LOG2 = 3


def keyed(payloads, label, problems):
    """Payloads by (round, occasion, occasion index, antenna, part).

    The occasions of one window share the occasion number and differ in their index n. The bridge
    numbers occasions from 0 again after a memory reset, so a key seen before starts a new round. A
    payload repeated inside one occasion still shows, as a round the other side lacks.
    """
    table = {}
    for payload in payloads:
        try:
            record = packets.parse_payload(payload)
        except ValueError as error:
            problems.append("%s payload does not parse: %s" % (label, error))
            continue
        key = (0, record["occasion"], record["occ_index"], record["antenna"], record["part"])
        while key in table:
            key = (key[0] + 1,) + key[1:]
        table[key] = payload
    return table


def name(key):
    text = "occasion %d n %d antenna %d" % key[1:4]
    if len(key) > 4:
        text += " part %d" % key[4]
    return text + (" (round %d)" % key[0] if key[0] else "")


def header_problems(table, label):
    """Occasion index and count of every payload: n below M = 2^log2 M, the two bytes after them
    zero, and one count for every payload of an occasion number in a round."""
    problems = []
    counts = {}
    for key, payload in sorted(table.items()):
        index, log2, pad = payload[OCC_INDEX_BYTE], payload[OCC_INDEX_BYTE + 1], payload[OCC_INDEX_BYTE + 2:32]
        if log2 > MAX_OCC_LOG2 or index >= 1 << log2 or any(pad):
            problems.append("%s header: %s carries n %d, log2 M %d and bytes 30 and 31 %s" % (
                label, name(key), index, log2, pad.hex()))
        record = packets.parse_payload(payload)
        window = (record["occasion"], record["sfn"], record["subframe"], record["flags"] & grid.FLAG_HOST_SOURCE)
        counts.setdefault(window, set()).add(log2)
    for window, values in sorted(counts.items()):
        if len(values) > 1:
            problems.append("%s header: occasion %d of SFN %d subframe %d carries log2 M %s in its grids" % (
                label, window[0], window[1], window[2], " and ".join(str(v) for v in sorted(values))))
    return problems


def header_rounds(table):
    """Round of each grid by (occasion, n, header band, subframe), in arrival order."""
    rounds = {}
    for key, payload in sorted(table.items()):
        if key[4] == 0 and key[3] == 0:
            record = packets.parse_payload(payload)
            rounds.setdefault((key[1], key[2], record["band_start"], record["subframe"]), []).append(key[0])
    return rounds


def case_occasions(directory):
    """(n, unwrapped band, band of the header, cause) of every occasion of a window, cause "-" when
    served. A case without its occasion list is a window of one occasion in the descriptor's band."""
    path = os.path.join(directory, "occasions.txt")
    if not os.path.exists(path):
        return None
    occasions = []
    with open(path) as f:
        for line in f:
            if not line.startswith("//"):
                fields = line.split()
                occasions.append((int(fields[0]), int(fields[2]), int(fields[3]), " ".join(fields[4:])))
    return occasions


def case_samples(directory):
    """Captured samples (4, frames), format, band start, sequence start and frequency offsets (in
    tones) of one window."""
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
    return fields["occasion"], fields["subframe"], samples, fields["format"], band, n0, offsets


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

    # occasion index and count in every header, on both sides
    for table, label in ((received, "received"), (expected, "expected")):
        found = header_problems(table, label)
        problems.extend(found)
        if table and not found:
            passed += 1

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
                built = packets.rebuild_grids([p for k, p in table.items() if k[0] == rounds], with_index=True)
                out.update({(rounds,) + k: grid for k, grid in built.items()})
        except ValueError as error:
            problems.append("grid rebuild: %s" % error)
    for key in sorted(reference):
        if key in grids and np.array_equal(grids[key], reference[key]):
            passed += 1
        else:
            problems.append("rebuilt grid differs: " + name(key))

    # Against the direct transform where the capture holds the whole sequence, taken of the samples
    # with the antenna's frequency offset removed, in each served occasion's own band. A window's
    # grids are found by occasion number, n, band and subframe, because a round number alone would
    # give a grid of the next window to an occasion that a cut kept from leaving. The worst figure
    # of each occasion is listed at the end.
    unclaimed = header_rounds(expected)
    worst = {}
    for directory in args.case:
        occasion, subframe, samples, fmt, band, n0, offsets = case_samples(directory)
        if n0 + SEQ_LEN * FORMATS[fmt]["reps"] > samples.shape[1]:
            print("occasion %d: direct transform not applied, capture of %d frames ends inside the sequence"
                  % (occasion, samples.shape[1]))
            continue
        bands = case_occasions(directory) or [(0, band, band, "-")]
        for index, unwrapped, occasion_band, cause in bands:
            if cause != "-":
                print("occasion %d n %d: band %d refused (%s), no grid expected" % (occasion, index, unwrapped,
                                                                                 cause))
                continue
            candidates = unclaimed.get((occasion, index, occasion_band, subframe))
            if not candidates:
                print("occasion %d n %d: no grid expected" % (occasion, index))
                continue
            rounds = candidates.pop(0)
            for antenna in range(4):
                key = (rounds, occasion, index, antenna)
                if key not in grids or key not in reference:
                    continue
                direct = preamble.direct_dft(offset_removed(samples[antenna], n0, offsets[antenna]), fmt, n0,
                                             occasion_band)
                if not np.any(direct):
                    continue
                figure = preamble.evm_db(grids[key], direct)
                model = preamble.evm_db(reference[key], direct)
                removed = " with %+.1f Hz removed" % (offsets[antenna] * 1250.0) if offsets[antenna] else ""
                print("%s band %d: %.2f dB against the direct transform%s (model %.2f dB)" % (
                    name(key), occasion_band, figure, removed, model))
                worst[key[:3]] = max(worst.get(key[:3], figure), figure)
                if abs(figure - model) < 1e-9:
                    passed += 1
                else:
                    problems.append("direct transform figure differs: " + name(key))
                if args.limit_db is not None:
                    if figure <= args.limit_db:
                        passed += 1
                    else:
                        problems.append("%s: %.2f dB above the limit of %.1f dB" % (name(key), figure,
                                                                                  args.limit_db))
    for key in sorted(worst):
        print("occasion %d n %d%s: worst antenna %.2f dB against the direct transform" % (
            key[1], key[2], " (round %d)" % key[0] if key[0] else "", worst[key]))

    for problem in problems:
        print("FAIL " + problem)
    failed = len(problems)
    print("check_grids: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
