import numpy as np

from . import combine, correction, fft
from .config import FFT_SIZE, band_served, occasion_band, occasion_count

FLAG_LINK_ERR = 0x01
FLAG_ZERO_FILL = 0x02
FLAG_DROPS = 0x04
FLAG_SATURATED = 0x08
FLAG_HOST_SOURCE = 0x10
FLAG_LANE_SATURATED = 0x20
FLAG_LINK_TRAINED = 0x40

DESCRIPTOR_DEFAULTS = {
    "occasion": 0, "sfn": 0, "subframe": 0, "format": 0, "band_start": 0, "h_bank": 0,
    "link_err": 0, "zero_filled": 0, "drops": 0, "drop_count": 0, "source": 0, "trained": 0,
    "offsets": (0, 0, 0, 0), "occ_index": 0, "occ_log2": 0,
}


def complex_parts(samples):
    samples = np.asarray(samples)
    if np.iscomplexobj(samples):
        return np.real(samples).astype(np.int64), np.imag(samples).astype(np.int64)
    return samples.astype(np.int64), np.zeros(samples.shape, dtype=np.int64)


def lane_inputs(samples_re, samples_im, window):
    """Masked 2,048-sample inputs of one window for every antenna, as the sequencer feeds them."""
    start = window["start"]
    if start < 0 or start + FFT_SIZE > samples_re.shape[-1]:
        raise ValueError("window at %d runs outside the capture" % start)
    keep = np.zeros(FFT_SIZE, dtype=bool)
    keep[window["lo"]:window["hi"]] = True
    re = np.where(keep, samples_re[:, start:start + FFT_SIZE], 0)
    im = np.where(keep, samples_im[:, start:start + FFT_SIZE], 0)
    return re, im


def transform(samples, windows, flag=False):
    """Natural-order bins (windows, antennas, 2048) of every window of the list.

    With flag, also returns the lane saturation flags (windows, antennas).
    """
    s_re, s_im = complex_parts(samples)
    antennas = s_re.shape[0]
    inputs = [lane_inputs(s_re, s_im, w) for w in windows]
    re = np.concatenate([x[0] for x in inputs])
    im = np.concatenate([x[1] for x in inputs])
    b_re, b_im, saturated = fft.fft_bins(re, im, flag=True)
    shape = (len(windows), antennas, FFT_SIZE)
    if flag:
        return b_re.reshape(shape), b_im.reshape(shape), saturated.reshape(shape[:2])
    return b_re.reshape(shape), b_im.reshape(shape)


def signed_band_start(value):
    value = int(value) & 0x7FF
    return value - 2048 if value & 0x400 else value


def core_band(band):
    """band[10:0], signed: the band that the bin and tone formulas and the header use."""
    return signed_band_start(band)


def occasion_descriptor(window, index):
    """Descriptor of occasion `index` of a window. Only the band and the index differ between the
    occasions of a window."""
    desc = dict(DESCRIPTOR_DEFAULTS)
    desc.update(window)
    desc.pop("band", None)
    count = occasion_count(desc["occ_log2"])
    if not 0 <= index < count:
        raise ValueError("occasion %d of a window of %d" % (index, count))
    band = occasion_band(int(desc["format"]), desc["band_start"], index)
    desc.update(occ_index=index, band=band, band_start=band & 0x7FF)
    return desc


def run_window(samples, windows, structure, descriptor):
    """run_core of every occasion of a window, occasion 0 first, from its first descriptor."""
    count = occasion_count(dict(DESCRIPTOR_DEFAULTS, **descriptor)["occ_log2"])
    out = []
    for index in range(count):
        result = run_core(samples, windows, structure, occasion_descriptor(descriptor, index))
        result["occ_index"] = index
        out.append(result)
    return out


def refusal(fmt, band_start, structure):
    """Why the core walks a descriptor as an empty list, or None. A format without rows in the
    bank counts before a band start outside the format 3 range."""
    if not structure.has_rows(fmt):
        return "no rows"
    if not band_served(fmt, band_start):
        return "band"
    return None


def run_core(samples, windows, structure, descriptor=None):
    """Bit-exact core from the captured samples (antennas, frames) to the grid stream.

    A refused descriptor gives no grid, and "refused" holds the cause. The descriptor's "band", where
    given, is the occasion's unwrapped band (the 13-bit field), otherwise "band_start" is taken as
    the 11-bit field.
    """
    desc = dict(DESCRIPTOR_DEFAULTS)
    desc.update(descriptor or {})
    fmt = int(desc["format"])
    band = int(desc["band"]) if "band" in desc else signed_band_start(desc["band_start"])
    refused = refusal(fmt, band, structure)
    if refused:
        return {"grids": [], "refused": refused}
    band_start = core_band(band)

    bins_re, bins_im, window_saturated = transform(samples, windows, flag=True)
    lane_saturated = window_saturated.any(axis=0)
    kept_re, kept_im = combine.kept_bins(bins_re, bins_im, band_start, structure)
    acc_re, acc_im = combine.combine(kept_re, kept_im, windows, band_start, structure,
                                     desc["offsets"][:kept_re.shape[1]], fmt)
    e = correction.block_exponent(acc_re, acc_im)
    m_re, m_im = correction.mantissas(acc_re, acc_im, e)
    g_re, g_im, clipped = correction.correct(m_re, m_im, structure, fmt)
    exponent = correction.header_exponent(e, structure)

    flags = 0
    flags |= FLAG_LINK_ERR if desc["link_err"] else 0
    flags |= FLAG_ZERO_FILL if desc["zero_filled"] else 0
    flags |= FLAG_DROPS if desc["drops"] else 0
    flags |= FLAG_HOST_SOURCE if desc["source"] else 0
    flags |= FLAG_LINK_TRAINED if desc["trained"] else 0
    grids = []
    for antenna in range(g_re.shape[0]):
        grids.append({
            "occasion": desc["occasion"], "sfn": desc["sfn"], "subframe": desc["subframe"],
            "format": desc["format"], "antenna": antenna, "exponent": int(exponent[antenna]),
            "flags": flags | (FLAG_SATURATED if clipped[antenna] else 0)
                     | (FLAG_LANE_SATURATED if lane_saturated[antenna] else 0),
            "band_start": band_start, "link_err": desc["link_err"],
            "drop_count": desc["drop_count"] & 0xFFFF,
            "offset": combine.signed_offset(desc["offsets"][antenna]),
            "occ_index": int(desc["occ_index"]), "occ_log2": int(desc["occ_log2"]),
            "re": g_re[antenna], "im": g_im[antenna],
        })
    return {
        "bins_re": bins_re, "bins_im": bins_im, "kept_re": kept_re, "kept_im": kept_im,
        "acc_re": acc_re, "acc_im": acc_im, "e": e, "m_re": m_re, "m_im": m_im,
        "lane_saturated": lane_saturated, "grids": grids, "refused": None,
    }


def grid_values(grid):
    """Absolute grid (direct transform scale) of one grid record: value * 2^E."""
    return (grid["re"] + 1j * grid["im"]) * 2.0 ** grid["exponent"]
