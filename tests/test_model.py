import json
import os
import subprocess
import sys
import zlib

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model import (combine, config, correction, crc, fft, golden, grid, link,  # noqa: E402
                         packets, preamble, regs, sdram, vectors)

CASES = os.path.join(ROOT, "tests", "cases")
TABLES = os.path.join(ROOT, "rtl", "core", "tables")


# FFT

def test_fft_matches_numpy_within_rounding():
    rng = np.random.default_rng(7)
    re = rng.integers(-8192, 8192, (16, fft.N))
    im = rng.integers(-8192, 8192, (16, fft.N))
    out_re, out_im = fft.fft_bins(re, im)
    error = out_re + 1j * out_im - fft.reference_bins(re, im)

    # eight halvings and five twiddle roundings give about 1 LSB rms at the output
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 1.3
    assert np.abs(error).max() < 6.0


def test_fft_output_order_is_bit_reversed():
    re = np.zeros(fft.N, dtype=np.int64)
    im = np.zeros(fft.N, dtype=np.int64)
    tone = 37
    n = np.arange(fft.N)
    re[:] = np.round(16000 * np.cos(2 * np.pi * tone * n / fft.N))
    im[:] = np.round(16000 * np.sin(2 * np.pi * tone * n / fft.N))
    out_re, _ = fft.fft_lane(re, im)
    assert np.argmax(np.abs(out_re[0])) == fft.bitrev11(tone)
    assert fft.bitrev11(1) == 1024 and fft.bitrev11(fft.bitrev11(1234)) == 1234


def test_fft_golden():
    with open(os.path.join(CASES, "golden_fft.json")) as f:
        expected = json.load(f)["cases"]
    inputs = golden.golden_inputs()
    assert set(expected) == set(inputs)
    for name, (re, im) in inputs.items():
        out_re, out_im = fft.fft_lane(re, im)
        assert golden.digest(out_re[0], out_im[0]) == expected[name]["sha256"], name
        assert [[int(a), int(b)] for a, b in zip(out_re[0, :4], out_im[0, :4])] == expected[name]["first"]


def test_fft_reproducible_and_window_independent():
    rng = np.random.default_rng(11)
    re = rng.integers(-32768, 32768, (5, fft.N))
    im = rng.integers(-32768, 32768, (5, fft.N))
    batch = fft.fft_lane(re, im)
    single = fft.fft_lane(re[3], im[3])
    assert np.array_equal(batch[0][3], single[0][0]) and np.array_equal(batch[1][3], single[1][0])
    again = fft.fft_lane(re, im)
    assert np.array_equal(batch[0], again[0]) and np.array_equal(batch[1], again[1])


def test_fft_saturates_instead_of_wrapping():
    n = np.arange(fft.N)
    re = np.where(np.cos(2 * np.pi * 100 * n / fft.N) >= 0, 32767, -32768)
    im = np.where(np.sin(2 * np.pi * 100 * n / fft.N) >= 0, 32767, -32768)
    out_re, out_im, steps = fft.fft_lane(re, im, trace=True)
    for _, r, i in steps:
        assert r.min() >= -131072 and r.max() <= 131071
        assert i.min() >= -131072 and i.max() <= 131071
    bins_re, _ = fft.fft_bins(re, im)
    assert bins_re[0, 100] == 131071


def test_fft_saturation_flag_per_window():
    rng = np.random.default_rng(5)
    n = np.arange(fft.N)
    re = rng.integers(-2000, 2001, (4, fft.N))
    im = rng.integers(-2000, 2001, (4, fft.N))

    # rows 1 and 3 carry a full-scale tone, whose bin would need 19 bits
    for row in (1, 3):
        re[row] = np.round(32767 * np.cos(2 * np.pi * 300 * n / fft.N))
        im[row] = np.round(32767 * np.sin(2 * np.pi * 300 * n / fft.N))
    out_re, out_im, saturated = fft.fft_lane(re, im, flag=True)
    assert saturated.tolist() == [False, True, False, True]

    plain_re, plain_im = fft.fft_lane(re, im)
    assert np.array_equal(out_re, plain_re) and np.array_equal(out_im, plain_im)
    _, _, flags = fft.fft_bins(re, im, flag=True)
    assert np.array_equal(flags, saturated)


def test_butterfly_rounding_and_rotation():
    a = np.array([[131071, -131072, 3, -3]])
    b = np.array([[131071, -131072, 0, 0]])
    x = np.concatenate([a, b], axis=1)
    zero = np.zeros_like(x)

    # stages 1 and 2 keep the full sum and saturate
    for stage in (1, 2):
        top, _ = fft.butterfly(x, zero, 4, stage, False)
        assert top[0, :4].tolist() == [131071, -131072, 3, -3]

    # later stages halve with (v + 1) >> 1
    top, _ = fft.butterfly(x, zero, 4, 3, False)
    assert top[0, :4].tolist() == [131071, -131072, 2, -1]

    # -j on the second quarter: (re, im) -> (im, -re), saturated after the rotation
    re = np.array([[0, 0, -131072, 0, 0, 0, 0, 0]])
    im = np.zeros_like(re)
    r, i = fft.butterfly(re, im, 4, 1, True)
    assert (r[0, 2], i[0, 2]) == (-131072, 0)
    assert (r[0, 6], i[0, 6]) == (0, 131071)

    # halving comes before the rotation: -131071.5 rounds up to -131071, then turns
    re = np.array([[0, 0, -131072, 0, 0, 0, 131071, 0]])
    r, i = fft.butterfly(re, np.zeros_like(re), 4, 3, True)
    assert (r[0, 6], i[0, 6]) == (0, 131071)
    re = np.array([[0, 0, -3, 0, 0, 0, 0, 0]])
    r, i = fft.butterfly(re, np.zeros_like(re), 4, 3, True)
    assert (r[0, 6], i[0, 6]) == (0, 1)


def test_twiddle_rounding_and_tables():
    wr, wi = fft.twiddle(np.array([0, 256, 512, 1024]))
    assert wr.tolist() == [65536, 46341, 0, -65536]
    assert wi.tolist() == [0, -46341, -65536, 0]
    r, i = fft.complex_multiply(np.array([3]), np.array([0]), np.array([32768]), np.array([0]))
    assert (r[0], i[0]) == (2, 0)
    r, _ = fft.complex_multiply(np.array([-3]), np.array([0]), np.array([32768]), np.array([0]))
    assert r[0] == -1
    for index in range(5):
        with open(os.path.join(TABLES, "fft_twiddle_%d.hex" % index)) as f:
            lines = f.read().split("\n")
        assert lines[0].startswith("// generated by")
        words = [int(x, 16) for x in lines[1:] if x]
        assert words == [int(w) for w in fft.twiddle_word(*fft.multiplier_table(index))]


# CRC AND CHECKSUMS

def poly_remainder(value, bits, poly, width):
    value <<= width
    for shift in range(bits + width - 1, width - 1, -1):
        if value >> shift & 1:
            value ^= poly << (shift - width)
    return value


def test_crc_known_answers():
    assert crc.crc8_bytes(b"123456789") == 0xF4
    assert crc.crc32(b"123456789") == 0xCBF43926
    data = bytes(range(200))
    assert crc.crc32(data) == zlib.crc32(data)
    assert crc.crc4(0x001) == 0x3
    assert crc.crc4(0xC00) == poly_remainder(0xC00, 12, 0b10011, 4)
    for value in range(4096):
        assert crc.crc4(value) == poly_remainder(value, 12, 0b10011, 4)
    for value in (0, 1, 0x123456, 0xFFFFFF, 0x800000):
        assert crc.crc8(value) == poly_remainder(value, 24, 0x107, 8)
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert crc.ip_checksum(header) == 0xB861


# SAMPLE LINK

def test_prbs15_and_scrambler():
    bits = link.prbs15_bits(0, 32767 + 20)
    assert np.array_equal(bits[:20], bits[32767:32767 + 20])
    assert not np.array_equal(bits[:20], bits[1:21])
    # the first 15 outputs are the seed {seq, 8'hA5}, most significant bit first
    assert bits[:15].tolist() == [0] * 7 + [1, 0, 1, 0, 0, 1, 0, 1]
    assert link.prbs15_bits(0x55, 15).tolist() == [1, 0, 1, 0, 1, 0, 1] + [1, 0, 1, 0, 0, 1, 0, 1]
    rng = np.random.default_rng(3)
    payload = rng.integers(0, 65536, (300, 8))
    seq = np.arange(300) & 0x7F
    assert not np.array_equal(link.scramble(payload, seq), payload)
    assert np.array_equal(link.scramble(link.scramble(payload, seq), seq), payload)


def test_header_and_position_word():
    fpos, sfn = link.frame_positions(400, link.FRAMES_PER_RADIO - 200, 1023)
    words = link.header_words(fpos, sfn)
    fields = link.header_fields(words)
    assert fields["good"].all() and (fields["sync"] == 0b110).all()
    assert np.flatnonzero(fields["marker"]).tolist() == [200]
    assert np.array_equal(fields["seq"], fpos & 0x7F)
    found = link.position_words(fields["pos"], fields["seq"])
    decoded = [link.split_position_word(w) for _, w in found]
    assert all(d["crc_ok"] for d in decoded)
    assert decoded[0] == {"sfn": 1023, "group": (link.FRAMES_PER_RADIO - 200 + 8) // 32, "crc_ok": True}
    assert {"sfn": 0, "group": 0, "crc_ok": True} in decoded

    # one flipped bit in the header is caught by the CRC-4
    for bit in range(16):
        assert not link.header_fields(words[5] ^ (1 << bit))["good"]


def link_payload(count, seed=5):
    rng = np.random.default_rng(seed)
    return rng.integers(-32768, 32768, (4, count)) + 1j * rng.integers(-32768, 32768, (4, count))


def test_link_decode_clean_stream():
    samples = link_payload(500)
    stream = link.stream(samples, 1000, 3)
    decoded = link.decode_frames(stream["frames"])
    assert decoded["header"]["good"].all()
    assert np.array_equal(link.payload_samples(decoded["payload"]), samples)
    records, events = link.receive(stream["bits"])
    assert events == [("lock", 4 * 16, (1000 + 4) & 0x7F)]
    assert all(r["good"] for r in records) and len(records) == 496
    got, errors, missed = link.captured(stream, 0, 500)
    assert errors == 4 and missed == 4
    assert np.array_equal(got[:, 4:], samples[:, 4:])


def test_link_impairments():
    samples = link_payload(600)
    impairments = link.Impairments(header_errors={100: 0x0040}, slips={200: 1, 400: -1},
                                   gaps={500: 20}, bit_errors={50: (3, 0x8000)})
    stream = link.stream(samples, 0, 0, impairments)
    assert stream["frames"].shape[0] == 580
    assert stream["bits"].shape == (9, 580 * 16 + 1 - 1)
    assert [g[1] for g in stream["gaps"]] == [20]
    got, errors, missed = link.captured(stream, 0, 600)
    good = np.any(got != 0, axis=0)

    # lock takes the four frames of the hunt, a header error costs one frame
    bad = set(np.flatnonzero(~good).tolist())
    assert bad >= {0, 1, 2, 3, 100}
    # The trackers run in lock, so a slip is retaken at once and the frame after the one that
    # completes four good headers is the first written. An added bit completes them on frame 203,
    # so the slip costs its four bad frames; a lost bit completes them on frame 404, one more.
    assert set(range(200, 204)) <= bad and 204 not in bad
    assert set(range(400, 405)) <= bad and 405 not in bad
    # frames lost in the gap, four bad headers, then retaken on the old alignment a frame later
    assert set(range(500, 525)) <= bad and 525 not in bad
    assert errors == len(bad) == 4 + 1 + 4 + 5 + 25
    assert missed == 4 + 1 + 20 + 1

    # a payload bit error passes the header check and lands in the sample
    flipped = int(samples[1, 50].imag) ^ -0x8000
    assert got[1, 50] == samples[1, 50].real + 1j * flipped
    ok = np.flatnonzero(good)
    ok = ok[ok != 50]
    assert np.array_equal(got[:, ok], samples[:, ok])


# COMBINE AND CORRECTION

def test_phasor_rom():
    p = np.arange(combine.PHASES)
    direct = combine.phasor(p)
    rebuilt = combine.phasor_from_octant(p)
    assert np.array_equal(direct[0], rebuilt[0]) and np.array_equal(direct[1], rebuilt[1])
    assert (direct[0][3072], direct[1][3072]) == (46341, -46341)


def test_combine_hand_values():
    structure = config.Structure.load()
    band_start = 100
    k_abs = combine.accumulator_tones(band_start, structure)
    index = combine.tap_index(band_start, structure)
    kept_re = np.zeros((1, structure.NB), dtype=np.int64)
    kept_im = np.zeros((1, structure.NB), dtype=np.int64)
    kept_re[0, 40] = 5000
    kept_im[0, 40] = 3000

    # t_w = 0: P = 1, so the product is 16 X on the nearest-bin tap
    re, im = combine.window_products(kept_re, kept_im, {"t_w": 0, "class": 0}, band_start, structure)
    tone = np.flatnonzero((index[:, structure.J // 2 - 1] == 40) & (k_abs % 12 == 3))[0]
    assert (re[0, tone].sum(), im[0, tone].sum()) == (80000, 48000)

    # t_w = 2048 turns residue 3 by -j
    re, im = combine.window_products(kept_re, kept_im, {"t_w": 2048, "class": 0}, band_start, structure)
    assert (re[0, tone].sum(), im[0, tone].sum()) == (48000, -80000)


def test_combine_rounding_and_saturation():
    structure = config.Structure.load()
    structure.weights_re = np.full_like(structure.weights_re, 3)
    structure.weights_im = np.zeros_like(structure.weights_im)
    k_abs = np.array([12, 12])
    cr, ci = combine.coefficients(k_abs, 0, 0, structure)
    assert cr.tolist() == [[3] * structure.J] * 2 and not ci.any()

    # ((c X) + 2^11) >>> 12 rounds 1.5 up to 2 and -1.5 up to -1
    kept_re = np.full((1, structure.NB), 2048, dtype=np.int64)
    kept_im = np.full((1, structure.NB), -2048, dtype=np.int64)
    re, im = combine.window_products(kept_re, kept_im, {"t_w": 0, "class": 0}, 0, structure)
    assert (re == 2).all() and (im == -1).all()

    # P = -1 times C = -2^17 gives 2^17, saturated to 2^17 - 1
    structure.weights_re = np.full_like(structure.weights_re, -131072)
    cr, _ = combine.coefficients(np.array([6]), 2048, 0, structure)
    assert cr[0, 0] == 131071
    assert combine.wrap(np.array([2 ** 31, -2 ** 31 - 1, 5])).tolist() == [-2 ** 31, 2 ** 31 - 1, 5]


# FREQUENCY OFFSET

def test_offset_register_wraps_to_13_bits():
    wrapped = {0: 0, 2048: 2048, 4095: 4095, 4096: -4096, 6144: -2048, 8191: -1, 8192: 0,
               8192 + 2048: 2048, -1: -1, -4096: -4096}
    assert {value: combine.signed_offset(value) for value in wrapped} == wrapped
    window = {"t_w": 5000, "turn": 1}
    assert combine.offset_phase(8191, window) == combine.offset_phase(-1, window)
    assert combine.offset_phase(4096, window) == combine.offset_phase(-4096, window)


def test_offset_phase_is_floor_at_window_centre():
    centres = {(0, 0): 1024, (23139, -1): -413, (24575, 1): 50175, (0, -1): -23552}
    assert {key: combine.window_centre({"t_w": key[0], "turn": key[1]}) for key in centres} == centres

    # q = floor(f T / 4096), rounded down for either sign
    cases = [(1, 0, -1, -6), (-1, 0, -1, 5), (2048, 23139, -1, -207), (-2048, 23139, -1, 206),
             (3, 0, 0, 0), (-3, 0, 0, -1), (-4096, 24575, 1, -50175), (4095, 24575, 1, 50162)]
    for f, t_w, turn, q in cases:
        assert combine.offset_phase(f, {"t_w": t_w, "turn": turn}) == q, (f, t_w, turn)


def test_second_antenna_turn_hand_values():
    def turned(c, phase):
        rr, ri = combine.phasor(phase)
        return tuple(int(v) for v in combine.rotate(np.int64(c[0]), np.int64(c[1]), rr, ri))

    # every product is shifted down on its own, then the sum saturates to 18 bits
    assert turned((131071, 131071), 3072) == (131071, -1)
    assert turned((-131072, -131072), 3072) == (-131072, 0)
    assert turned((1000, -3), 6144) == (-3, -1000)
    assert tuple(int(v) for v in combine.rotate(np.int64(-1), np.int64(1), 1, 1)) == (-1, -1)


def offset_structure(seed):
    structure = config.Structure.chosen(0)
    rng = np.random.default_rng(seed)
    structure.weights_re = rng.integers(-131072, 131072, structure.weights_re.shape)
    structure.weights_im = rng.integers(-131072, 131072, structure.weights_im.shape)
    return structure


def test_offset_phases_reduce_modulo_24576():
    structure = offset_structure(21)
    k_abs = combine.accumulator_tones(300, structure)

    # (f0, f1, t_w, turn, theta0, d) worked by hand from q0 and q1
    cases = [(-4096, 4095, 24575, 1, 23553, 2033), (4095, -4096, 24575, 1, 1010, 22543),
             (-1, 0, 0, 0, 24575, 1), (2048, -2048, 23139, -1, 24369, 413), (777, 777, 100, 1, 4875, 0)]
    saturated = 0
    for f0, f1, t_w, turn, theta0, d in cases:
        window = {"t_w": t_w, "turn": turn, "class": 3}
        (c0_re, c0_im), (c1_re, c1_im) = combine.lane_coefficients(k_abs, window, structure, [f0, f1])
        re, im = combine.coefficients(k_abs, t_w, 3, structure, theta0)
        assert np.array_equal(c0_re, re) and np.array_equal(c0_im, im)

        # c1 from the saturated c0 by the interface's formula, in Python integers
        rr, ri = (int(v) for v in combine.phasor(d))
        for a, b, x, y in zip(re.ravel(), im.ravel(), c1_re.ravel(), c1_im.ravel()):
            a, b = int(a), int(b)
            want = (min(max((a * rr >> 16) - (b * ri >> 16), -131072), 131071),
                    min(max((a * ri >> 16) + (b * rr >> 16), -131072), 131071))
            assert (int(x), int(y)) == want
            saturated += any(v in (-131072, 131071) for v in want)
    assert saturated > 0


def release_products(kept_re, kept_im, window, band_start, structure):
    """Products of the combine without the offset, written out from the interface."""
    k_abs = combine.accumulator_tones(band_start, structure)
    index = combine.tap_index(band_start, structure)
    pr, pi = combine.phasor((k_abs * window["t_w"]) % 24576)
    weight_re = structure.weights_re[window["class"]][k_abs % 12]
    weight_im = structure.weights_im[window["class"]][k_abs % 12]
    c_re = np.clip((pr[:, None] * weight_re - pi[:, None] * weight_im + 2 ** 15) >> 16, -131072, 131071)
    c_im = np.clip((pr[:, None] * weight_im + pi[:, None] * weight_re + 2 ** 15) >> 16, -131072, 131071)
    x_re = kept_re[:, index]
    x_im = kept_im[:, index]
    return (c_re * x_re - c_im * x_im + 2 ** 11) >> 12, (c_re * x_im + c_im * x_re + 2 ** 11) >> 12


def test_zero_offsets_give_release_products():
    structure = offset_structure(22)
    rng = np.random.default_rng(23)
    kept_re = rng.integers(-131072, 131072, (2, structure.NB))
    kept_im = rng.integers(-131072, 131072, (2, structure.NB))
    for turn in (-1, 0, 1):
        window = {"t_w": int(rng.integers(0, 24576)), "turn": turn, "class": 5}
        want = release_products(kept_re, kept_im, window, -36, structure)
        for offsets in (None, (0, 0), (8192, 0)):
            got = combine.window_products(kept_re, kept_im, window, -36, structure, offsets)
            assert np.array_equal(got[0], want[0]) and np.array_equal(got[1], want[1]), offsets

    # equal offsets on both antennas leave d = 0, so equal bins give equal products
    same_re = np.stack([kept_re[0]] * 2)
    same_im = np.stack([kept_im[0]] * 2)
    re, im = combine.window_products(same_re, same_im, window, -36, structure, (-4096, -4096))
    assert np.array_equal(re[0], re[1]) and np.array_equal(im[0], im[1])


@pytest.mark.parametrize("fmt", [0, 1])
def test_offset_register_turns_shifted_preamble_back(fmt):
    structure = config.Structure.chosen(fmt)
    cp = config.FORMATS[fmt]["cp"]
    x = preamble.zc_preamble(129, 13, 0, -12, fmt, config.capture_frames(fmt), band_start=-36)
    reference = preamble.direct_dft(x, fmt, cp, band_start=-36)

    # samples x[n] exp(j 2 pi f n / 30.72 MHz), n from the sequence start, register 4096 f / 1250
    hertz = np.array([625.0, -625.0, 312.5, -312.5])
    registers = [2048, -2048, 1024, -1024]
    n = np.arange(len(x)) - cp
    samples = preamble.quantize(x[None, :] * np.exp(2j * np.pi * hertz[:, None] * n / 30.72e6))

    def errors(values):
        core = grid.run_core(samples, structure.window_list(fmt), structure,
                             {"band_start": -36 & 0x7FF, "offsets": [v & 0x1FFF for v in values]})
        return [preamble.evm_db(grid.grid_values(g), reference) for g in core["grids"]]

    assert max(errors(registers)) <= -35.0
    assert min(errors([-v for v in registers])) > -20.0


def test_window_list_turn_field():
    full = {"turn": -1, "pass": 1, "start": 0x1FFFF, "lo": 0xFFF, "hi": 0xFFF, "class": 15, "t_w": 0x7FFF}
    assert regs.pack_window(full) == (1 << 63) - 1
    for turn, bits in ((-1, 3), (0, 0), (1, 1)):
        entry = dict(full, turn=turn)
        word = regs.pack_window(entry)
        assert (word >> 61, word & ((1 << 61) - 1)) == (bits, (1 << 61) - 1)
        assert regs.unpack_window(word) == entry

    # the format 1 list through WL_DATA, low half first, with turns -1, 0 and 1
    structure = config.Structure.chosen(1)
    windows = structure.window_list(1)
    data = [value for _, value, name in regs.table_writes(structure, 1, windows, 0) if name == "WL_DATA"]
    assert [regs.unpack_window(low | high << 32) for low, high in zip(data[::2], data[1::2])] == windows
    assert {w["turn"] for w in windows} == {-1, 0, 1}
    for w in windows:
        assert w["start"] - config.FORMATS[1]["cp"] == w["t_w"] + 24576 * w["turn"]


def test_block_exponent_edges():
    cases = [(131071, 0), (131072, 1), (-131072, 0), (-131073, 1), (262143, 1), (262144, 2),
             (2 ** 31 - 1, 14), (-2 ** 31, 14), (0, 0)]
    acc = np.array([[v] + [0] * 7 for v, _ in cases])
    e = correction.block_exponent(acc, np.zeros_like(acc))
    assert e.tolist() == [x for _, x in cases]
    e = correction.block_exponent(np.zeros_like(acc), acc)
    assert e.tolist() == [x for _, x in cases]
    m_re, _ = correction.mantissas(np.array([[-3, 3]]), np.array([[0, 0]]), np.array([1]))
    assert m_re.tolist() == [[-2, 1]]


def test_correction_hand_values():
    structure = config.Structure.load()
    structure.SH = 16
    structure.h_re = np.zeros_like(structure.h_re)
    structure.h_re[0, structure.W // 2] = 1 << 16
    structure.h_re[0, structure.W // 2 + 1] = 1 << 15
    m_re = np.zeros((3, structure.KA), dtype=np.int64)
    m_im = np.zeros((3, structure.KA), dtype=np.int64)
    m_re[0, 100 + structure.UM] = 1000
    m_re[1, 100 + structure.UM] = 1001
    m_im[1, 100 + structure.UM] = -1001
    m_re[2, 100 + structure.UM] = 131071
    g_re, g_im, clipped = correction.correct(m_re, m_im, structure)
    assert (g_re[0, 100], g_re[0, 99], g_re[0, 101]) == (1000, 500, 0)
    assert (g_re[1, 99], g_im[1, 99]) == (501, -500)
    assert g_re[2, 100] == 32767 and clipped.tolist() == [False, False, True]
    assert correction.header_exponent(3, structure) == 7


def test_grid_scale_matches_direct_transform():
    spec = config.default_config()
    n0 = 3168
    spec["windows"]["tiled"] = [config.window_entry(n0 + 2048 * i, 0, 2048, 2048 * i) for i in range(12)]
    structure = config.Structure(spec)
    band_start = -40
    t = np.arange(config.SUBFRAME)
    k_abs = 12 * band_start + 7 + np.array([5, 17, 29])
    x = preamble.quantize(sum(np.exp(2j * np.pi * k * t / 24576) for k in k_abs) * 3000)
    result = grid.run_core(np.stack([x] * 4), structure.window_list("tiled"), structure,
                           {"band_start": band_start & 0x7FF})
    values = grid.grid_values(result["grids"][0])
    reference = preamble.direct_dft(x, 0, n0, band_start)
    assert preamble.evm_db(values, reference) < -55


def test_window_lists():
    f0 = config.pusch_windows(0)
    assert len(f0) == 12 and (f0[0]["start"], f0[0]["lo"], f0[0]["t_w"]) == (2352, 816, 23760)
    assert (f0[-1]["start"], f0[-1]["hi"]) == (26480, 1264)
    assert sum(w["hi"] - w["lo"] for w in f0) == 24576 - 1600
    f1 = config.pusch_windows(1)
    assert len(f1) <= config.MAX_WINDOWS
    for w in f0 + f1:
        assert (w["t_w"] - (w["start"] - config.FORMATS[0 if w in f0 else 1]["cp"])) % 24576 == 0
    for w in f0 + f1 + config.short_windows():
        assert regs.unpack_window(regs.pack_window(w)) == w


def test_structure_checks_reject_bad_tables():
    spec = config.default_config()
    spec["NB"] = 80
    with pytest.raises(ValueError):
        config.Structure(spec)
    spec = config.default_config()
    spec["h"]["re"][0][0] = 1 << 17
    with pytest.raises(ValueError):
        config.Structure(spec)


def test_preamble_and_direct_transform():
    x = preamble.zc_preamble(129, 0, 0, -12, 0, config.SUBFRAME, band_start=-36)
    tones = preamble.direct_dft(x, 0, 3168, band_start=-36)
    magnitude = np.abs(tones)
    assert magnitude.std() / magnitude.mean() < 0.01
    rms = np.sqrt(np.mean(np.abs(x[3168:3168 + 24576]) ** 2))
    assert abs(20 * np.log10(rms / 32768) + 12) < 0.05
    assert preamble.evm_db(tones * 1.01, tones) == pytest.approx(-40, abs=0.01)


def test_sdram_layout():
    assert sdram.word_address(1000, 1) == 2001
    assert sdram.split_address(0x7FF) == {"row": 0, "bank": 3, "column": 511}
    assert sdram.split_address(184319)["row"] == 89
    samples = np.array([[1 - 2j, 3], [-1, 4j], [0, 0], [0, 0]])
    assert sdram.chip_image(samples, 0).tolist() == [0x0001FFFE, 0xFFFF0000, 0x00030000, 0x00000004]


# GRID PACKETS

def sample_grid():
    rng = np.random.default_rng(9)
    return {"occasion": 0x12345678, "sfn": 1023, "subframe": 9, "format": 1, "antenna": 2,
            "exponent": -5, "flags": 0x0B, "band_start": -36, "drop_count": 65535, "link_err": 17,
            "re": rng.integers(-32768, 32768, 839), "im": rng.integers(-32768, 32768, 839)}


def test_packet_round_trip():
    g = sample_grid()
    payloads = packets.build_payloads(g)
    assert [len(p) for p in payloads] == [32 + 4 * 280, 32 + 4 * 280, 32 + 4 * 279]
    assert payloads[2][:4] == bytes.fromhex("50470102")
    frames = [packets.udp_frame(p) for p in payloads]
    assert [packets.parse_frame(f) for f in frames] == payloads
    record = packets.parse_payload(payloads[1])
    assert (record["first"], record["count"], record["band_start"], record["exponent"]) == (280, 280, -36, -5)
    rebuilt = packets.rebuild_grids(reversed(payloads))[(0x12345678, 2)]
    assert np.array_equal(rebuilt, (g["re"] + 1j * g["im"]) * 2.0 ** -5)


def test_packet_errors_detected():
    frame = bytearray(packets.udp_frame(packets.build_payloads(sample_grid())[0]))
    ip_header = frame[14:34]
    assert crc.ip_checksum(ip_header) == 0 and ip_header[6] == 0x40 and ip_header[8] == 64
    frame[100] ^= 1
    with pytest.raises(ValueError):
        packets.parse_frame(bytes(frame))
    with pytest.raises(ValueError):
        packets.rebuild_grids(packets.build_payloads(sample_grid())[:2])


# VECTORS

def test_vectors_ci_short(tmp_path):
    out = str(tmp_path)
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    subprocess.run([sys.executable, "-m", "prach_model.vectors", "--case", "ci_short", "--out", out],
                   check=True, env=env, capture_output=True)
    names = ["frames.hex", "samples_lane0.hex", "samples_lane1.hex", "regs.txt", "windows.txt",
             "descriptor.txt", "expected_grid.txt", "expected_packets.hex"]
    for name in names:
        with open(os.path.join(out, name)) as f:
            assert f.readline().startswith("// generated by prach_model.vectors")

    # the packets alone rebuild the expected grid
    with open(os.path.join(out, "expected_packets.hex")) as f:
        payloads = [bytes.fromhex(line.strip()) for line in f.readlines()[1:]]
    rebuilt = packets.rebuild_grids(payloads)
    with open(os.path.join(out, "expected_grid.txt")) as f:
        lines = f.readlines()[1:]
    for antenna in range(4):
        block = lines[antenna * 840:(antenna + 1) * 840]
        header = block[0].split()
        assert header[0] == "grid" and int(header[5]) == antenna
        tones = np.array([[int(v) for v in line.split()] for line in block[1:]])
        values = (tones[:, 0] + 1j * tones[:, 1]) * 2.0 ** int(header[6])
        assert np.array_equal(rebuilt[(5, antenna)], values)

    # replay words and window flags
    with open(os.path.join(out, "samples_lane0.hex")) as f:
        words = [line.split() for line in f.readlines()[1:]]
    assert len(words) == 2 * (6144 + 2048 - 256 + 256)
    assert words[0][0] == "2" and words[2 * 6144 - 1][0] == "5" and words[2 * 6144][0] == "a"


def test_trained_flag_reaches_every_grid():
    case = vectors.load_case("ci_short")
    assert vectors.build(dict(case))["descriptor"]["trained"] == 0
    case["trained"] = 1
    result = vectors.build(case)
    assert result["descriptor"]["trained"] == 1
    assert len(result["core"]["grids"]) == 4
    assert all(g["flags"] & grid.FLAG_LINK_TRAINED for g in result["core"]["grids"])


def test_vectors_link_impairments_reach_the_grid():
    result = vectors.build(vectors.load_case("ci_neg"))
    desc = result["descriptor"]
    # one header error and the four bad frames of the slip; the slip is retaken with no gap
    assert desc["link_err"] == 5 and desc["zero_filled"] == 0
    assert all(g["flags"] & 0x3 == 0x1 for g in result["core"]["grids"])
    assert all(g["band_start"] == -36 for g in result["core"]["grids"])
    clean = result["clean"]
    seen = result["captured"]
    assert not seen[:, 1000].any() and np.array_equal(seen[:, 999], clean[:, 999])
