import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import json
import multiprocessing

import numpy as np

from . import generate
from . import pipeline
from .pipeline import direct, received, zadoff_chu
from .prach import combine, config, grid
from .probes import TARGET_DB, TONE_HZ, to_integer
from .structure import L, N, tap_offsets, weight_spectrum, window_weight
from .study import cases
from .timing import FORMATS, RATIO, sequence_span

LEVELS = (-12.0, -55.0)
SETTINGS = (0.0, 100.0, 312.5, 625.0, -625.0)
WRONG = (10.0, 50.0, 100.0)
TOLERANCE_DB = 0.2
RECORD = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "runs", "algorithm",
                      "offset.json")

# Antenna offsets of one run: both signs on both antennas of each lane, in Hz.
ANTENNA_SETS = ((625.0, -625.0, 312.5, -312.5), (-625.0, 625.0, 100.0, -100.0), (0.0, 0.0, 0.0, 0.0))

# Format 3 runs the ends of the register (-4,096 and 4,095, -1,250 and +1,249.7 Hz) on the bit-exact
# core. Its float rows go on past the register, to offsets that are not served.
REGISTER_ENDS = (-1250.0, 1249.7)
F3_SETTINGS = (0.0, 625.0, -625.0, 1249.7, -1250.0, 1875.0, 2500.0)
F3_ANTENNA_SETS = ((-1250.0, 1249.7, 625.0, -625.0), (1249.7, -1250.0, -625.0, 625.0), (0.0, 0.0, 0.0, 0.0))


def register(hz):
    """Offset register value for a frequency in Hz, 1,250 / 4,096 Hz per LSB."""
    return int(round(hz / TONE_HZ * (1 << combine.OFFSET_FRAC)))


def tones(hz):
    return register(hz) / float(1 << combine.OFFSET_FRAC)


def served(hz):
    limit = 1 << (combine.OFFSET_BITS - 1)
    return -limit <= register(hz) < limit


def settings(fmt):
    return F3_SETTINGS if fmt == 3 else SETTINGS


def antenna_sets(fmt):
    return F3_ANTENNA_SETS if fmt == 3 else ANTENNA_SETS


# SIGNALS

def with_offset(x, fmt, delta):
    """Samples turned by delta tones, with the phase counted from the sequence start."""
    n = np.arange(len(x)) - sequence_span(fmt)[0]
    return x * np.exp(2j * np.pi * delta * n / N)


def direct_removed(fmt, samples, band, delta):
    """Direct transform of the same samples with delta tones removed from the sequence start."""
    return direct(fmt, with_offset(samples, fmt, -delta), band)


def db(error, reference):
    return float(10 * np.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(reference) ** 2)))


# FLOAT STRUCTURE, ONE PART OF THE OFFSET AT A TIME

def kernel(structure, delta, centre):
    """Weights with the spectrum shift inside the window: Q_w(v + delta/12) seen from centre."""
    offsets = tap_offsets(structure.taps)
    m = np.arange(L)
    out = np.zeros((len(structure.shapes), RATIO, structure.taps), complex)
    for index, (rise, fall, _, _) in enumerate(structure.shapes):
        q = window_weight(rise, fall, structure.taper) * np.exp(-2j * np.pi * delta * (m - centre) / N)
        out[index] = weight_spectrum(q, offsets.ravel()).reshape(offsets.shape)
    return out


def run_float(structure, samples, band, delta, centre, shift):
    """Grid in float with the window phase of delta taken at start + centre, and optionally the
    spectrum shift inside each window as well."""
    weights = kernel(structure, delta, centre) if shift else None
    grid, _ = pipeline.run_float(structure, samples, band, delta, centre, weights)
    return grid


def split_row(args):
    """Float error of each part on the sweep preamble, against the offset-free transform."""
    fmt, hz = args
    _, structure = generate.load(config.structure_path(fmt))
    case = cases(fmt)[0]
    x = received(fmt, zadoff_chu(case["root"], case["shift"]), case["delay"], case["band"],
                 integer=False)
    delta = tones(hz)
    samples = with_offset(x, fmt, delta)
    reference = direct(fmt, x, case["band"])
    band = case["band"]
    row = dict(fmt=fmt, hz=hz,
               none=db(run_float(structure, samples, band, 0.0, 0, False) - reference, reference),
               start=db(run_float(structure, samples, band, delta, 0, False) - reference, reference),
               centre=db(run_float(structure, samples, band, delta, L // 2, False) - reference,
                         reference))

    # The shifted kernel is that of the sampled weights, which format 3 does not use.
    if fmt == 3:
        row["exact"] = None
    else:
        row["exact"] = db(run_float(structure, samples, band, delta, L // 2, True) - reference, reference)
    if not served(hz):
        row["served"] = False
    return row


# BIT-EXACT CORE

def fixed_run(args):
    """Grid error of each antenna of one preamble and level, the register set to `applied` Hz
    for samples that carry `actual` Hz."""
    fmt, index, level, actual, applied = args
    structure = config.Structure.load(config.structure_path(fmt))
    case = cases(fmt)[index]
    x = received(fmt, zadoff_chu(case["root"], case["shift"]), case["delay"], case["band"], level,
                 integer=False)
    samples = np.array([to_integer(with_offset(x, fmt, tones(hz))) for hz in actual])
    core = grid.run_core(samples, structure.window_list(fmt), structure,
                         {"format": fmt, "band_start": case["band"] & 0x7FF,
                          "offsets": [register(hz) & 0x1FFF for hz in applied]})
    errors = []
    for antenna, hz in enumerate(actual):
        reference = direct_removed(fmt, samples[antenna], case["band"], tones(hz))
        errors.append(db(grid.grid_values(core["grids"][antenna]) - reference, reference))
    return dict(fmt=fmt, case=index, level=level, actual=list(actual), applied=list(applied),
                errors=errors)


def fixed_jobs(formats=tuple(FORMATS)):
    jobs = []
    for fmt in formats:
        for index in range(len(cases(fmt))):
            for level in LEVELS:
                for offsets in antenna_sets(fmt):
                    jobs.append((fmt, index, level, offsets, offsets))
                for wrong in WRONG:
                    # true offsets of the first format 0 set, inside the register for every
                    # format, registers off by +wrong and -wrong
                    actual = ANTENNA_SETS[0]
                    applied = tuple(hz + (wrong if a % 2 else -wrong) for a, hz in enumerate(actual))
                    jobs.append((fmt, index, level, actual, applied))
    return jobs


def summarize(results):
    """Worst error over the test preambles per format, level and (true, set) offset pair."""
    worst = {}
    for row in results:
        for antenna, error in enumerate(row["errors"]):
            key = (row["fmt"], row["level"], row["actual"][antenna],
                   round(row["applied"][antenna] - row["actual"][antenna], 3))
            worst[key] = max(worst.get(key, -999.0), error)
    table = []
    for (fmt, level, actual, miss), error in sorted(worst.items()):
        table.append(dict(fmt=fmt, level=level, offset=actual, setting_error=miss, worst=error,
                          meets=error <= TARGET_DB if miss == 0 else None))
    return table


def limit(figure):
    bound = round(figure + TOLERANCE_DB, 1)
    return min(bound, TARGET_DB) if figure <= TARGET_DB else bound


def markdown(split, table):
    lines = ["Generated by python3 -m model.algorithm.offset.", "",
             "## Parts of the error, float, sweep preamble (dB)", "",
             "| Format | Offset (Hz) | No pre-rotation | Window phase from its start | Window phase "
             "from its centre (built) | Centre phase and shift inside the window |",
             "|---|---|---|---|---|---|"]
    for row in split:
        exact = "n/a" if row["exact"] is None else "%.1f" % row["exact"]
        lines.append("| %d | %+.1f | %.1f | %.1f | %.1f | %s |" % (
            row["fmt"], row["hz"], row["none"], row["start"], row["centre"], exact))
    if any(not row.get("served", True) for row in split):
        lines += ["", "Offsets past %+.1f Hz do not fit the register and are not served. Format 3 uses "
                  "its own weights, so its shifted-kernel column is n/a." % REGISTER_ENDS[1]]
    lines += ["", "## Bit-exact core, worst of the test preambles (dB)", "",
              "| Format | Level (dBFS) | Offset (Hz) | Register error (Hz) | Worst | Meets -35 dB |",
              "|---|---|---|---|---|---|"]
    for row in table:
        meets = "" if row["meets"] is None else ("yes" if row["meets"] else "no")
        lines.append("| %d | %.0f | %+.1f | %+.1f | %.2f | %s |" % (
            row["fmt"], row["level"], row["offset"], row["setting_error"], row["worst"], meets))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.algorithm.offset")
    parser.add_argument("--format", type=int, action="append", choices=(0, 1, 3))
    parser.add_argument("--json", help="default %s for formats 0 and 1" % RECORD)
    parser.add_argument("--table")
    parser.add_argument("--jobs", type=int, default=max(1, min(14, os.cpu_count() or 1)))
    args = parser.parse_args()
    formats = args.format or sorted(FORMATS)
    if args.json is None:
        if formats != sorted(FORMATS):
            parser.error("--json is needed for other formats than 0 and 1")
        args.json = RECORD
    with multiprocessing.get_context("spawn").Pool(args.jobs) as pool:
        split = pool.map(split_row, [(fmt, hz) for fmt in formats for hz in settings(fmt)])
        results = pool.map(fixed_run, fixed_jobs(formats))
    table = summarize(results)
    for row in table:
        row["limit"] = limit(row["worst"])
    with open(args.json, "w") as handle:
        json.dump(dict(generated_by="python3 -m model.algorithm.offset", tolerance=TOLERANCE_DB,
                       antenna_sets=ANTENNA_SETS if formats == sorted(FORMATS)
                       else {str(fmt): antenna_sets(fmt) for fmt in formats},
                       wrong=WRONG, split=split, rows=table), handle, indent=1)
        handle.write("\n")
    text = markdown(split, table)
    if args.table:
        with open(args.table, "w") as handle:
            handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
