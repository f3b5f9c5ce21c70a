import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import json
from dataclasses import dataclass

import numpy as np

from .pipeline import direct, received, zadoff_chu
from .prach import combine, config, correction, fft, grid
from .timing import TONES

SWEEP_LEVELS = (0.0, -6.0, -12.0, -30.0, -40.0, -50.0, -55.0, -60.0, -65.0, -70.0)
SWEEP_CASE = dict(root=129, shift=13, band=-36, delay=37)
FULL_SCALE_18 = (1 << 17) - 1

# Worst lane words found over random format 0 preambles at -12 dBFS: one preamble alone, and four
# of root 760 that share the level between them.
HEADROOM_CASES = (
    dict(root=581, shift=724, band=580, delay=1649),
    dict(mixture=[dict(root=760, shift=shift, band=100, delay=delay)
                  for shift, delay in ((524, 2092), (625, 1017), (747, 50), (257, 479))]),
)


def halve_even(v):
    """v / 2 rounded half to even."""
    return (v + ((v >> 1) & v & 1)) >> 1


@dataclass(frozen=True)
class Arithmetic:
    first_halved: int = fft.FIRST_HALVED
    product_shift: int = combine.PRODUCT_SHIFT
    rounding: str = "half-up"

    @property
    def gain_shift(self):
        return 11 - self.first_halved

    @property
    def halve(self):
        return halve_even if self.rounding == "even" else fft.halve

    def label(self):
        return "halving from stage %d (gain 1/%d), products >>> %d, %s" % (
            self.first_halved, 1 << self.gain_shift, self.product_shift, self.rounding)


AS_BUILT = Arithmetic()


# LANE STEPS

def step_names():
    names = ["stage0", "twiddle0"]
    stage = 1
    for pair, size in enumerate(fft.BLOCKS):
        names += ["stage%d" % stage, "stage%d" % (stage + 1)]
        if size > 4:
            names.append("twiddle%d" % (pair + 1))
        stage += 2
    return names


STEPS = step_names()


def exact_step(name, x, arithmetic):
    """One lane step in float: no rounding, no saturation, the integer twiddles."""
    shape = x.shape
    if name.startswith("twiddle"):
        wr, wi = fft.multiplier_table(int(name[len("twiddle"):]))
        w = (wr + 1j * wi) / 2.0 ** fft.TWIDDLE_FRAC
        return (x.reshape(shape[0], -1, w.size) * w).reshape(shape)
    stage = int(name[len("stage"):])
    if stage == 0:
        distance, turn = fft.HALF, False
    else:
        size = fft.BLOCKS[(stage - 1) // 2]
        distance, turn = (size // 2, True) if stage % 2 else (size // 4, False)
    v = x.reshape(shape[0], -1, 2, distance)
    top = v[:, :, 0] + v[:, :, 1]
    bottom = v[:, :, 0] - v[:, :, 1]
    if stage >= arithmetic.first_halved:
        top, bottom = top / 2, bottom / 2
    if turn:
        bottom = bottom.copy()
        bottom[:, :, distance // 2:] *= -1j
    return np.stack((top, bottom), axis=2).reshape(shape)


def propagate(x, first, arithmetic):
    for name in STEPS[first:]:
        x = exact_step(name, x, arithmetic)
    return x


def natural(x):
    return x[:, fft.bitrev11(np.arange(fft.N))]


def lane(re, im, arithmetic):
    """Lane output, its exact float counterpart, and the share of every rounding step (bin order)."""
    out_re, out_im, steps = fft.fft_lane(re, im, trace=True, first_halved=arithmetic.first_halved,
                                         rounding=arithmetic.halve)
    previous = re + 1j * im.astype(np.float64)
    shares = {}
    peaks = {}
    for index, (name, r, i) in enumerate(steps):
        assert name == STEPS[index]
        injected = (r + 1j * i) - exact_step(name, previous, arithmetic)
        shares[name] = natural(propagate(injected, index + 1, arithmetic))
        peaks[name] = int(max(np.abs(r).max(), np.abs(i).max()))
        previous = r + 1j * i.astype(np.float64)
    exact = natural(propagate(re + 1j * im.astype(np.float64), 0, arithmetic))
    return natural(out_re + 1j * out_im), exact, shares, peaks


# BACK END

def accumulate(bins, windows, band, structure, arithmetic, exact, fmt=0):
    """Accumulators of one antenna from natural-order bins (windows, 2048)."""
    kept = bins[:, (band - structure.BM + np.arange(structure.NB)) % fft.N]
    k_abs = combine.accumulator_tones(band, structure, fmt)
    index = combine.tap_index(band, structure, fmt)
    half = 1 << (arithmetic.product_shift - 1)
    acc = np.zeros(structure.KA, complex if exact else np.int64)
    acc_im = np.zeros(structure.KA, np.int64)
    for w, window in enumerate(windows):
        cr, ci = combine.coefficients(k_abs, window["t_w"], config.weight_class(window["class"], fmt),
                                      structure)
        x = kept[w][index]
        if exact:
            acc = acc + ((cr + 1j * ci) * x).sum(axis=-1) / 2.0 ** arithmetic.product_shift
            continue
        xr, xi = x.real.astype(np.int64), x.imag.astype(np.int64)
        acc = acc + ((cr * xr - ci * xi + half) >> arithmetic.product_shift).sum(axis=-1)
        acc_im = acc_im + ((cr * xi + ci * xr + half) >> arithmetic.product_shift).sum(axis=-1)
    if exact:
        return acc
    return combine.wrap(acc), combine.wrap(acc_im)


def corrected(acc, structure, arithmetic, fmt=0):
    """Float correction of accumulators, in direct-transform units."""
    first = np.arange(TONES) + structure.UM - structure.W // 2
    index = first[:, None] + np.arange(structure.W)[None, :]
    rows = structure.rows(fmt)
    h = structure.h_re[rows] + 1j * structure.h_im[rows]
    scale = 2.0 ** (arithmetic.gain_shift + arithmetic.product_shift - 32)
    return (h * acc[index]).sum(axis=-1) * scale


def header_exponent(e, structure, arithmetic):
    return e + structure.SH + arithmetic.gain_shift + arithmetic.product_shift - 32


def run_fixed(samples, structure, windows, band, arithmetic=AS_BUILT, fmt=0):
    """Integer grid of one antenna for any arithmetic, with the lane steps kept for the budget."""
    s_re, s_im = grid.complex_parts(samples[None, :])
    inputs = [grid.lane_inputs(s_re, s_im, w) for w in windows]
    re = np.concatenate([x[0] for x in inputs])
    im = np.concatenate([x[1] for x in inputs])
    bins, exact_bins, shares, peaks = lane(re, im, arithmetic)
    acc_re, acc_im = accumulate(bins, windows, band, structure, arithmetic, exact=False, fmt=fmt)
    e = correction.block_exponent(acc_re, acc_im)
    m_re, m_im = correction.mantissas(acc_re, acc_im, e)
    g_re, g_im, clipped = correction.correct(m_re, m_im, structure, fmt)
    values = (g_re[0] + 1j * g_im[0]) * 2.0 ** header_exponent(int(e[0]), structure, arithmetic)
    return dict(bins=bins, exact_bins=exact_bins, shares=shares, peaks=peaks,
                acc=acc_re + 1j * acc_im, e=int(e[0]), m=m_re[0] + 1j * m_im[0],
                grid=values, clipped=bool(clipped[0]))


def budget(samples, structure, windows, band, reference, arithmetic=AS_BUILT, fmt=0):
    """Error against the reference, total and per rounding point, as power ratios."""
    run = run_fixed(samples, structure, windows, band, arithmetic, fmt)
    power = np.sum(np.abs(reference) ** 2)

    def share(values):
        return float(np.sum(np.abs(values) ** 2) / power)

    def fix(acc):
        return corrected(acc, structure, arithmetic, fmt)

    def through(bins):
        return fix(accumulate(bins, windows, band, structure, arithmetic, exact=True, fmt=fmt))

    terms = {"total": share(run["grid"] - reference),
             "structure and tables": share(through(run["exact_bins"]) - reference)}
    for name in STEPS:
        terms[name] = share(through(run["shares"][name]))
    terms["products"] = share(fix(run["acc"]) - through(run["bins"]))
    mantissa = run["m"] * 2.0 ** run["e"]
    terms["mantissa"] = share(fix(mantissa - run["acc"]))
    terms["grid"] = share(run["grid"] - fix(mantissa))
    return terms, run


def db(ratio):
    return float(10 * np.log10(max(ratio, 1e-30)))


def level_sweep(fmt, arithmetic=AS_BUILT, levels=SWEEP_LEVELS, case=SWEEP_CASE):
    structure = config.Structure.chosen(fmt)
    windows = structure.window_list(fmt)
    tones = zadoff_chu(case["root"], case["shift"])
    rows = []
    for level in levels:
        samples = received(fmt, tones, case["delay"], case["band"], level)
        reference = direct(fmt, samples, case["band"])
        terms, run = budget(samples, structure, windows, case["band"], reference, arithmetic, fmt)
        rows.append(dict(level=level, exponent=run["e"], clipped=run["clipped"],
                         lane_peak=max(run["peaks"].values()),
                         terms={name: db(value) for name, value in terms.items()}))
    return rows


def white_capture(fmt, level, seed=1):
    """Complex white noise at level dBFS rms over a whole capture, clipped to 16 bits."""
    rng = np.random.default_rng(seed)
    length = config.capture_frames(fmt)
    x = (rng.standard_normal(length) + 1j * rng.standard_normal(length)) * 32768 * 10 ** (level / 20) / np.sqrt(2)
    return (np.clip(np.round(x.real), -32768, 32767) + 1j * np.clip(np.round(x.imag), -32768, 32767))


def capture(fmt, case, level):
    """16-bit capture of one case at level dBFS: white noise for None, else one preamble or a
    mixture whose preambles have equal power."""
    if case is None:
        return white_capture(fmt, level)
    parts = case.get("mixture", [case])
    share = level - 10 * np.log10(len(parts))
    x = sum(received(fmt, zadoff_chu(p["root"], p["shift"]), p["delay"], p["band"], share,
                     integer=False) for p in parts)
    return np.clip(np.round(x.real), -32768, 32767) + 1j * np.clip(np.round(x.imag), -32768, 32767)


def headroom(fmt, cases, level, arithmetic=AS_BUILT):
    """Largest lane word over the cases, and its margin to 18-bit full scale."""
    structure = config.Structure.chosen(fmt)
    windows = structure.window_list(fmt)
    peaks = dict.fromkeys(STEPS, 0)
    for case in cases:
        samples = capture(fmt, case, level)
        s_re, s_im = grid.complex_parts(samples[None, :])
        inputs = [grid.lane_inputs(s_re, s_im, w) for w in windows]
        re = np.concatenate([x[0] for x in inputs])
        im = np.concatenate([x[1] for x in inputs])
        _, _, steps = fft.fft_lane(re, im, trace=True, first_halved=arithmetic.first_halved,
                                   rounding=arithmetic.halve)
        for name, r, i in steps:
            peaks[name] = max(peaks[name], int(max(np.abs(r).max(), np.abs(i).max())))
    worst = max(peaks, key=peaks.get)
    return dict(level=level, step=worst, peak=peaks[worst],
                margin=float(20 * np.log10(FULL_SCALE_18 / peaks[worst])))


def describe(case):
    parts = case.get("mixture", [case])
    text = " + ".join("root %(root)d shift %(shift)d delay %(delay)d" % p for p in parts)
    return "%s, band start %d" % (text, parts[0]["band"])


# REPORT

SHOWN = ("total", "structure and tables", "stage10", "stage9", "stage8", "stage7", "twiddle4",
         "stage6", "products", "grid")


def table(rows):
    levels = [row["level"] for row in rows]
    lines = ["| Term | " + " | ".join("%g dBFS" % level for level in levels) + " |",
             "|---|" + "---|" * len(levels)]
    lines.append("| block exponent | " + " | ".join(str(row["exponent"]) for row in rows) + " |")
    for name in SHOWN:
        cells = []
        for row in rows:
            value = row["terms"][name]
            cells.append("sat." if name == "total" and row["lane_peak"] >= FULL_SCALE_18 and value > -35
                         else ("%.1f" % value if value > -200 else "none"))
        lines.append("| %s | " % name + " | ".join(cells) + " |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.algorithm.budget")
    parser.add_argument("--format", type=int, default=0, choices=(0, 1, 3))
    parser.add_argument("--first-halved", type=int, default=AS_BUILT.first_halved)
    parser.add_argument("--product-shift", type=int, default=AS_BUILT.product_shift)
    parser.add_argument("--rounding", choices=("half-up", "even"), default=AS_BUILT.rounding)
    parser.add_argument("--headroom", action="store_true",
                        help="lane peaks on the test preambles and the headroom cases at -12 dBFS")
    parser.add_argument("--json")
    args = parser.parse_args()
    arithmetic = Arithmetic(args.first_halved, args.product_shift, args.rounding)

    rows = level_sweep(args.format, arithmetic)
    result = dict(generated_by="python3 -m model.algorithm.budget", format=args.format,
                  arithmetic=arithmetic.label(), case=SWEEP_CASE, levels=rows)
    print("format %d, %s" % (args.format, arithmetic.label()))
    print(table(rows))
    if args.headroom:
        from .study import cases
        result["headroom"] = headroom(args.format, cases(args.format), -12.0, arithmetic)
        result["headroom_noise"] = headroom(args.format, [None], -12.0, arithmetic)
        result["headroom_cases"] = [dict(case=case, **headroom(args.format, [case], -12.0, arithmetic))
                                    for case in HEADROOM_CASES]
        print("largest lane word at -12 dBFS: %(peak)d in %(step)s, %(margin).1f dB below full scale"
              % result["headroom"])
        print("largest lane word, white noise at -12 dBFS: %(peak)d in %(step)s, %(margin).1f dB below full scale"
              % result["headroom_noise"])
        for row in result["headroom_cases"]:
            print("largest lane word, %s at -12 dBFS: %d in %s, %.1f dB below full scale"
                  % (describe(row["case"]), row["peak"], row["step"], row["margin"]))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
            handle.write("\n")


if __name__ == "__main__":
    main()
