import hashlib
import json
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model import config, grid, regs  # noqa: E402

TABLES = os.path.join(ROOT, "rtl", "core", "tables")
SEQ_LEN = 24576
TONES = 839
TARGET_DB = -35.0
BAND_RANGE = (-1016, 728)

# prefix, sequence repeats and captured frames of each served format
CAPTURE = {0: (3168, 1, 30720), 1: (21024, 2, 92160), 3: (3168, 1, 30720)}


# PREAMBLES AND THE DIRECT TRANSFORM
# Written from the interface's tone numbers, apart from the model's own generator.

def fine_tones(fmt, band_start):
    if fmt == 3:
        return 12 * band_start + 48 + 4 * np.arange(TONES)
    return 12 * band_start + 7 + np.arange(TONES)


def quantize(x):
    re = np.clip(np.floor(np.real(x) + 0.5), -32768, 32767).astype(np.int64)
    im = np.clip(np.floor(np.imag(x) + 0.5), -32768, 32767).astype(np.int64)
    return re + 1j * im


def received(fmt, root, shift, delay, level, band_start):
    """One antenna's capture: the preamble delayed by delay samples, prefix included, at level dBFS."""
    prefix, repeats, frames = CAPTURE[fmt]
    n = np.arange(TONES)
    sequence = np.roll(np.exp(-1j * np.pi * root * n * (n + 1) / TONES), -shift)
    spectrum = np.zeros(SEQ_LEN, dtype=complex)
    spectrum[fine_tones(fmt, band_start) % SEQ_LEN] = np.fft.fft(sequence)
    period = np.fft.ifft(spectrum) * SEQ_LEN
    period /= np.sqrt(np.mean(np.abs(period) ** 2))
    t = np.arange(frames)
    inside = (t >= delay) & (t < prefix + SEQ_LEN * repeats + delay)
    x = np.where(inside, period[(t - prefix - delay) % SEQ_LEN], 0)
    return quantize(x * 32768.0 * 10.0 ** (level / 20.0))


def shifted(samples, fmt, offsets):
    """Samples of each antenna turned by its offset register value (v / 4096 fine tones), the phase
    counted from the sequence start."""
    t = np.arange(samples.shape[1]) - CAPTURE[fmt][0]
    tones = np.array(offsets, dtype=float)[:, None] / 4096.0
    return quantize(samples * np.exp(2j * np.pi * tones * t / SEQ_LEN))


def direct(samples, fmt, band_start, tones=None):
    prefix, repeats, _ = CAPTURE[fmt]
    total = np.zeros(SEQ_LEN, dtype=complex)
    for repeat in range(repeats):
        total += samples[prefix + repeat * SEQ_LEN:prefix + (repeat + 1) * SEQ_LEN]
    k = fine_tones(fmt, band_start) if tones is None else tones
    return np.fft.fft(total)[k % SEQ_LEN]


def figure_db(values, reference):
    return 10.0 * np.log10(np.sum(np.abs(values - reference) ** 2) / np.sum(np.abs(reference) ** 2))


def run_model(fmt, samples, band_start, offsets=(0, 0, 0, 0), structure=None):
    structure = structure or config.Structure.chosen(fmt)
    descriptor = {"format": fmt, "band_start": band_start & 0x7FF, "offsets": [v & 0x1FFF for v in offsets]}
    return grid.run_core(samples, structure.window_list(fmt), structure, descriptor)


def antenna_set(fmt, band_start, antennas):
    return np.stack([received(fmt, root, shift, delay, level, band_start)
                     for root, shift, delay, level in antennas])


# FORMAT 3 AGAINST THE DIRECT TRANSFORM
# Each set is one model run of four antennas: roots, cyclic shifts, delays from 0 to the prefix,
# both input levels, band starts at both ends of the range, and offset registers at both ends.
FORMAT3_SETS = {
    "low band": (-1016, (0, 0, 0, 0),
                 [(129, 0, 0, -12.0), (1, 26, 3168, -55.0), (700, 419, 1584, -12.0), (838, 13, 37, -55.0)]),
    "high band": (728, (0, 0, 0, 0),
                  [(25, 0, 3168, -55.0), (400, 200, 0, -12.0), (129, 13, 100, -55.0), (613, 64, 2900, -12.0)]),
    "low band, offsets at the ends": (-1016, (-4096, 4095, -4096, 4095),
                                      [(129, 0, 0, -12.0), (1, 26, 3168, -55.0), (700, 419, 1584, -55.0),
                                       (838, 13, 37, -12.0)]),
    "high band, offsets at the ends": (728, (4095, -4096, 4095, -4096),
                                       [(25, 0, 3168, -12.0), (400, 200, 0, -55.0), (129, 13, 100, -12.0),
                                        (613, 64, 2900, -55.0)]),
}


def format3_figures(band_start, offsets, antennas, structure=None, tones=None):
    clean = antenna_set(3, band_start, antennas)
    result = run_model(3, shifted(clean, 3, offsets), band_start, offsets, structure)
    figures = []
    for antenna, record in enumerate(result["grids"]):
        assert record["format"] == 3
        reference = direct(clean[antenna], 3, band_start, tones)
        figures.append(figure_db(grid.grid_values(record), reference))
    return figures


@pytest.mark.parametrize("name", sorted(FORMAT3_SETS))
def test_format3_grid_meets_target(name):
    figures = format3_figures(*FORMAT3_SETS[name])
    assert len(figures) == 4
    assert max(figures) <= TARGET_DB, "%s: %s dB" % (name, ", ".join("%.2f" % f for f in figures))


def test_format3_check_catches_bad_input():
    band_start, offsets, antennas = FORMAT3_SETS["high band"]

    # the reference taken at the format 0 tone numbers
    wrong = format3_figures(band_start, offsets, antennas[:1] * 4, tones=fine_tones(0, band_start))
    assert min(wrong) > -3.0

    # a correction row of format 3 disturbed
    structure = config.Structure.chosen(3)
    structure.h_re[13, structure.W // 2] += 8192
    figures = format3_figures(band_start, offsets, antennas, structure=structure)
    assert max(figures) > TARGET_DB


def test_format3_preamble_is_four_repeats():
    x = received(3, 129, 13, 0, -12.0, -36)
    sequence = x[3168:3168 + SEQ_LEN]
    assert np.array_equal(sequence[:6144], sequence[18432:])
    assert np.array_equal(x[:3168], sequence[-3168:])
    spectrum = np.abs(np.fft.fft(sequence))
    assert set(np.flatnonzero(spectrum > 0.5 * spectrum.max()) % 4) == {0}


# BAND START RANGE

def refused(fmt, band_start):
    """True where the model walks the occasion as an empty list and sends no grid."""
    samples = antenna_set(fmt, 0, [(129, 0, 0, -12.0)] * 4)
    result = run_model(fmt, samples, band_start)
    return len(result["grids"]) == 0


def test_format3_band_start_range():
    for band_start in (-1017, 729, -1024, 1023, 1000):
        assert refused(3, band_start), band_start
    for band_start in BAND_RANGE:
        assert not refused(3, band_start), band_start

    # formats 0 and 1 keep every band start and the wrap, format 0's study case at 1000 among them
    assert not refused(0, 1000) and not refused(0, -1024) and not refused(1, 1023)


# FORMATS 0 AND 1 UNCHANGED
# Digests of the grid records (exponent, flags, every tone) that the model of release 1.2 gave for
# these runs, taken with received() and shifted() above before format 3 was added.
UNCHANGED = {
    (0, -36): ([(129, 13, 37, -12.0), (1, 26, 0, -55.0), (700, 419, 3168, -12.0), (838, 0, 1111, -30.0)],
               (0, 0, 0, 0),
               "4cc472023f20246c515cb73168d05aefc97a81f37f3157f4c558e1685057a52e"),
    (0, 1000): ([(129, 0, 0, -12.0), (5, 64, 1584, -55.0), (300, 7, 2000, -20.0), (17, 100, 37, -12.0)],
                (4095, -4096, 2048, -2048),
                "ee95a0e69e735b4689454eb4156845abf353be74fda7a13dfb3a7e59f9221857"),
    (1, -36): ([(129, 13, 37, -12.0), (1, 26, 0, -55.0), (700, 419, 21024, -12.0), (838, 0, 1111, -30.0)],
               (0, 0, 0, 0),
               "e8fa9f998c8e8c4f6c7c0260ac222cea9e6656ed7c43e58caeb6b4b6f5f89861"),
    (1, 460): ([(129, 0, 0, -12.0), (5, 64, 1584, -55.0), (300, 7, 2000, -20.0), (17, 100, 37, -12.0)],
               (4095, -4096, 2048, -2048),
               "78a6cd07e61b65c7cb09e9f65a3ba9a0373cc631f91ec6586877957712f52273"),
}


def grid_digest(records):
    digest = hashlib.sha256()
    for record in records:
        digest.update(np.array([record["exponent"], record["flags"]], dtype="<i8").tobytes())
        digest.update(np.asarray(record["re"], dtype="<i8").tobytes())
        digest.update(np.asarray(record["im"], dtype="<i8").tobytes())
    return digest.hexdigest()


def unchanged_run(fmt, band_start):
    antennas, offsets, _ = UNCHANGED[(fmt, band_start)]
    clean = antenna_set(fmt, band_start, antennas)
    result = run_model(fmt, shifted(clean, fmt, offsets), band_start, offsets)
    figures = [figure_db(grid.grid_values(r), direct(clean[a], fmt, band_start))
               for a, r in enumerate(result["grids"])]
    return result["grids"], figures


@pytest.mark.parametrize("key", sorted(UNCHANGED))
def test_formats_0_and_1_unchanged(key):
    records, figures = unchanged_run(*key)
    assert [r["format"] for r in records] == [key[0]] * 4
    assert grid_digest(records) == UNCHANGED[key][2]
    if not any(UNCHANGED[key][1]):
        assert max(figures) <= TARGET_DB


def test_unchanged_check_catches_bad_input():
    records, _ = unchanged_run(0, -36)
    records[2]["re"] = np.array(records[2]["re"]).copy()
    records[2]["re"][400] += 1
    assert grid_digest(records) != UNCHANGED[(0, -36)][2]


# STRUCTURE TABLES

def load_json(fmt):
    with open(os.path.join(TABLES, "structure_format%d.json" % fmt)) as handle:
        return json.load(handle)


def hex_words(name):
    with open(os.path.join(TABLES, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by model/algorithm/generate.py")
    return [int(line, 16) for line in lines[1:]]


def word36(re, im):
    return ((int(re) & 0x3FFFF) << 18) | (int(im) & 0x3FFFF)


def layout_problems(data, format0):
    """Differences of a format 3 structure from the layout the decisions give."""
    problems = []
    sizes = {"J": 4, "KA": 902, "UM": 32, "NB": 320, "BM": 16, "W": 64}
    for name, value in sizes.items():
        if data.get(name) != value:
            problems.append("%s is %r, not %d" % (name, data.get(name), value))
    if not isinstance(data.get("SH"), int) or not 1 <= data["SH"] <= 40:
        problems.append("SH %r" % data.get("SH"))
    for part in ("re", "im"):
        weights = np.array(data["weights"][part])
        if weights.shape != (16, 12, 4):
            problems.append("weights %s of shape %s" % (part, weights.shape))
            continue
        if not np.array_equal(weights[:8], np.array(format0["weights"][part])[:8]):
            problems.append("weight classes 0 to 7 differ from format 0")
        h = np.array(data["h"][part])
        if h.shape != (15, 64):
            problems.append("h %s of shape %s" % (part, h.shape))
        elif not np.array_equal(h[:12], np.array(format0["h"][part])):
            problems.append("h rows 0 to 11 differ from format 0")
    own = np.array(data["weights"]["re"])[8:] + 1j * np.array(data["weights"]["im"])[8:]
    if own.shape == (8, 12, 4) and np.array_equal(own, np.array(data["weights"]["re"])[:8] +
                                                 1j * np.array(data["weights"]["im"])[:8]):
        problems.append("classes 8 to 15 are a copy of classes 0 to 7")
    if data.get("rowclass") != [12 + k % 3 for k in range(TONES)]:
        problems.append("rowclass is not 12 + k3 mod 3")
    if data.get("windows") != {"3": format0["windows"]["0"]}:
        problems.append("windows are not {'3': the format 0 list}")
    return problems


def test_structure_format3_layout():
    format0 = load_json(0)
    assert layout_problems(load_json(3), format0) == []
    for fmt in (0, 1):
        data = load_json(fmt)
        assert (data["NB"], data["BM"]) == (320, 16)

    # the model loads it, and its list is format 0's
    structure = config.Structure.chosen(3)
    assert structure.window_list(3) == config.Structure.chosen(0).window_list(0)


def test_layout_check_catches_bad_input():
    format0 = load_json(0)
    data = load_json(3)
    assert len(layout_problems(format0, format0)) >= 4
    bad = json.loads(json.dumps(data))
    bad["rowclass"] = [(7 + k) % 12 for k in range(TONES)]
    bad["NB"] = 96
    bad["weights"]["re"][3][0][0] += 1
    assert len(layout_problems(bad, format0)) == 3


def test_format3_hex_files():
    data = load_json(3)
    weights = np.array(data["weights"]["re"]), np.array(data["weights"]["im"])
    assert hex_words("combine_weights.hex") == [word36(a, b) for a, b in zip(weights[0].ravel(),
                                                                              weights[1].ravel())]
    h = np.array(data["h"]["re"])[12:], np.array(data["h"]["im"])[12:]
    assert hex_words("ici_format3.hex") == [word36(a, b) for a, b in zip(h[0].ravel(), h[1].ravel())]
    assert len(hex_words("combine_weights.hex")) == 16 * 12 * 4 and len(hex_words("ici_format3.hex")) == 3 * 64


def test_format3_taps_inside_bin_buffer():
    data = load_json(3)
    u = np.arange(data["KA"])
    for band_start in BAND_RANGE:
        k_abs = 12 * band_start + 48 + 4 * (u - data["UM"])
        bins = (k_abs // 12 - 1)[:, None] + np.arange(data["J"])[None, :]
        assert (bins.min() - band_start, bins.max() - band_start) == (-8, 295)
        assert bins.min() >= -1024 and bins.max() <= 1023
        assert bins.min() >= band_start - data["BM"] and bins.max() < band_start - data["BM"] + data["NB"]


# TABLE WRITES

class Ports:
    """The core's table ports as the interface gives them, fed with register writes."""

    WEIGHT_WORDS = 12 * 4     # words of a class
    H_WORDS = 64              # words of a row

    def __init__(self):
        self.names = {regs.byte_address(name): name for name in regs.REGISTERS}
        self.pointer = {}
        self.low = {}
        self.lists = {}
        self.weights = {}
        self.h = {}
        self.rowclass = {}
        self.registers = {}

    def write(self, address, value):
        name = self.names[address]
        if name.endswith("_ADDR"):
            self.pointer[name[:-5]] = value
        elif name == "WL_DATA":
            where = self.pointer["WL"]
            self.lists[(where >> 8, (where >> 7) & 1, (where >> 1) & 63, where & 1)] = value
            self.pointer["WL"] = where + 1
        elif name in ("WT_DATA", "H_DATA"):
            port = name[:-5]
            where = self.pointer[port]
            bank, row, word, half = where >> 12, (where >> 7) & 31, (where >> 1) & 63, where & 1
            if half == 0:
                self.low[port] = value
                half_next, word_next, row_next = 1, word, row
            else:
                table = self.weights if port == "WT" else self.h
                table[(bank, row, word)] = self.low[port] | value << 32
                half_next, word_next, row_next = 0, word + 1, row
                if word_next == (self.WEIGHT_WORDS if port == "WT" else self.H_WORDS):
                    word_next, row_next = 0, row + 1
            self.pointer[port] = bank << 12 | row_next << 7 | word_next << 1 | half_next
        elif name == "RC_DATA":
            where = self.pointer["RC"]
            self.rowclass[(where >> 10, where & 1023)] = value
            self.pointer["RC"] = where + 1
        else:
            self.registers[name] = value


def format3_load_problems(writes, structure, bank):
    """Differences of a register write list from a format 3 load into bank, as the decisions give it."""
    ports = Ports()
    for address, value, _ in writes:
        ports.write(address, value)
    problems = []

    entries = structure.window_list(3)
    want = {}
    for number, entry in enumerate(entries):
        word = regs.pack_window(entry)
        want[(bank, 0, number, 0)] = word & 0xFFFFFFFF
        want[(bank, 0, number, 1)] = word >> 32
    if ports.lists != want:
        problems.append("window list words are not the format 0 list in slot {bank, 0}")
    counts = {name: value for name, value in ports.registers.items() if name.startswith("WL_COUNT")}
    if counts != {"WL_COUNT%d" % (2 * bank): len(entries)}:
        problems.append("list counts %r" % counts)

    classes = sorted({key[1] for key in ports.weights})
    if {key[0] for key in ports.weights} != {bank} or classes != list(range(8, 16)):
        problems.append("weights written to classes %r" % classes)
    for (_, cls, word), value in ports.weights.items():
        residue, tap = divmod(word, 4)
        if residue < 12 and value != word36(structure.weights_re[cls, residue, tap],
                                            structure.weights_im[cls, residue, tap]):
            problems.append("weight class %d residue %d tap %d" % (cls, residue, tap))
            break
    if len(ports.weights) != 8 * 48:
        problems.append("%d weight words" % len(ports.weights))

    rows = sorted({key[1] for key in ports.h})
    if {key[0] for key in ports.h} != {bank} or rows != [12, 13, 14] or len(ports.h) != 3 * 64:
        problems.append("H rows %r" % rows)
    for (_, row, tap), value in ports.h.items():
        if row < structure.h_re.shape[0] and value != word36(structure.h_re[row, tap], structure.h_im[row, tap]):
            problems.append("H row %d tap %d" % (row, tap))
            break

    if ports.rowclass:
        problems.append("%d row-class words" % len(ports.rowclass))
    shifts = {name: value for name, value in ports.registers.items() if name.startswith("SH")}
    if shifts != {"SH%d_F3" % bank: structure.SH}:
        problems.append("shifts %r" % shifts)
    return problems


@pytest.mark.parametrize("bank", [0, 1])
def test_format3_table_writes(bank):
    structure = config.Structure.chosen(3)
    writes = regs.table_writes(structure, 3, structure.window_list(3), bank)
    assert format3_load_problems(writes, structure, bank) == []


def test_table_write_check_catches_bad_input():
    structure = config.Structure.chosen(3)
    format0 = config.Structure.chosen(0)
    writes = regs.table_writes(format0, 0, format0.window_list(0), 1)
    assert len(format3_load_problems(writes, structure, 1)) >= 4

    # one H word moved to the wrong bank
    writes = regs.table_writes(structure, 3, structure.window_list(3), 0)
    index = next(n for n, w in enumerate(writes) if w[2] == "H_ADDR")
    writes[index] = (writes[index][0], writes[index][1] | 1 << 12, "H_ADDR")
    assert len(format3_load_problems(writes, structure, 0)) == 1


def bank_contents(loads):
    ports = Ports()
    for structure, fmt, bank in loads:
        for address, value, _ in regs.table_writes(structure, fmt, structure.window_list(fmt), bank):
            ports.write(address, value)
    return ports


def test_bank_holds_formats_0_and_3_in_either_order():
    format0 = config.Structure.chosen(0)
    format3 = config.Structure.chosen(3)
    alone0 = bank_contents([(format0, 0, 1)])
    alone3 = bank_contents([(format3, 3, 1)])
    for order in ([(format0, 0, 1), (format3, 3, 1)], [(format3, 3, 1), (format0, 0, 1)]):
        both = bank_contents(order)
        for table in ("lists", "weights", "h", "rowclass", "registers"):
            mine = dict(getattr(alone0, table))
            mine.update(getattr(alone3, table))
            assert getattr(both, table) == mine, table
    assert {key[1] for key in alone0.h} == set(range(12)) and "SH1" in alone0.registers
