import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import json
import multiprocessing
import time

import numpy as np

from .offset import db, register, tones, with_offset
from .pipeline import LEVEL_RANGE, direct, received, zadoff_chu
from .prach import config, grid
from .probes import TARGET_DB, TOLERANCE_DB, to_integer
from .study import PREAMBLES, delays

RUNS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "runs", "algorithm")
RECORD = os.path.join(RUNS, "occasions.json")
TABLE = os.path.join(RUNS, "occasions.md")
COUNTS = {0: (2, 4, 8), 1: (2, 4, 8), 3: (2, 4)}
EXTRA_ROOTS = ((700, 419), (838, 26), (5, 64), (77, 200), (401, 3), (613, 111))
ROOTS = PREAMBLES + EXTRA_ROOTS
SETS = 2

# Offset settings in Hz per antenna, each lane taking both signs. "register ends" puts antennas 0 and
# 1 at -4,096 and 4,095 as the format 3 offset study did. Formats 0 and 1 also run the +-625 Hz sets
# of their own offset study, the half tone that their pre-rotation has to cover.
OFFSETS = {
    "none": ((0.0, 0.0, 0.0, 0.0),),
    "register ends": ((-1250.0, 1249.7, 625.0, -625.0), (1249.7, -1250.0, -625.0, 625.0)),
    "625 Hz": ((625.0, -625.0, 312.5, -312.5), (-625.0, 625.0, 100.0, -100.0)),
}


HZ_COLUMNS = ("-1250.0", "+1249.7", "-625.0", "+625.0", "-312.5", "+312.5", "-100.0", "+100.0")


def top_level(count):
    """Level of each preamble when the sum of count of them sits at the top of the input range."""
    return LEVEL_RANGE[1] - 10 * np.log10(count)


def levels(count):
    return (LEVEL_RANGE[0], top_level(count))


def offset_names(fmt):
    return ("none", "register ends") if fmt == 3 else tuple(OFFSETS)


def bands(fmt, count):
    """Band start of occasion 0: the occasions centred on bin 0, and a band at an edge. Formats 0
    and 1 start at bin 1,000, so the later occasions wrap past bin 1,023. Format 3 takes the end of
    its range that the occasions still fit in."""
    width = config.OCCASION_BINS[fmt]
    centred = -(width * count) // 2
    if fmt != 3:
        return (centred, 1000)
    low, high = config.F3_BAND_RANGE
    return (centred, high - width * (count - 1) if count == 2 else low)


def preamble(fmt, index, antenna, occasion):
    """Root, shift and delay of one preamble: every antenna and occasion of a window gets its own."""
    root, shift = ROOTS[(5 * occasion + antenna + 3 * index) % len(ROOTS)]
    delay = delays(fmt)[(occasion + 2 * antenna + index) % len(delays(fmt))]
    return root, shift, delay


# ONE WINDOW

def window_samples(fmt, count, band, level, index, hz, only=None):
    """16-bit capture (4, frames) with a preamble of every occasion on every antenna, or of
    occasion `only` alone, each antenna then turned by its offset."""
    antennas = []
    for antenna in range(4):
        x = 0
        for occasion in range(count):
            if only is not None and occasion != only:
                continue
            root, shift, delay = preamble(fmt, index, antenna, occasion)
            x = x + received(fmt, zadoff_chu(root, shift), delay,
                             config.occasion_band(fmt, band, occasion), level, integer=False)
        antennas.append(to_integer(with_offset(x, fmt, tones(hz[antenna]))))
    return np.array(antennas)


def occasion_errors(fmt, samples, core, band, hz):
    """Error of each antenna's grid against the direct transform of the occasion's band, taken of
    the samples with that antenna's offset removed."""
    errors = []
    for antenna, record in enumerate(core["grids"]):
        reference = direct(fmt, with_offset(samples[antenna], fmt, -tones(hz[antenna])), band)
        errors.append(db(grid.grid_values(record) - reference, reference))
    return errors


def window_run(args):
    fmt, count, band, level, offsets, index, hz = args
    structure = config.Structure.chosen(fmt)
    windows = structure.window_list(fmt)
    descriptor = {"format": fmt, "band_start": band & 0x7FF, "occ_log2": int(np.log2(count)),
                  "offsets": [register(f) & 0x1FFF for f in hz]}
    samples = window_samples(fmt, count, band, level, index, hz)
    clipped = int(np.sum((np.abs(samples.real) >= 32767) | (np.abs(samples.imag) >= 32767)))
    occasions = []
    for core in grid.run_window(samples, windows, structure, descriptor):
        occasion = core["occ_index"]
        if core["refused"]:
            raise ValueError("occasion %d of band start %d refused" % (occasion, band))
        occasion_band = config.occasion_band(fmt, band, occasion)
        together = occasion_errors(fmt, samples, core, occasion_band, hz)

        # the same occasion with its neighbours silent
        alone_samples = window_samples(fmt, count, band, level, index, hz, only=occasion)
        alone_core = grid.run_core(alone_samples, windows, structure,
                                   grid.occasion_descriptor(descriptor, occasion))
        alone = occasion_errors(fmt, alone_samples, alone_core, occasion_band, hz)
        occasions.append(dict(occasion=occasion, band=occasion_band, errors=together, alone=alone))
    return dict(fmt=fmt, count=count, band=band, level=level, offsets=offsets, set=index, hz=list(hz),
                clipped=clipped, occasions=occasions)


def jobs(formats):
    out = []
    for fmt in formats:
        for count in COUNTS[fmt]:
            for band in bands(fmt, count):
                for level in levels(count):
                    for name in offset_names(fmt):
                        for hz in OFFSETS[name]:
                            for index in range(SETS):
                                out.append((fmt, count, band, level, name, index, hz))
    return out


# SUMMARY

def summarize(rows):
    """Worst figure per format, count, level and offset setting, over bands, preamble sets,
    occasions and antennas, with the occasion and band it came from."""
    table = {}
    for row in rows:
        key = (row["fmt"], row["count"], "top" if row["level"] > LEVEL_RANGE[0] else "low", row["offsets"])
        entry = table.setdefault(key, dict(fmt=row["fmt"], count=row["count"], level=row["level"],
                                           offsets=row["offsets"], worst=-999.0, alone=-999.0, clipped=0,
                                           by_offset={}))
        entry["clipped"] = max(entry["clipped"], row["clipped"])
        for occasion in row["occasions"]:
            for antenna, (error, alone) in enumerate(zip(occasion["errors"], occasion["alone"])):
                entry["alone"] = max(entry["alone"], alone)
                hz = "%+.1f" % row["hz"][antenna]
                pair = entry["by_offset"].setdefault(hz, [-999.0, -999.0])
                entry["by_offset"][hz] = [max(pair[0], error), max(pair[1], alone)]
                if error > entry["worst"]:
                    entry.update(worst=error, band=row["band"], occasion=occasion["occasion"],
                                 antenna=antenna, own_alone=alone)
    out = []
    for entry in sorted(table.values(), key=lambda e: (e["fmt"], e["count"], e["level"], e["offsets"])):
        entry["meets"] = entry["worst"] <= TARGET_DB
        entry["limit"] = limit(entry["worst"])
        out.append(entry)
    return out


def limit(figure):
    bound = round(figure + TOLERANCE_DB, 1)
    return min(bound, TARGET_DB) if figure <= TARGET_DB else bound


def markdown(table, seconds):
    worst = max(table, key=lambda row: row["worst"])
    misses = [row for row in table if not row["meets"]]
    lines = ["Generated by python3 -m model.algorithm.occasions.", "",
             "Every occasion of the window carries a preamble of its own on each antenna, all at one "
             "level, and each served occasion's grid is compared with the direct transform of its own "
             "band, taken of the same 16-bit samples with the antenna's offset removed. \"Alone\" is "
             "the same occasion and preamble with its neighbours silent. Worst of %d preamble sets, "
             "two band starts, every occasion and antenna." % SETS, "",
             "Offsets \"register ends\" put two antennas at -4,096 and 4,095 (-1,250 and +1,249.7 Hz) and "
             "two at +-625 Hz, in both orders. \"625 Hz\" is the pair of antenna sets of the format 0 and 1 "
             "offset study (+-625 with +-312.5 Hz, and +-625 with +-100 Hz). Band starts of occasion 0: "
             "%s." % "; ".join("format %d M = %d: %s" % (fmt, count, " and ".join("%d" % b for b in bands(fmt, count)))
                               for fmt in sorted(COUNTS) for count in COUNTS[fmt]), "",
             "| Format | M | Level each (dBFS) | Offsets | Worst | Occasion, band start | Same preamble alone "
             "| Worst alone | Full-scale components | Meets -35 dB |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    for row in table:
        lines.append("| %d | %d | %.2f | %s | %.2f | %d, %d | %.2f | %.2f | %d | %s |" % (
            row["fmt"], row["count"], row["level"], row["offsets"], row["worst"], row["occasion"],
            config.occasion_band(row["fmt"], row["band"], row["occasion"]), row["own_alone"], row["alone"],
            row["clipped"], "yes" if row["meets"] else "**no**"))
    lines += ["", "## Worst per antenna offset (dB, with neighbours and alone)", "",
              "| Format | M | Level each (dBFS) | Offsets | " + " | ".join("%s Hz" % hz for hz in HZ_COLUMNS) + " |",
              "|---|---|---|---|" + "---|" * len(HZ_COLUMNS)]
    for row in table:
        if row["offsets"] == "none":
            continue
        cells = []
        for hz in HZ_COLUMNS:
            pair = row["by_offset"].get(hz)
            cells.append("%.2f / %.2f" % tuple(pair) if pair else "")
        lines.append("| %d | %d | %.2f | %s | %s |" % (row["fmt"], row["count"], row["level"], row["offsets"],
                                                    " | ".join(cells)))
    lines += ["", "Worst overall: %.2f dB (format %d, M = %d, %.2f dBFS each, offsets %s, occasion %d)." % (
        worst["worst"], worst["fmt"], worst["count"], worst["level"], worst["offsets"], worst["occasion"])]
    if misses:
        lines += ["Rows that miss -35 dB: %d of %d. The antennas that miss, with neighbours and alone:" % (
            len(misses), len(table)), ""]
        for row in misses:
            failing = ["%s Hz %.2f / %.2f" % (hz, pair[0], pair[1]) for hz, pair in sorted(row["by_offset"].items())
                       if pair[0] > TARGET_DB]
            lines.append("- format %d, M = %d, %.2f dBFS, offsets %s: %s" % (
                row["fmt"], row["count"], row["level"], row["offsets"], ", ".join(failing)))
    else:
        lines.append("Every row meets -35 dB.")
    lines += ["", "Run time %.0f s." % seconds]
    return "\n".join(lines) + "\n"


def rounded(value):
    if isinstance(value, float):
        return round(value, 3)
    if isinstance(value, dict):
        return {key: rounded(item) for key, item in value.items()}
    if isinstance(value, (list, tuple)):
        return [rounded(item) for item in value]
    return value


def write_record(path, table, rows):
    """The summary indented and one line per window, figures to 0.001 dB."""
    head = dict(generated_by="python3 -m model.algorithm.occasions", tolerance=TOLERANCE_DB, target=TARGET_DB,
                offsets=OFFSETS, summary=rounded(table))
    text = json.dumps(head, indent=1)[:-2]
    lines = [json.dumps(rounded(row), separators=(",", ":")) for row in rows]
    with open(path, "w") as handle:
        handle.write(text + ',\n "windows": [\n  ' + ",\n  ".join(lines) + "\n ]\n}\n")


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.algorithm.occasions")
    parser.add_argument("--format", type=int, action="append", choices=sorted(COUNTS))
    parser.add_argument("--json", default=RECORD)
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--jobs", type=int, default=max(1, min(6, os.cpu_count() or 1)))
    args = parser.parse_args()
    formats = args.format or sorted(COUNTS)
    start = time.time()
    with multiprocessing.get_context("spawn").Pool(args.jobs) as pool:
        rows = pool.map(window_run, jobs(formats), chunksize=1)
    seconds = time.time() - start
    table = summarize(rows)
    write_record(args.json, table, rows)
    text = markdown(table, seconds)
    with open(args.table, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
