#!/usr/bin/env python3
"""Check the frames of tb_eth against the model's frames and rebuild the grids from packets alone."""
import argparse
import os
import struct
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model.crc import crc32  # noqa: E402
from prach_model.packets import (build_payloads, parse_frame, parse_payload,  # noqa: E402
                                 rebuild_grids, udp_frame)

TONES = 839
PAYLOAD_AT = 42          # Ethernet, IPv4 and UDP headers
OCCASION_WORD = 28       # occasion n, log2 M, two zero bytes


def signed16(v):
    return v - 0x10000 if v & 0x8000 else v


def read_grids(path):
    grids = []
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    for head, tones in zip(lines[0::2], lines[1::2]):
        if head[0] != "G" or tones[0] != "T":
            raise ValueError("grid file out of step at %r" % head[:2])
        whole, occasion, sfn, subframe, fmt, antenna, exponent, flags, band, drops, link_err, offset, \
            occ_index, occ_log2 = (int(v) for v in head[1:])
        words = [int(v, 16) for v in tones[1:]]
        if whole and len(words) != TONES:
            raise ValueError("whole grid with %d tones" % len(words))
        words += [0] * (TONES - len(words))
        grids.append({
            "whole": whole, "occasion": occasion & 0xFFFFFFFF, "sfn": sfn, "subframe": subframe,
            "format": fmt, "antenna": antenna, "exponent": exponent, "flags": flags,
            "band_start": band, "drop_count": drops, "link_err": link_err, "offset": offset,
            "occ_index": occ_index, "occ_log2": occ_log2,
            "tones": len(words),
            "re": np.array([signed16(w >> 16) for w in words], dtype=np.int64),
            "im": np.array([signed16(w & 0xFFFF) for w in words], dtype=np.int64)})
    return grids


def read_frames(path):
    network = None
    frames = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "N":
                network = {"dst_mac": bytes.fromhex(fields[1]), "src_mac": bytes.fromhex(fields[2]),
                           "src_ip": bytes.fromhex(fields[3]), "dst_ip": bytes.fromhex(fields[4]),
                           "src_port": int(fields[5], 16), "dst_port": int(fields[6], 16),
                           "ip_id": 0}
            elif fields[0] == "F":
                frames.append(bytes.fromhex(fields[1]) if len(fields) > 1 else b"")
            else:
                raise ValueError("unparsed line %r" % line[:40])
    if network is None:
        raise ValueError("no network line")
    return network, frames


def plant(frames, at=100):
    """Change one bit of the first good frame (a tone, unless told) and recompute its FCS."""
    for index, frame in enumerate(frames):
        try:
            parse_frame(frame)
        except ValueError:
            continue
        body = bytearray(frame[:-4])
        body[at] ^= 0x01
        frames[index] = bytes(body) + struct.pack("<I", crc32(bytes(body)))
        return frames
    raise ValueError("no good frame to plant into")


def occasion_word(payload, grid):
    """Problem with payload bytes 28 to 31 against the grid's occasion n and log2 M, or None."""
    word = bytes(payload[OCCASION_WORD:OCCASION_WORD + 4])
    want = bytes([grid["occ_index"], grid["occ_log2"], 0, 0])
    if word != want:
        return "occasion word %s, expected %s" % (word.hex(), want.hex())
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frames")
    parser.add_argument("grids")
    parser.add_argument("--max-bad", type=int, default=0, help="frames the receiver may reject")
    parser.add_argument("--plant", action="store_true", help="corrupt one frame, the check must fail")
    parser.add_argument("--plant-occasion", action="store_true",
                        help="change the occasion index of one frame, the check must fail")
    args = parser.parse_args()

    network, frames = read_frames(args.frames)
    grids = read_grids(args.grids)
    if args.plant:
        frames = plant(frames)
    if args.plant_occasion:
        frames = plant(frames, PAYLOAD_AT + OCCASION_WORD)

    # expected frames from the model
    expected = {}
    by_number = {}
    for grid in grids:
        by_number[(grid["occasion"], grid["antenna"])] = grid
        for part, payload in enumerate(build_payloads(grid)):
            expected[(grid["occasion"], grid["occ_index"], grid["antenna"], part)] = udp_frame(payload, network)

    errors = []
    occasion_errors = []
    occasion_words = [0, 0]     # frames checked with log2 M zero and not
    bad = 0
    seen = {}
    payloads = []
    for number, frame in enumerate(frames):
        try:
            payload = parse_frame(frame)
        except ValueError as error:
            bad += 1
            print("frame %d: dropped by the receiver (%s, %d bytes)" % (number, error, len(frame)))
            continue
        record = parse_payload(payload)
        grid = by_number.get((record["occasion"], record["antenna"]))
        problem = occasion_word(payload, grid) if grid else "no grid of occasion %08x" % record["occasion"]
        if problem:
            occasion_errors.append("frame %d: %s" % (number, problem))
        else:
            occasion_words[bool(grid["occ_log2"])] += 1
        key = (record["occasion"], record["occ_index"], record["antenna"], record["part"])
        if key not in expected:
            errors.append("frame %d: no grid for %r" % (number, key))
            continue
        if frame != expected[key]:
            first = next(i for i in range(min(len(frame), len(expected[key])))
                         if frame[i] != expected[key][i]) if len(frame) == len(expected[key]) else -1
            errors.append("frame %d: differs from the model frame at byte %d" % (number, first))
            continue
        seen[key] = seen.get(key, 0) + 1
        payloads.append(payload)

    # every whole grid arrives exactly once, and nothing else arrives twice
    for grid in grids:
        for part in range(3):
            key = (grid["occasion"], grid["occ_index"], grid["antenna"], part)
            count = seen.get(key, 0)
            if grid["whole"] and count != 1:
                errors.append("grid %08x antenna %d part %d seen %d times"
                              % (key[0], key[2], part, count))
            if count > 1:
                errors.append("part %r repeated" % (key,))

    # absolute values rebuilt from the packets alone
    whole_keys = {(g["occasion"], g["occ_index"], g["antenna"]) for g in grids if g["whole"]}
    complete = []
    for payload in payloads:
        record = parse_payload(payload)
        if (record["occasion"], record["occ_index"], record["antenna"]) in whole_keys:
            complete.append(payload)
    try:
        rebuilt = rebuild_grids(complete, with_index=True)
    except ValueError as error:
        errors.append("rebuild: %s" % error)
        rebuilt = {}
    for grid in grids:
        if not grid["whole"]:
            continue
        truth = (grid["re"] + 1j * grid["im"]) * 2.0 ** grid["exponent"]
        values = rebuilt.get((grid["occasion"], grid["occ_index"], grid["antenna"]))
        if values is None or not np.array_equal(values, truth):
            errors.append("grid %08x antenna %d: absolute values differ"
                          % (grid["occasion"], grid["antenna"]))

    if bad > args.max_bad:
        errors.append("%d frames rejected, at most %d expected" % (bad, args.max_bad))

    # The occasion word is judged on its own, and both a zero and a non-zero word must be seen.
    if not all(occasion_words):
        occasion_errors.append("occasion word seen %d times zero and %d times not" % tuple(occasion_words))
    print("occasion word: %s (%d frames with M = 1, %d with M > 1)"
          % ("FAIL" if occasion_errors else "PASS", occasion_words[0], occasion_words[1]))
    errors += occasion_errors
    good = sum(seen.values())
    whole = sum(1 for g in grids if g["whole"])
    print("frames %d good, %d rejected; whole grids %d of %d rebuilt" % (good, bad, len(
        [k for k in whole_keys if k in rebuilt]), whole))
    for error in errors:
        print("ERROR", error)
    if errors:
        print("check_frames: FAIL")
        return 1
    print("check_frames: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
