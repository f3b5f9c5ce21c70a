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
from .structure import (TONES, Structure, assign_shapes, combine_matrix, correction_matrix,
                        fit_correction, fitted_weights, off_grid_tones, overlap_windows,
                        rect_windows, sampled_weights)
from .timing import FORMATS, RATIO, SEQ_LEN, SPECS, TONE_OFFSET, sequence_span

TARGET_DB = -35.0
LEVELS = (LEVEL_RANGE[1], LEVEL_RANGE[0])
PREAMBLES = ((129, 0), (22, 13), (837, 419), (500, 200), (1, 55), (300, 600))
BANDS = (100, -36, 1000, -600)

# format 3: both ends of its band start range, white-input figures at these SNRs (over the
# 839 x 5 kHz band) and offsets, and the weights of the moved tones tried
F3_BANDS = (-1016, 100, 728, -36)
F3_SNR = (0.0, -10.0)
F3_OFFSETS = (625.0, 1250.0, 1875.0, 2500.0)
F3_MOVE_WEIGHTS = (0.0, 0.2, 0.5, 1.0, 2.0)
F3_SHIFTS = (17, 18, 19)
F3_SHIFT_LEVELS = (0.0, -6.0, -12.0, -55.0, -60.0)
FINE_HZ = 1250.0


def delays(fmt):
    cp = SPECS[fmt]["cp"]
    return (0, 1, 37, 1111, cp // 2, cp)


def cases(fmt, quick=False):
    table = []
    every = F3_BANDS if fmt == 3 else BANDS
    for index, delay in enumerate(delays(fmt)):
        bands = every[index % 2::2] if quick else every
        for position, band in enumerate(bands):
            root, shift = PREAMBLES[(index + position) % len(PREAMBLES)]
            table.append(dict(root=root, shift=shift, band=band, delay=delay))
    return table


def db(error, signal):
    return float(10 * np.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(signal) ** 2)))


def residue_split(error, signal, tones=TONE_OFFSET + np.arange(TONES)):
    residue = np.mod(tones, RATIO)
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
        residues["ideal"] += residue_split(grid - reference, reference, structure.tones())
        for level in LEVELS:
            samples = received(structure.fmt, tones, case["delay"], case["band"], level)
            reference = direct(structure.fmt, samples, case["band"])
            grid, info = run_fixed(structure, tables, samples, case["band"])
            row["fixed%d" % level] = db(grid - reference, reference)
            row["saturated%d" % level] = info["saturated"]
            if level == LEVELS[-1]:
                residues["fixed"] += residue_split(grid - reference, reference, structure.tones())
        rows.append(row)

    # format 3 has tones of residues 0, 4 and 8 only
    split = {}
    for key, value in residues.items():
        with np.errstate(divide="ignore", invalid="ignore"):
            ratio = (10 * np.log10(value[0] / value[1])).tolist()
        split[key] = [r if value[1, n] > 0 else None for n, r in enumerate(ratio)]
    return rows, split


def worst(rows, key):
    return max(row[key] for row in rows if key in row)


def white_error(structure, delay=0):
    matrix = combine_matrix(structure, delay)
    error = correction_matrix(structure) @ matrix - np.eye(TONES)
    return float(10 * np.log10(np.sum(np.abs(error) ** 2) / TONES))


def per_tone_db(error):
    return float(10 * np.log10(np.sum(np.abs(error) ** 2) / TONES))


def noise_error(leak, on_grid, snr):
    """Grid error against the direct transform of a preamble in white noise, from the white-input
    figures. The noise has density n on every fine tone and the preamble 4 n SNR per tone, so the
    reference holds p + n per tone and the off-grid noise adds leak n."""
    share = 10 ** (snr / 10)
    return float(10 * np.log10(10 ** (leak / 10) / (4 * share + 1) + 10 ** (on_grid / 10)))


def grid_figures(structure):
    """Format 3, white input, ideal arithmetic: the error on the 839 tones, the leak of unit noise
    on every off-grid fine tone of the band (per grid tone), the noise figures that follow from
    them, and the error with every tone moved by an offset that the windows turn back."""
    correction = correction_matrix(structure)
    unit = np.eye(TONES)
    on_grid = per_tone_db(correction @ combine_matrix(structure) - unit)
    leak = per_tone_db(correction @ combine_matrix(structure, kin=off_grid_tones(structure)))
    offsets = {"%g" % hz: per_tone_db(correction @ combine_matrix(structure, move=hz / FINE_HZ) - unit)
               for hz in F3_OFFSETS}
    return dict(on_grid=on_grid, leak=leak,
                noise={"%g" % snr: noise_error(leak, on_grid, snr) for snr in F3_SNR}, offsets=offsets)


# CANDIDATE SET

def format3(fmt, **options):
    return candidates.format3(**options)


F3_CANDIDATES = [("F W=64, format 0 weights", format3, dict(own=False)),
                 ("F W=64, off-grid zeros only", format3, dict(moves=())),
                 ("F W=64", format3, dict())]


def candidate_list(quick=False, fmt=0):
    if fmt == 3:
        return F3_CANDIDATES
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


def move_row(weight):
    """Format 3 weights fitted with the moved tones at one weight, white input, ideal."""
    return dict(move_weight=weight, **grid_figures(candidates.format3(move_weight=weight)))


def shift_sweep():
    """Format 3 correction shift on the committed tables, bit-exact model, worst of the quick test
    preambles per input level, and whether any grid saturated."""
    from .prach import config, grid
    rows = []
    for shift in F3_SHIFTS:
        structure = config.Structure.chosen(3)
        structure.SH = shift
        row = dict(shift=shift, levels={})
        for level in F3_SHIFT_LEVELS:
            worst_db, clipped = -999.0, False
            for case in cases(3, quick=True):
                samples = received(3, zadoff_chu(case["root"], case["shift"]), case["delay"], case["band"], level)
                core = grid.run_core(samples[None, :], structure.window_list(3), structure,
                                     {"format": 3, "band_start": case["band"] & 0x7FF})
                record = core["grids"][0]
                reference = direct(3, samples, case["band"])
                worst_db = max(worst_db, db(grid.grid_values(record) - reference, reference))
                clipped |= bool(record["flags"] & grid.FLAG_SATURATED)
            row["levels"]["%g" % level] = dict(worst=worst_db, saturated=clipped)
        rows.append(row)
    return rows


def candidate_entry(fmt, index, quick=False, log=print):
    name, build, options = candidate_list(quick, fmt)[index]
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
    if fmt == 3:
        entry["grid"] = grid_figures(structure)
    worst_all = max(worst(rows, key) for key in ["ideal"] + ["fixed%d" % level for level in LEVELS])
    entry["worst"] = worst_all
    entry["meets"] = worst_all <= TARGET_DB
    log("format %d %-9s ideal %6.1f  fixed %6.1f / %6.1f  worst %6.1f  %s  %.0f s" % (
        (fmt, name, worst(rows, "ideal")) + tuple(worst(rows, "fixed%d" % level) for level in LEVELS)
        + (worst_all, "meets" if entry["meets"] else "MISS", time.time() - start)), flush=True)
    return entry


def job_list(formats, quick=False, with_sweep=False):
    """(key, format, kind, value) of every part of a run, in the order of the results."""
    jobs = []
    for fmt in formats:
        for index, (name, _, _) in enumerate(candidate_list(quick, fmt)):
            jobs.append(("%s|%d" % (name, fmt), fmt, "candidate", index))
        if not with_sweep:
            continue
        if fmt == 3:
            jobs += [("moves|3", fmt, "moves", weight) for weight in F3_MOVE_WEIGHTS]
            jobs.append(("levels|3", fmt, "levels", None))
            jobs.append(("shifts|3", fmt, "shifts", None))
        else:
            jobs += [("%s|%d" % (kind, fmt), fmt, kind, None) for kind in ("sweep", "levels", "observability")]
    return jobs


def run_job(arguments):
    (_, fmt, kind, value), quick = arguments
    if kind == "candidate":
        return candidate_entry(fmt, value, quick)
    if kind == "moves":
        return move_row(value)
    if kind == "shifts":
        return shift_sweep()
    return {"sweep": sweep, "levels": level_sweep, "observability": observability}[kind](fmt)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.algorithm.study")
    parser.add_argument("--format", type=int, action="append", choices=(0, 1, 3))
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--sweep", action="store_true")
    parser.add_argument("--json", required=True)
    parser.add_argument("--table")
    parser.add_argument("--jobs", type=int, default=4, help="processes, one BLAS thread each")
    args = parser.parse_args()
    formats = args.format or [0, 1]

    os.environ["OMP_NUM_THREADS"] = os.environ["OPENBLAS_NUM_THREADS"] = "1"
    jobs = job_list(formats, args.quick, args.sweep)
    with multiprocessing.get_context("spawn").Pool(min(args.jobs, len(jobs))) as pool:
        parts = pool.map(run_job, [(job, args.quick) for job in jobs], chunksize=1)
    results = {"generated_by": "python3 -m model.algorithm.study"}
    for (key, _, kind, _), part in zip(jobs, parts):
        if kind == "moves":
            results.setdefault(key, []).append(part)
        else:
            results[key] = part
    if args.sweep and set(formats) >= set(FORMATS):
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
