import math

from .structure import L
from .timing import TONES

CORE_HZ = 49.152e6
REPLAY_SPS = 0.8 * 30.72e6
CYCLE_LIMIT = 4300              # combine cycles per window, under 2 x 2192 per symbol and lane
EBR_WORDS = 512                 # 36-bit words per EBR
ICI_MACS = 4
CAPTURE_MS = {0: 1.0, 1: 3.0, 3: 1.0}
FIRST_REPLAY_MS = {0: 1.0 / 0.8, 1: 3.75, 3: 1.0 / 0.8}

MULTIPLIERS = dict(fft=40, combine_per_lane=12, ici_per_lane=16, lanes=2, device=156)


def second_pass(structure):
    extra = [w for w in structure.windows if w.pass_number == 2]
    if not extra:
        return None
    return min(w.start for w in extra), max(w.start + L for w in extra)


def figures(structure):
    fmt = structure.fmt
    first = [w for w in structure.windows if w.pass_number == 1]
    extra = [w for w in structure.windows if w.pass_number == 2]
    per_window = structure.combine_cycles()
    coefficients = structure.rowclasses * structure.width
    ebr_bank = math.ceil(coefficients / EBR_WORDS)
    ici_cycles = TONES * structure.width * 2 // ICI_MACS
    span = second_pass(structure)
    second_ms = 0.0 if span is None else (span[1] - span[0]) / REPLAY_SPS * 1e3
    occasion_ms = CAPTURE_MS[fmt] + FIRST_REPLAY_MS[fmt] + second_ms
    multipliers = (MULTIPLIERS["fft"] + MULTIPLIERS["lanes"]
                   * (MULTIPLIERS["combine_per_lane"] + MULTIPLIERS["ici_per_lane"]))
    return dict(
        windows_first=len(first), windows_second=len(extra),
        accumulators=structure.accumulators, taps=structure.taps,
        combine_cycles_window=per_window,
        combine_real_time=per_window <= CYCLE_LIMIT,
        combine_cycles=per_window * len(structure.windows),
        width=structure.width, rowclasses=structure.rowclasses,
        coefficients_bank=coefficients, ebr_lane=2 * ebr_bank,
        ici_cycles=ici_cycles, ici_ms=ici_cycles / CORE_HZ * 1e3,
        second_pass=span, second_pass_ms=second_ms,
        replay_end_ms=occasion_ms, multipliers=multipliers,
    )
