import argparse
import json
import os

import numpy as np

from . import grid, link, packets, preamble, regs, sdram
from .combine import OFFSET_BITS, OFFSET_FRAC
from .config import (FFT_SIZE, FORMATS, SEQ_LEN, SUBFRAME, Structure, band_field, capture_frames,
                     occasion_band, occasion_count, short_windows)

CASE_DIR = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")

REPLAY_ANT = 0x1
REPLAY_SOW = 0x2
REPLAY_EOW = 0x4
REPLAY_PASS = 0x8


# CASE DEFINITION

def load_case(name_or_path):
    path = name_or_path
    if not os.path.exists(path):
        path = os.path.join(CASE_DIR, name_or_path + ".json")
    with open(path) as f:
        case = json.load(f)
    case.setdefault("name", os.path.splitext(os.path.basename(path))[0])
    return case


def case_structure(case):
    path = case.get("config")
    if path and not os.path.isabs(path):
        path = os.path.join(CASE_DIR, path)
    return Structure.load(path)


def case_windows(case, structure):
    """The case's list, or for "short" the windows of the format's list that fit in the capture.

    A short capture can leave out the first skip_frames of the full window, and window_starts
    picks entries of the list by their start in the full window. The starts are then counted from
    the first frame captured.
    """
    name = str(case.get("windows", case["format"]))
    if name == "short" and name not in structure.windows:
        skip = case_skip(case)
        entries = structure.window_list(case["format"])
        if "window_starts" in case:
            entries = [w for w in entries if w["start"] in case["window_starts"]]
            if len(entries) != len(case["window_starts"]):
                raise ValueError("window_starts names a start that is not in the list")
        entries = [dict(w, start=w["start"] - skip) for w in entries if w["start"] >= skip]
        return short_windows(entries, case_frames(case))
    return structure.window_list(name)


def case_skip(case):
    return int(case.get("skip_frames", 0))


def case_frames(case):
    return int(case.get("capture_frames", capture_frames(case["format"])))


def case_offsets(case):
    """Frequency offset register values of the four antennas, signed."""
    values = [int(v) for v in case.get("freq_offsets", (0, 0, 0, 0))]
    limit = 1 << (OFFSET_BITS - 1)
    if len(values) != 4 or any(not -limit <= v < limit for v in values):
        raise ValueError("freq_offsets must be four values from %d to %d" % (-limit, limit - 1))
    return values


def case_occasions_log2(case):
    value = int(case.get("occasions_log2", 0))
    occasion_count(value)
    return value


def case_contents(case):
    """(band, seed, antenna specs) of every part of the window: "antennas" in occasion 0's band,
    then each entry of "occasion_antennas" in its own occasion's band."""
    fmt = case["format"]
    seed = case.get("seed", 0) * 16
    parts = []
    if "antennas" in case:
        parts.append((occasion_band(fmt, case["band_start"], 0), seed, case["antennas"]))
    per_occasion = case.get("occasion_antennas")
    if per_occasion is not None:
        count = occasion_count(case_occasions_log2(case))
        if len(per_occasion) != count:
            raise ValueError("occasion_antennas needs %d entries, one per occasion" % count)
        for index, specs in enumerate(per_occasion):
            parts.append((occasion_band(fmt, case["band_start"], index), seed + 4096 * (index + 1), specs))
    if not parts:
        raise ValueError("the case gives no antennas")
    return parts


def antenna_samples(case):
    """Captured samples (4, frames) of the case, before the link.

    Every occasion's preambles sit in its own band, and an antenna carries the sum of them all. An
    antenna with a frequency offset register value v carries v / 4096 tones (1,250 v / 4,096 Hz),
    with its phase counted from the first sample of the sequence.
    """
    frames = case_frames(case)
    fmt = case["format"]
    n0 = case.get("n0", FORMATS[fmt]["cp"] - case_skip(case))
    offsets = case_offsets(case)
    out = np.zeros((4, frames), dtype=complex)
    contents = case_contents(case)
    for antenna in range(4):
        x = np.zeros(frames, dtype=complex)
        for band, seed, specs in contents:
            if antenna >= len(specs):
                continue
            spec = specs[antenna]
            for part in spec if isinstance(spec, list) else [spec]:
                if part["type"] == "preamble":
                    x = x + preamble.zc_preamble(part["u"], part["cv"], part["delay"], part["level"],
                                                 fmt, frames, band_start=band, n0=n0)
                elif part["type"] == "noise":
                    x = x + preamble.noise(frames, part["level"], seed + antenna)
                else:
                    raise ValueError("unknown antenna content %r" % part["type"])
        if offsets[antenna]:
            tones = offsets[antenna] / float(1 << OFFSET_FRAC)
            x = x * np.exp(2j * np.pi * tones * (np.arange(frames) - n0) / SEQ_LEN)
        out[antenna] = preamble.quantize(x)
    return out


# LINK AND CAPTURE

def link_stream(case, samples):
    """Front-end stream with lead-in and tail frames around the capture window."""
    lead = int(case.get("lead_frames", 256))
    tail = int(case.get("tail_frames", 16))
    start = int(case.get("start_fpos", case.get("subframe", 0) * SUBFRAME))
    rng = np.random.default_rng(case.get("seed", 0) + 1000)
    pad = lambda n: rng.integers(-512, 512, (4, n)) + 1j * rng.integers(-512, 512, (4, n))
    payload = np.concatenate([pad(lead), samples, pad(tail)], axis=1)
    imp = {}
    for kind, table in case.get("impairments", {}).items():
        imp[kind] = {str(int(k) + lead): v for k, v in table.items()}
    fpos0 = (start - lead) % link.FRAMES_PER_RADIO
    sfn0 = (case.get("sfn", 0) - (1 if start < lead else 0)) % 1024
    stream = link.stream(payload, fpos0, sfn0, link.Impairments.from_dict(imp))
    return stream, lead


def descriptor(case, link_err, zero_filled):
    return {
        "occasion": case.get("occasion", 0), "sfn": case.get("sfn", 0),
        "subframe": case.get("subframe", 0), "format": case["format"],
        "band_start": case["band_start"] & 0x7FF, "h_bank": case.get("bank", 0),
        "link_err": link_err, "zero_filled": zero_filled, "drops": 0, "drop_count": case.get("drop_count", 0),
        "source": 0, "trained": int(case.get("trained", 0)),
        "offsets": tuple(v & ((1 << OFFSET_BITS) - 1) for v in case_offsets(case)),
        "occ_index": 0, "occ_log2": case_occasions_log2(case),
    }


def second_pass(windows):
    extra = [w for w in windows if w["pass"] == 1]
    if not extra:
        return 0, 0
    first = min(w["start"] for w in extra)
    end = max(w["start"] + FFT_SIZE for w in extra)
    return first, end - first


# RUN

def build(case):
    structure = case_structure(case)
    windows = case_windows(case, structure)
    clean = antenna_samples(case)
    stream, lead = link_stream(case, clean)
    seen, link_err, zero_filled = link.captured(stream, lead, clean.shape[1])
    seen = preamble.quantize(seen)
    desc = descriptor(case, link_err, zero_filled)
    p2_start, p2_len = second_pass(windows)
    desc["p2_start"], desc["p2_len"] = p2_start, p2_len
    desc["win_len"] = clean.shape[1]
    occasions = []
    for core in grid.run_window(seen, windows, structure, desc):
        index = core["occ_index"]
        occasions.append({"index": index, "descriptor": grid.occasion_descriptor(desc, index), "core": core})
    return {"case": case, "structure": structure, "windows": windows, "clean": clean,
            "stream": stream, "captured": seen, "descriptor": desc, "core": occasions[0]["core"],
            "occasions": occasions}


def window_grids(result):
    """Grid records of every served occasion of the window, occasion 0 first."""
    return [g for occasion in result["occasions"] for g in occasion["core"]["grids"]]


def replay_words(samples, chip, p2_start, p2_len):
    """Replay stream of one lane: (flags, data) per word, pass 0 then the second pass."""
    words = sdram.chip_image(samples, chip)
    out = []
    passes = [(0, 0, samples.shape[1])]
    if p2_len:
        passes.append((1, p2_start, p2_len))
    for number, first, count in passes:
        chunk = words[2 * first:2 * (first + count)]
        flags = np.tile([0, REPLAY_ANT], count)
        if number:
            flags = flags | REPLAY_PASS
        flags[0] |= REPLAY_SOW
        flags[-1] |= REPLAY_EOW
        out.append(np.stack([flags, chunk], axis=1))
    return np.concatenate(out)


def write(result, directory):
    os.makedirs(directory, exist_ok=True)
    case = result["case"]
    origin = "// generated by prach_model.vectors --case %s\n" % case["name"]

    def open_out(name):
        f = open(os.path.join(directory, name), "w")
        f.write(origin)
        return f

    # link frames
    stream = result["stream"]
    with open_out("frames.hex") as f:
        for control, words in zip(stream["control"], stream["frames"]):
            f.write("%08x %s\n" % (control, " ".join("%04x" % w for w in words)))

    # replay streams
    desc = result["descriptor"]
    for chip in range(2):
        with open_out("samples_lane%d.hex" % chip) as f:
            for flags, data in replay_words(result["captured"], chip, desc["p2_start"], desc["p2_len"]):
                f.write("%x %08x\n" % (flags, data))

    # descriptor and tables
    with open_out("descriptor.txt") as f:
        for key in ("occasion", "sfn", "subframe", "format", "band_start", "h_bank", "win_len",
                    "p2_start", "p2_len", "link_err", "zero_filled", "drops", "drop_count", "source",
                    "trained"):
            f.write("%s %d\n" % (key, desc[key]))
        if desc["occ_log2"]:
            f.write("occ_log2 %d\n" % desc["occ_log2"])
        for antenna, value in enumerate(desc["offsets"]):
            f.write("offset%d %d\n" % (antenna, value))
    with open_out("occasions.txt") as f:
        for occasion in result["occasions"]:
            band = occasion["descriptor"]["band"]
            f.write("%d %d %d %d %s\n" % (occasion["index"], band_field(band), band, grid.core_band(band),
                                          occasion["core"]["refused"] or "-"))
    with open_out("windows.txt") as f:
        for w in result["windows"]:
            f.write("%d %d %d %d %d %d %016x\n" % (w["pass"], w["start"], w["lo"], w["hi"],
                                                   w["class"], w["t_w"], regs.pack_window(w)))
    with open_out("regs.txt") as f:
        for address, data, _ in regs.table_writes(result["structure"], case["format"], result["windows"],
                                                  desc["h_bank"]):
            f.write("W %08x %08x\n" % (address, data))

    # expected grid and packets
    grids = window_grids(result)
    with open_out("expected_grid.txt") as f:
        for g in grids:
            line = "grid %d %d %d %d %d %d %d %d %d %d" % (
                g["occasion"], g["sfn"], g["subframe"], g["format"], g["antenna"], g["exponent"],
                g["flags"], g["band_start"], g["link_err"], g["drop_count"])
            if desc["occ_log2"]:
                line += " %d %d" % (g["occ_index"], g["occ_log2"])
            f.write(line + "\n")
            for re, im in zip(g["re"], g["im"]):
                f.write("%d %d\n" % (re, im))
    with open_out("expected_packets.hex") as f:
        for g in grids:
            for payload in packets.build_payloads(g):
                f.write(payload.hex() + "\n")


def main():
    parser = argparse.ArgumentParser(prog="python -m prach_model.vectors")
    parser.add_argument("--case", required=True, help="case name in tests/cases or a JSON path")
    parser.add_argument("--out", required=True, help="output directory")
    args = parser.parse_args()
    result = build(load_case(args.case))
    write(result, args.out)
    several = len(result["occasions"]) > 1
    for occasion in result["occasions"]:
        label = "occasion %d " % occasion["index"] if several else ""
        core = occasion["core"]
        if core["refused"]:
            print("%srefused (%s): walked as an empty list, no grid" % (label, core["refused"]))
        for g in core["grids"]:
            print("%santenna %d exponent %d flags 0x%02x" % (label, g["antenna"], g["exponent"], g["flags"]))
    print("link errors %d" % result["descriptor"]["link_err"])


if __name__ == "__main__":
    main()
