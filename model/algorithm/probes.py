import os

for _name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_name, "1")

import argparse
import json

import numpy as np

from . import generate
from .pipeline import LEVEL_RANGE, direct, received, run_float, zadoff_chu
from .prach import config, grid
from .timing import FFT_SIZE, FORMATS, SEQ_LEN, SPECS, SUBFRAME, TONE_GRID, TONES, symbol_table

SAMPLE_RATE = 30.72e6
TONE_HZ = 1250.0
BIN_HZ = 15000.0
BAND_BINS = 72
BAND_HZ = TONES * TONE_HZ
CARRIER_BINS = 1272             # 106 resource blocks of 12 subcarriers
TARGET_DB = -35.0
TOLERANCE_DB = 0.2
CASE = dict(root=129, shift=13, band=-36, delay=37)
RECORD = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "runs", "algorithm",
                      "probes.json")


# SIGNALS

def band_bins(fmt):
    """Bins of the preamble band: 6 resource blocks, or 24 for the 5 kHz tones of format 3."""
    return BAND_BINS * TONE_GRID[fmt][1]


def band_hz(fmt):
    return BAND_HZ * TONE_GRID[fmt][1]


def white_noise(length, band_level, seed, fmt=0):
    """Complex white noise over the whole sample rate whose share in the preamble band is band_level dBFS."""
    rng = np.random.default_rng(seed)
    total = band_level + 10 * np.log10(SAMPLE_RATE / band_hz(fmt))
    sigma = 32768.0 * 10 ** (total / 20) / np.sqrt(2)
    return sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))


def pusch(length, subframes, bins, tone_power, seed):
    """QPSK OFDM symbols on the given bins with the PUSCH prefixes, tone_power per subcarrier."""
    rng = np.random.default_rng(seed)
    out = np.zeros(length, complex)
    for start, cp in symbol_table(subframes):
        spectrum = np.zeros(FFT_SIZE, complex)
        spectrum[np.mod(bins, FFT_SIZE)] = (rng.choice((-1.0, 1.0), len(bins))
                                            + 1j * rng.choice((-1.0, 1.0), len(bins))) / np.sqrt(2)
        symbol = np.fft.ifft(spectrum) * FFT_SIZE * np.sqrt(tone_power)
        out[start - cp:start + FFT_SIZE] = np.concatenate([symbol[-cp:], symbol])
    return out


def neighbour_bins(band, side, fmt=0):
    """side bins on each side of the band (72 bins, 288 in format 3), or every other bin of the
    carrier for side 0."""
    width = band_bins(fmt)
    if side:
        return np.concatenate([band - side + np.arange(side), band + width + np.arange(side)])
    carrier = np.arange(CARRIER_BINS) - CARRIER_BINS // 2
    return carrier[(carrier < band) | (carrier >= band + width)]


def to_integer(x):
    return (np.clip(np.floor(x.real + 0.5), -32768, 32767)
            + 1j * np.clip(np.floor(x.imag + 0.5), -32768, 32767))


# PROBE SET

def probe_list(formats=tuple(sorted(FORMATS))):
    """Every probe row: kind, format, parameters. Format 3 adds an SNR of -10 dB."""
    rows = []
    low, high = LEVEL_RANGE
    for fmt in formats:
        top_noise = high - 10 * np.log10(SAMPLE_RATE / band_hz(fmt))
        ratios = (-15.0, -10.0, 0.0, 10.0, 20.0) if fmt == 3 else (-15.0, 0.0, 10.0, 20.0)
        for floor in (low, round(float(top_noise), 1)):
            for snr in ratios:
                if floor + snr <= high:
                    rows.append(dict(kind="noise", fmt=fmt, noise=floor, snr=snr, level=floor + snr))
        if SPECS[fmt]["reps"] > 1:
            for second in ("same", "opposite"):
                rows.append(dict(kind="noise", fmt=fmt, noise=round(float(top_noise), 1), snr=0.0,
                                 level=round(float(top_noise), 1), second=second))
        for offset in (0.0, 100.0, 200.0, 312.5, 625.0, -625.0, 1250.0):
            rows.append(dict(kind="offset", fmt=fmt, offset=offset, level=-30.0))
        rows.append(dict(kind="offset", fmt=fmt, offset=625.0, level=low))
        for side in (24, 0):
            for density in (0.0, 10.0):
                rows.append(dict(kind="pusch", fmt=fmt, side=side, density=density, level=-30.0))
    return rows


def samples_for(row):
    """Float capture of one probe row and its 16-bit version."""
    fmt = row["fmt"]
    tones = zadoff_chu(CASE["root"], CASE["shift"])
    x = received(fmt, tones, CASE["delay"], CASE["band"], row["level"], integer=False)
    n = np.arange(len(x))
    if row["kind"] == "noise":
        noise = white_noise(len(x), row["noise"], seed=fmt * 100 + int(row["snr"]) + 50, fmt=fmt)
        if "second" in row:
            # the second sequence gets the noise of the first, or its negative
            lo = SPECS[fmt]["cp"]
            sign = 1.0 if row["second"] == "same" else -1.0
            noise[lo + SEQ_LEN:lo + 2 * SEQ_LEN] = sign * noise[lo:lo + SEQ_LEN]
        x = x + noise
    elif row["kind"] == "offset":
        x = x * np.exp(2j * np.pi * row["offset"] * n / SAMPLE_RATE)
    elif row["kind"] == "pusch":
        # preamble power per Hz times the subcarrier width gives the PUSCH power per bin
        lo = SPECS[fmt]["cp"] + CASE["delay"]
        preamble_power = np.mean(np.abs(x[lo:lo + SEQ_LEN]) ** 2)
        per_bin = preamble_power * BIN_HZ / band_hz(fmt) * 10 ** (row["density"] / 10)
        bins = neighbour_bins(CASE["band"], row["side"], fmt)
        x = x + pusch(len(x), SPECS[fmt]["subframes"], bins, per_bin,
                      seed=fmt * 100 + row["side"] + int(row["density"]))
    return x, to_integer(x)


def signal_power(row, x):
    """Power of the direct transform that the error is compared with.

    An offset row is compared with the preamble without the offset, because in format 1 the two
    sequences cancel at half a tone and the transform of the offset samples holds no power.
    """
    if row["kind"] == "offset":
        x, _ = samples_for(dict(row, offset=0.0))
    return np.sum(np.abs(direct(row["fmt"], x, CASE["band"])) ** 2)


def measure(row, structures, with_ideal=True, structure=None):
    """Error of the grid against the direct transform of the same samples (dB), fixed and ideal."""
    fmt = row["fmt"]
    bit_exact, ideal_structure = structures[fmt]
    bit_exact = structure or bit_exact
    x, samples = samples_for(row)
    band = CASE["band"]
    core = grid.run_core(samples[None, :], bit_exact.window_list(fmt), bit_exact,
                         {"format": fmt, "band_start": band & 0x7FF})
    error = grid.grid_values(core["grids"][0]) - direct(fmt, samples, band)
    out = dict(fixed=float(10 * np.log10(np.sum(np.abs(error) ** 2) / signal_power(row, samples))),
               exponent=int(core["e"][0]),
               saturated=bool(core["grids"][0]["flags"] & grid.FLAG_SATURATED))
    if with_ideal:
        values, _ = run_float(ideal_structure, x, band)
        error = values - direct(fmt, x, band)
        out["ideal"] = float(10 * np.log10(np.sum(np.abs(error) ** 2) / signal_power(row, x)))
    return out


def structures(formats=tuple(FORMATS)):
    out = {}
    for fmt in formats:
        path = config.structure_path(fmt)
        out[fmt] = (config.Structure.load(path), generate.load(path)[1])
    return out


def limit(figure):
    """A row may get worse by the tolerance, but a row that meets the target may not cross it."""
    bound = round(figure + TOLERANCE_DB, 1)
    return min(bound, TARGET_DB) if figure <= TARGET_DB else bound


def describe(row):
    if row["kind"] == "noise":
        text = "noise %g dBFS in band, SNR %+g dB" % (row["noise"], row["snr"])
        if "second" in row:
            text += ", second sequence " + ("repeats the first" if row["second"] == "same" else "negated")
        return text
    if row["kind"] == "offset":
        return "offset %+g Hz" % row["offset"]
    where = "%d bins each side" % row["side"] if row["side"] else "rest of the carrier"
    return "PUSCH %s, %+g dB density" % (where, row["density"])


def table(rows):
    lines = ["| Probe | Format | Preamble (dBFS) | Ideal | Fixed point | Limit | Meets -35 dB |",
             "|---|---|---|---|---|---|---|"]
    for row in rows:
        lines.append("| %s | %d | %g | %.1f | %.1f | %.1f | %s |" % (
            describe(row), row["fmt"], row["level"], row["ideal"], row["fixed"], row["limit"],
            "yes" if row["fixed"] <= TARGET_DB else "**no**"))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.algorithm.probes")
    parser.add_argument("--format", type=int, action="append", choices=(0, 1, 3))
    parser.add_argument("--json", help="default %s for formats 0 and 1" % RECORD)
    parser.add_argument("--table")
    args = parser.parse_args()
    formats = tuple(args.format or sorted(FORMATS))
    if args.json is None:
        if formats != tuple(sorted(FORMATS)):
            parser.error("--json is needed for other formats than 0 and 1")
        args.json = RECORD
    tables = structures(formats)
    rows = []
    for row in probe_list(formats):
        row = dict(row, **measure(row, tables))
        row["limit"] = limit(row["fixed"])
        rows.append(row)
        print("format %d %-45s ideal %6.1f  fixed %6.1f" % (row["fmt"], describe(row), row["ideal"],
                                                             row["fixed"]), flush=True)
    with open(args.json, "w") as handle:
        json.dump(dict(generated_by="python3 -m model.algorithm.probes", tolerance=TOLERANCE_DB,
                       case=CASE, subframe_samples=SUBFRAME, rows=rows), handle, indent=1)
        handle.write("\n")
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("Generated by python3 -m model.algorithm.probes.\n\n" + table(rows) + "\n")
    print(table(rows))


if __name__ == "__main__":
    main()
