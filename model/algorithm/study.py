import os

# two cores at most for the BLAS pool
for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "2")

import argparse
import json
import multiprocessing
import time

import numpy as np

from . import candidates, report
from .budget import SWEEP_LEVELS
from .pipeline import LEVEL_RANGE, FixedTables, direct, received, run_fixed, run_float, zadoff_chu
from .resources import figures
from .structure import (TONES, TONE_OFFSET, Structure, assign_shapes, combine_matrix,
                        correction_matrix, fit_correction, fitted_weights, overlap_windows,
                        rect_windows, sampled_weights)
from .timing import FORMATS, RATIO, SEQ_LEN, sequence_span

TARGET_DB = -35.0
LEVELS = (LEVEL_RANGE[1], LEVEL_RANGE[0])
PREAMBLES = ((129, 0), (22, 13), (837, 419), (500, 200), (1, 55), (300, 600))
BANDS = (100, -36, 1000, -600)


def delays(fmt):
    cp = FORMATS[fmt]["cp"]
    return (0, 1, 37, 1111, cp // 2, cp)


def cases(fmt, quick=False):
    table = []
    for index, delay in enumerate(delays(fmt)):
        bands = BANDS[index % 2::2] if quick else BANDS
        for position, band in enumerate(bands):
            root, shift = PREAMBLES[(index + position) % len(PREAMBLES)]
            table.append(dict(root=root, shift=shift, band=band, delay=delay))
    return table


def db(error, signal):
    return float(10 * np.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(signal) ** 2)))


def residue_split(error, signal):
    residue = np.mod(TONE_OFFSET + np.arange(TONES), RATIO)
    energy = np.zeros((2, RATIO))
    for r in range(RATIO):
        energy[0, r] = np.sum(np.abs(error[residue == r]) ** 2)
        energy[1, r] = np.sum(np.abs(signal[residue == r]) ** 2)
    return energy


def evaluate(structure, case_list):
    tables = FixedTables(structure)
    rows = []
    residues = {"ideal": np.zeros((2, RATIO)), "fixed": np.zeros((2, RATIO))}
    for case in case_list:
        tones = zadoff_chu(case["root"], case["shift"])
        row = dict(case)
        samples = received(structure.fmt, tones, case["delay"], case["band"], integer=False)
        reference = direct(structure.fmt, samples, case["band"])
        grid, _ = run_float(structure, samples, case["band"])
        row["ideal"] = db(grid - reference, reference)
        residues["ideal"] += residue_split(grid - reference, reference)
        for level in LEVELS:
            samples = received(structure.fmt, tones, case["delay"], case["band"], level)
            reference = direct(structure.fmt, samples, case["band"])
            grid, info = run_fixed(structure, tables, samples, case["band"])
            row["fixed%d" % level] = db(grid - reference, reference)
            row["saturated%d" % level] = info["saturated"]
            if level == LEVELS[-1]:
                residues["fixed"] += residue_split(grid - reference, reference)
        rows.append(row)
    split = {key: (10 * np.log10(value[0] / value[1])).tolist() for key, value in residues.items()}
    return rows, split


def worst(rows, key):
    return max(row[key] for row in rows if key in row)


def white_error(structure, delay=0):
    matrix = combine_matrix(structure, delay)
    error = correction_matrix(structure) @ matrix - np.eye(TONES)
    return float(10 * np.log10(np.sum(np.abs(error) ** 2) / TONES))


# CANDIDATE SET

def candidate_list(quick=False):
    if quick:
        return [("A W=64", candidates.baseline, dict(width=64)),
                ("B W=96", candidates.rectangular, dict(width=96)),
                ("C W=64", candidates.chosen, dict())]
    return [("A W=64", candidates.baseline, dict(width=64)),
            ("A W=256", candidates.baseline, dict(width=256)),
            ("B W=96", candidates.rectangular, dict(width=96)),
            ("B W=256", candidates.rectangular, dict(width=256)),
            ("B full H", candidates.rectangular, dict(width=0, full=True)),
            ("C W=64", candidates.chosen, dict()),
            ("C W=96", candidates.overlapped, dict(width=96))]


def sweep(fmt):
    """Crossfade law, taps, weight fit and correction width of C, white input, ideal arithmetic."""
    rows = []
    variants = [(law, taps, "sampled") for law in ("rc", "rc2", "smoothstep") for taps in (4, 5)]
    variants += [("rc", 4, "window LS"), ("rc", 4, "no end window")]
    for law, taps, weights in variants:
        windows = overlap_windows(fmt, short_fall=0 if weights == "no end window" else 256)
        shapes = assign_shapes(windows, law)
        low, high = candidates.BAND_GUARD
        structure = Structure("C", fmt, windows, shapes, law, taps, low, guard_high=high)
        structure.weights = fitted_weights(structure) if weights == "window LS" else sampled_weights(structure)
        matrix = combine_matrix(structure)
        raw = matrix[structure.guard:structure.guard + TONES] - np.eye(TONES)
        row = dict(law=law, taps=taps, weights=weights, accumulators=structure.accumulators,
                   cycles=structure.combine_cycles(),
                   combine=float(10 * np.log10(np.sum(np.abs(raw) ** 2) / TONES)))
        for width in (32, 64, 96, 128):
            structure.width = width
            fit_correction(structure, [matrix])
            error = correction_matrix(structure) @ matrix - np.eye(TONES)
            row["W=%d" % width] = float(10 * np.log10(np.sum(np.abs(error) ** 2) / TONES))
        rows.append(row)
    return rows


def shared_correction():
    """One H fitted to both formats, white input, ideal arithmetic."""
    structures = {fmt: candidates.chosen(fmt) for fmt in FORMATS}
    matrices = {fmt: combine_matrix(structure) for fmt, structure in structures.items()}
    shared = structures[0]
    fit_correction(shared, list(matrices.values()))
    result = {}
    for fmt, matrix in matrices.items():
        error = correction_matrix(shared) @ matrix - np.eye(TONES)
        result[str(fmt)] = float(10 * np.log10(np.sum(np.abs(error) ** 2) / TONES))
    return result


def observability(fmt):
    """Share of each signal direction's energy that falls inside the symbol windows."""
    lo, hi = sequence_span(fmt)
    seen = np.zeros(hi - lo, bool)
    for window in rect_windows(fmt):
        seen[window.lo - lo: window.hi - lo] = True
    hidden = np.nonzero(~seen)[0]
    k = TONE_OFFSET + np.arange(TONES)
    basis = np.exp(2j * np.pi * np.outer(hidden, k) / SEQ_LEN)
    share = 1 - np.linalg.eigvalsh(basis.conj().T @ basis / (hi - lo))
    return dict(hidden_samples=int(len(hidden)), worst=float(share.min()),
                below_tenth=int(np.sum(share < 0.1)), below_half=int(np.sum(share < 0.5)))


def level_sweep(fmt):
    """Chosen structure on one preamble across input levels, interface arithmetic."""
    structure = candidates.chosen(fmt)
    tables = FixedTables(structure)
    tones = zadoff_chu(129, 13)
    rows = []
    for level in SWEEP_LEVELS:
        samples = received(fmt, tones, 37, -36, level)
        reference = direct(fmt, samples, -36)
        grid, info = run_fixed(structure, tables, samples, -36)
        ideal, _ = run_float(structure, samples, -36)
        rows.append(dict(level=level, fixed=db(grid - reference, reference),
                         ideal=db(ideal - reference, reference), exponent=info["exponent"],
                         saturated=info["saturated"]))
    return rows


def run(formats, quick=False, with_sweep=False, log=print):
    results = {}
    for fmt in formats:
        for name, build, options in candidate_list(quick):
            start = time.time()
            structure = build(fmt, **options)
            case_list = cases(fmt, quick)
            rows, split = evaluate(structure, case_list)
            resources = figures(structure)
            if structure.full_correction is not None:
                resources.update(width=None, coefficients_bank=TONES * structure.accumulators,
                                 ebr_lane=None, ici_cycles=TONES * structure.accumulators * 2 // 4)
            entry = dict(name=name, fmt=fmt, cases=rows, residue=split,
                         white=white_error(structure), resources=resources)
            if "singular" in structure.notes:
                singular = structure.notes["singular"]
                entry["condition"] = float(singular[0] / singular[-1])
            worst_all = max(worst(rows, key) for key in ["ideal"] + ["fixed%d" % level for level in LEVELS])
            entry["worst"] = worst_all
            entry["meets"] = worst_all <= TARGET_DB
            results["%s|%d" % (name, fmt)] = entry
            log("format %d %-9s ideal %6.1f  fixed %6.1f / %6.1f  worst %6.1f  %s  %.0f s" % (
                (fmt, name, worst(rows, "ideal")) + tuple(worst(rows, "fixed%d" % level) for level in LEVELS)
                + (worst_all, "meets" if entry["meets"] else "MISS", time.time() - start)))
        if with_sweep:
            results["sweep|%d" % fmt] = sweep(fmt)
            results["levels|%d" % fmt] = level_sweep(fmt)
            results["observability|%d" % fmt] = observability(fmt)
    return results


def run_format(arguments):
    fmt, quick, with_sweep = arguments
    return run([fmt], quick, with_sweep)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.algorithm.study")
    parser.add_argument("--format", type=int, action="append")
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--sweep", action="store_true")
    parser.add_argument("--json", required=True)
    parser.add_argument("--table")
    args = parser.parse_args()
    formats = args.format or [0, 1]

    # one process per format, one BLAS thread each
    os.environ["OMP_NUM_THREADS"] = os.environ["OPENBLAS_NUM_THREADS"] = "1"
    with multiprocessing.get_context("spawn").Pool(min(2, len(formats))) as pool:
        parts = pool.map(run_format, [(fmt, args.quick, args.sweep) for fmt in formats])
    results = {"generated_by": "python3 -m model.algorithm.study"}
    for part in parts:
        results.update(part)
    if args.sweep and set(formats) == set(FORMATS):
        results["shared correction"] = shared_correction()

    os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(results, handle, indent=1, default=lambda value: value.tolist()
                  if hasattr(value, "tolist") else str(value))
        handle.write("\n")
    if args.table:
        report.write(results, args.table)


if __name__ == "__main__":
    main()
