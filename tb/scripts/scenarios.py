"""Build the stimulus of a top-level scenario: frame stream, host script, expected packets."""
import argparse
import copy
import json
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model import grid, link, packets, regs, sdram, vectors  # noqa: E402
from prach_model.config import SUBFRAME  # noqa: E402

import rgmii_window  # noqa: E402
import sdram_window  # noqa: E402

FRAME_NS = 1.0e3 / 30.72
FE_START_NS = 1000.0

# Byte addresses of the registers the harness uses, from the register tables of each target.
REGISTERS = {
    "HOST_ID": 0x0000_0000,
    "TOP_RESET": 0x0000_0008,
    "HOST_DROPS": 0x0000_0020,
    "HOST_CLOCKS": 0x0000_000C,
    "HOST_TIMEOUTS": 0x0000_0014,
    "HOST_REFUSED": 0x0000_0018,
    "HOST_FAIL_ADDR": 0x0000_001C,
    "LNK_STATUS": 0x1000_0000,
    "LNK_PROBE": 0x1000_000C,
    "LNK_LOCKS": 0x1000_0010,
    "LNK_UNLOCKS": 0x1000_0014,
    "LNK_BAD_HDR": 0x1000_0018,
    "LNK_POS_ERR": 0x1000_001C,
    "LNK_OCC_BUSY": 0x1000_0020,
    "LNK_WINDOWS": 0x1000_0024,
    "LNK_ABORTS": 0x1000_0028,
    "LNK_OVF": 0x1000_002C,
    "LNK_ZF": 0x1000_0030,
    "LNK_RELOCK": 0x1000_0038,
    "BR_STATUS": 0x2000_0000,
    "SCHED_CTRL": 0x2000_0004,
    "SCHED_BAND": 0x2000_0008,
    "FREQ_OFS01": 0x2000_000C,
    "FREQ_OFS23": 0x2000_001C,
    "WIN_LEN_F0": 0x2000_0010,
    "P2_START_F0": 0x2000_0014,
    "P2_LEN_F0": 0x2000_0018,
    "WIN_LEN_F1": 0x2000_0020,
    "P2_START_F1": 0x2000_0024,
    "P2_LEN_F1": 0x2000_0028,
    "OCC_COUNT": 0x2000_0040,
    "WIN_COUNT": 0x2000_0044,
    "DROP_BUSY": 0x2000_0048,
    "DROP_LINK": 0x2000_004C,
    "DROP_FORMAT": 0x2000_0050,
    "DROP_RESET": 0x2000_0054,
    "DROP_TRAIN": 0x2000_0058,
    "DROP_UNTRAINED": 0x2000_005C,
    "LOAD_CTRL": 0x2000_0060,
    "LOAD_LEN": 0x2000_0064,
    "TIMING": 0x2000_0070,
    "ARM_OCC": 0x2000_0074,
    "LOAD_DATA": 0x2000_F000,
    "CORE_STATUS": 0x3000_0000,
    "CORE_ERRORS": 0x3000_0008,
    "GRIDS_DONE": 0x3000_0010,
    "OCC_DROPPED": 0x3000_0014,
    "NO_ROWS": 0x3000_0020,
    "BAND_REFUSED": 0x3000_0024,
    "WL_ADDR": 0x3000_0040,
    "WL_DATA": 0x3000_0044,
    "WT_ADDR": 0x3000_0048,
    "WT_DATA": 0x3000_004C,
    "H_ADDR": 0x3000_0050,
    "H_DATA": 0x3000_0054,
    "RC_ADDR": 0x3000_0058,
    "RC_DATA": 0x3000_005C,
    "SH0": 0x3000_0060,
    "SH1": 0x3000_0064,
    "SH0_F3": 0x3000_0068,
    "SH1_F3": 0x3000_006C,
    "ROWS_LOADED": 0x3000_0070,
    "WL_COUNT0": 0x3000_0080,
    "WL_COUNT2": 0x3000_0088,
    "ETH_CTRL": 0x4000_0000,
    "ETH_STATUS": 0x4000_0004,
    "ETH_DST_MAC_HI": 0x4000_0008,
    "ETH_DST_MAC_LO": 0x4000_000C,
    "ETH_SRC_MAC_HI": 0x4000_0010,
    "ETH_SRC_MAC_LO": 0x4000_0014,
    "ETH_SRC_IP": 0x4000_0018,
    "ETH_DST_IP": 0x4000_001C,
    "ETH_PORTS": 0x4000_0020,
    "ETH_TX_GRIDS": 0x4000_0028,
    "ETH_TX_CUT": 0x4000_0030,
    "ETH_RX_GOOD": 0x4000_0034,
    "ETH_RX_BAD": 0x4000_0038,
    "TRC_CTRL": 0x5000_0000,
    "TRC_STATUS": 0x5000_0004,
    "TRC_PRE": 0x5000_0008,
    "TRC_MASK0": 0x5000_000C,
    "TRC_MASK1": 0x5000_0010,
    "TRC_MASK2": 0x5000_0014,
    "TRC_MATCH0": 0x5000_0018,
    "TRC_MATCH1": 0x5000_001C,
    "TRC_MATCH2": 0x5000_0020,
    "TRC_DATA": 0x5000_0024,
    "TRC_ADDR": 0x5000_0028,
    "TRC_START": 0x5000_002C,
    "TRC_COUNT": 0x5000_0030,
    "TRC_TRIG_ADDR": 0x5000_0034,
}

# SDRAM SWEEP AND MEMORY TEST
# Bridge words 0x020 to 0x02C, and their fields as (register, shift, width). A field with no
# register is read from the register named in the step.
SDRAM_REGISTERS = {
    "CHIP_TAP_A": 0x2000_0080,
    "CHIP_TAP_B": 0x2000_0084,
    "SWEEP_CTRL": 0x2000_0088,
    "SWEEP_A": 0x2000_008C,
    "SWEEP_B": 0x2000_0090,
    "MEMTEST_CTRL": 0x2000_00A0,
    "MEMTEST_FIRST": 0x2000_00A4,
    "MEMTEST_LAST": 0x2000_00A8,
    "MEMTEST_FAIL": 0x2000_00AC,
    "MEMTEST_DIFF": 0x2000_00B0,
}
REGISTERS.update(SDRAM_REGISTERS)
SDRAM_FIELDS = {
    "tap": (None, 0, 7), "tap_refused": (None, 8, 1),
    "sweep_running": ("SWEEP_CTRL", 0, 1), "sweep_refused": ("SWEEP_CTRL", 1, 1), "sweep_done": ("SWEEP_CTRL", 2, 1),
    "low_edge": (None, 0, 7), "low_found": (None, 7, 1), "high_edge": (None, 8, 7), "high_found": (None, 15, 1),
    "tap_passed": (None, 16, 1), "holds_working_tap": (None, 17, 1), "several_runs": (None, 18, 1),
    "test_running": ("MEMTEST_CTRL", 0, 1), "test_refused": ("MEMTEST_CTRL", 1, 1),
    "test_inverted": ("MEMTEST_CTRL", 2, 1), "test_done": ("MEMTEST_CTRL", 3, 1),
    "test_failed": ("MEMTEST_CTRL", 4, 1), "test_chip": ("MEMTEST_CTRL", 5, 1),
    "fail_address": ("MEMTEST_FAIL", 0, 24), "fail_bit": ("MEMTEST_FAIL", 24, 5),
    "fail_difference": ("MEMTEST_DIFF", 0, 32),
    "busy": ("BR_STATUS", 11, 1),
}


def memtest_pattern(word):
    return (word & 0xFFFFFF) | (~word & 0xFF) << 24


# TOP_RESET bits. The host domain has no soft reset, so the testbench drops the host PLL lock.
RESET_BITS = {"link": 0, "mem": 1, "core": 2, "eth": 3, "ethrx": 4}
RESET_PULSE = 8                  # TOP_RESET bits 12:8 hold the same domains for 64 host cycles

# register read straight after each release, and its expected value (None logs only)
RESET_PROBES = {"link": ("LNK_STATUS", None), "mem": ("SCHED_CTRL", 0), "core": ("GRIDS_DONE", 0),
                "host": ("HOST_ID", 0x50524143), "eth": ("ETH_PORTS", 0xC350C350), "ethrx": ("ETH_RX_GOOD", None)}

# host script markers that tb_top turns into resume pulses for P
MARK_PACKETS = 0x8000            # + packets received
MARK_TIME = 0x4000               # + simulated time in units of 10 us
MARK_HOST_RESET = 0x2000         # + hold in us, host domain reset from the host PLL lock
MARK_STATE = 0x1000              # + sequencer state, + 0x100 + 0x10 x pass for a replay pass
MARK_SDRAM_RANGE = 0x0800        # + line of the scenario's SDRAM ranges, judges the next read
MARK_DESCRIPTOR = 0x0400         # + n, the core takes the descriptor of occasion n of a window
MARK_BUTTON = 0x0200             # + hold in us, the reset button pressed

# sequencer states of the bridge
STATE = {"IDLE": 1, "ARMED": 2, "CAPTURE": 4, "REPLAY": 8, "LOAD": 9}

# registers read at the end of every scenario, the link ones while the front end still sends
LINK_READS = ("LNK_STATUS", "LNK_LOCKS", "LNK_UNLOCKS", "LNK_BAD_HDR", "LNK_POS_ERR", "LNK_OCC_BUSY", "LNK_WINDOWS",
              "LNK_ABORTS", "LNK_OVF", "LNK_ZF", "LNK_PROBE", "LNK_RELOCK")
FINAL_READS = ("OCC_COUNT", "WIN_COUNT", "DROP_BUSY", "DROP_LINK", "DROP_FORMAT", "DROP_RESET", "DROP_TRAIN",
               "DROP_UNTRAINED", "CORE_ERRORS",
               "GRIDS_DONE", "OCC_DROPPED", "NO_ROWS", "BAND_REFUSED", "ETH_TX_GRIDS", "ETH_TX_CUT",
               "ETH_RX_GOOD", "ETH_RX_BAD", "HOST_TIMEOUTS", "HOST_REFUSED", "HOST_DROPS")

# counters of one served occasion with nothing else happening
CLEAN_LINK = {"LNK_STATUS": (0x3, 0x3), "LNK_UNLOCKS": 0, "LNK_BAD_HDR": 0, "LNK_POS_ERR": 0, "LNK_OCC_BUSY": 0,
              "LNK_WINDOWS": 1, "LNK_ABORTS": 0, "LNK_OVF": 0, "LNK_ZF": 0}
CLEAN_FINAL = {"OCC_COUNT": 1, "WIN_COUNT": 1, "DROP_BUSY": 0, "DROP_LINK": 0, "DROP_FORMAT": 0, "DROP_RESET": 0,
               "CORE_ERRORS": 0, "GRIDS_DONE": 2, "OCC_DROPPED": 0, "NO_ROWS": 0, "BAND_REFUSED": 0,
               "ETH_TX_GRIDS": 4, "ETH_TX_CUT": 0,
               "ETH_RX_GOOD": 3, "ETH_RX_BAD": 1, "HOST_TIMEOUTS": 0, "HOST_REFUSED": 0, "HOST_DROPS": 0}

SHORT_PLUSARGS = ["+fe_ppm=80", "+fe_drift_ppm=40", "+fe_drift_us=300", "+osc_ppm=-20", "+usb_stall=20"]

def us(time_us):
    """Frames from an occasion's first frame to a time after it."""
    return int(round(time_us * 30.72))


# TRACE STEPS
# Times are from frame n of the occasion. With the short case a replay runs from about 204 to
# 538 us, the FFT outputs of its two windows from 385 to 468 and 539 to 622 us, and the grid words
# from 1,009 to 1,360 us. TRC_STATUS reads 3 while capturing after the trigger and 6 when done or
# stopped.
TRACE_REPLAY_EOW = (1 << 34, 1 << 34 | 1 << 35)           # last word of pass 0: eow set, pass clear
TRACE_FFT_TAG1 = (1 << 48 | 1024 << 37, 0x3F << 48 | 0x7FF << 37 | 1 << 36)   # tag 1, position 1,024, antenna 0
TRACE_GRID_ANTENNA1 = (1 << 55 | 1 << 52, 1 << 55 | 3 << 52)   # first word of the antenna 1 grid
TRACE_GRID_SENT_LANE1 = (1 << 5, 1 << 5)
TRACE_WINDOW_LAST = (1 << 25, 1 << 25)


def trace_steps(occasion, replay_bus, fft_bus, output_bus, output_match):
    """Three captures on one occasion: replay words, FFT outputs and an output phase bus."""
    return [
        # replay, done 31 entries after the trigger
        ("until", occasion, us(150)), ("trace_arm", replay_bus, 4064) + TRACE_REPLAY_EOW,
        ("until", occasion, us(470)), ("trace_status", 6), ("trace_read", "TRC_TRIG_ADDR", -16, 24),
        ("trace_read", "TRC_START", 0, 4),
        # FFT outputs from the middle of the second window, read while the capture runs, then
        # stopped with the window's last output and read again
        ("until", occasion, us(525)), ("trace_arm", fft_bus, 64) + TRACE_FFT_TAG1,
        ("until", occasion, us(600)), ("trace_status", 3), ("trace_read", "TRC_TRIG_ADDR", -8, 16),
        ("until", occasion, us(680)), ("trace_stop",), ("trace_status", 6), ("trace_read", "TRC_TRIG_ADDR", -8, 16),
        ("trace_read", "TRC_START", 0, 8),
        # output phase, read during the capture, then stopped and read again
        ("until", occasion, us(800)), ("trace_arm", output_bus, 8) + output_match,
        ("until", occasion, us(1365)), ("trace_status", 3), ("trace_read", "TRC_TRIG_ADDR", -8, 12),
        ("until", occasion, us(1420)), ("trace_stop",), ("trace_status", 6), ("trace_read", "TRC_TRIG_ADDR", -8, 12),
    ]


def relock_scenario(count):
    """Windows 1 ms apart from subframe 1 of SFN 17, a relock after each, and the last served.

    The bridge counts every tick, so the served window carries occasion number count, and
    OCC_COUNT equals the reset drops plus the one window served.
    """
    dropped = [{"case": "ci_short", "sfn": 17 + k // 10, "subframe": k % 10, "dropped": True,
                "relock_after": (1000, 300)} for k in range(1, count + 1)]
    last = count + 2
    served = {"case": "ci_short", "sfn": 17 + last // 10, "subframe": last % 10, "occasion": count}
    return {
        "occasions": dropped + [served],
        "start_gap": 6000,
        "steps": [("write", "TOP_RESET", 1 << RESET_BITS["core"])] +
                 [step for k in range(count) for step in
                  (("schedule", k), ("until", k, us(500)), ("read", "LNK_PROBE", 5, 0xFF))] +
                 [("write", "TOP_RESET", 0), ("tables", count), ("schedule", count),
                  ("until", count, 6144 + 200), ("read", "LNK_PROBE", 5, 0xFF), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=count + 1, LNK_WINDOWS=count + 1),
        "final": {"OCC_COUNT": count + 1, "WIN_COUNT": 1, "DROP_LINK": 0, "DROP_FORMAT": 0, "DROP_RESET": count,
                  "CORE_ERRORS": 0,
                  "GRIDS_DONE": 2, "ETH_TX_GRIDS": 4, "ETH_TX_CUT": 0, "HOST_TIMEOUTS": 0},
        "plusargs": ["+fe_ppm=-60", "+fe_drift_ppm=30", "+fe_drift_us=500"],
        "link_resets": count,
        "latency": True,
    }


# replay of both passes of one full-size occasion, in us, with room for the handshake
REPLAY_US = {0: 2300, 1: 5900, 3: 2300}


def rate_scenario(case, sfn, subframe, frames, count, ppm, occasions_log2=0, period_log2=0, ticks_per_window=1,
                  overrides=None):
    """Windows of one full-size case at the shortest period that serves them, each bit-exact.

    A window comes every 2^period_log2 radio frames and holds 2^occasions_log2 occasions. With
    ticks_per_window above 1 the schedule ticks that many times per window, and the ticks between
    windows arrive while the bridge still replays and are busy drops of the whole count. The enable
    is cleared inside the last capture, so the timing copy raises no further tick while the last
    grids leave after the stream has ended.
    """
    fmt = vectors.load_case(case)["format"]
    size = 1 << occasions_log2
    spacing = ticks_per_window << period_log2
    occasions, last, dropped, reads = [], 0, 0, []
    for k in range(count):
        last = len(occasions)
        occasions.append(dict(overrides or {}, case=case, sfn=sfn + k * spacing, subframe=subframe,
                              occasion=size * (k + dropped), period_log2=period_log2,
                              offset=sfn % (1 << period_log2), occasions_log2=occasions_log2))
        for tick in range(1, ticks_per_window if k < count - 1 else 1):
            dropped += 1
            reads += [("until", len(occasions), us(100)), ("read", "DROP_BUSY", size * dropped)]
            occasions.append({"filler": True, "dropped": True, "format": fmt, "subframe": subframe,
                              "sfn": sfn + k * spacing + (tick << period_log2), "band_start": 0,
                              "occasions_log2": occasions_log2})
    final = dict(CLEAN_FINAL, OCC_COUNT=size * (count + dropped), WIN_COUNT=size * count, DROP_BUSY=size * dropped,
                 HOST_DROPS=size * dropped, GRIDS_DONE=2 * size * count, ETH_TX_GRIDS=4 * size * count)
    if size > 1:
        final.update(DROP_TRAIN=0, DROP_UNTRAINED=0)
    return {
        "occasions": occasions,
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0)] + reads +
                 [("until", last, 1000), ("write", "SCHED_CTRL", fmt << 1 | subframe << 4),
                  ("until", last, frames + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_WINDOWS=count, LNK_OCC_BUSY=None if dropped else 0),
        "final": final,
        "plusargs": ["+fe_ppm=%d" % ppm],
        "processing_us": 9000 + (size - 1) * REPLAY_US[fmt],
        "rates": True,
        "full": True,
    }


# PHY REFERENCE STOPPED IN RESET
ETH_PULSE = 1 << (RESET_PULSE + RESET_BITS["eth"])
ETH_CLOCKS_UP = (0x803, 0x803)            # HOST_CLOCKS: both PLLs locked, target 4 crossing up
PHY_RELOCK_NS = 20000                     # pulse, 10 us without reference, relock, with room
PHY_START_US = 40                         # configuration to the first target 4 access, with room
ETH_RESET_READS = [("read", "ETH_CTRL", 0), ("read", "ETH_DST_IP", 0xC0A80101), ("read", "ETH_PORTS", 0xC350C350),
                   ("read", "ETH_TX_GRIDS", 0)]


# LINK RESET WHILE ARMED
LINK_HELD = 1 << RESET_BITS["link"]
LINK_PULSE = 1 << (RESET_PULSE + RESET_BITS["link"])

# The pulse write is queued this far ahead of frame n at the pins. The write reaches TOP_RESET
# 0.27 us later, so the 1.07 us pulse covers frame n and the tick of the timing copy after it
# with about 0.48 us to spare on either side.
LINK_PULSE_LEAD = 750

# BR_STATUS as (value, mask): state, SDRAMs ready, copy valid, link locked, arm_req, crossings up
BR_ARMED_LINK_DOWN = (0x3B2, 0x3FF)
BR_IDLE_LINK_DOWN = (0x331, 0x3FF)
BR_ARMED_LINK_UP = (0x3F2, 0x3FF)

# LNK_STATUS as (value, mask): locked, pos_valid, no window open, arm state seen, FIFO write sides up
LINK_SEEN = (0x303, 0x3C3)


# Occasions are cases of the model with overrides, in the order their descriptors leave the
# bridge. A live occasion starts at subframe 1 or later, because the bridge arms only after a
# radio frame marker and the marker comes 2,000 frames after the stream starts. The steps make
# the host script. "until" waits for a frame of an occasion, counted from its first frame.
# host_load, trace, config_in_flight, freq_offset and mem_reset_window run in the full set only,
# for the CI time. CI keeps shorter cases of their features (load_cancel, trace_bus7, arm_withdraw,
# the offsets in resets and mem_reset), but a served host load, the format 1 offsets and the window
# model's memory reset case are then seen in the full set only.
SCENARIOS = {
    "normal": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": CLEAN_FINAL,
        "plusargs": SHORT_PLUSARGS,
    },
    # The case's lost clock in the lead-in is left to the relock scenario, because a lost clock
    # costs 33 us of qualification and the window would open unlocked.
    "header_errors": {
        "occasions": [{"case": "ci_neg", "subframe": 1, "occasion": 0,
                       "impairments": {"header_errors": {"1000": 256}, "slips": {"3000": 1}}}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, 6144 + 200), ("link_checks",)],
        "link_final": {"LNK_STATUS": (0x3, 0x3), "LNK_POS_ERR": 0, "LNK_WINDOWS": 1, "LNK_ABORTS": 0, "LNK_OVF": 0},
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=-100"],
    },
    "slip": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0,
                       "impairments": {"slips": {"3000": -1, "5000": 1},
                                       "header_errors": {"4100": 4096}}}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, 6144 + 200), ("link_checks",)],
        "link_final": {"LNK_STATUS": (0x3, 0x3), "LNK_POS_ERR": 0, "LNK_WINDOWS": 1, "LNK_ABORTS": 0, "LNK_OVF": 0},
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=100", "+fe_skew_ps=40"],
    },
    # A lost clock after each window but the last, so that every lock captures a window. The core
    # is held in reset meanwhile, so those windows end as reset drops at the descriptor, and the
    # last is served. CI runs four relocks and the full set ten.
    "relock": relock_scenario(4),
    # Two live occasions fall during a host load and are busy drops. The loaded window is served,
    # then the next live window must match from its first frame.
    # The file is loaded with the frequency offsets of the schedule written before the load starts,
    # and the schedule written during the load, offsets included, must not reach the loaded window.
    "host_load": {
        "full": True,    # full set only, for the CI time
        "occasions": [{"case": "ci_short", "subframe": 2, "dropped": True,
                       "freq_offsets": [2048, -1500, 333, -2048]},
                      {"case": "ci_short", "subframe": 4, "dropped": True,
                       "freq_offsets": [-700, 900, -4096, 1200]},
                      {"case": "ci_short", "subframe": 2, "occasion": 0, "load": True,
                       "freq_offsets": [2048, -1500, 333, -2048]},
                      {"case": "ci_short", "subframe": 7, "occasion": 2,
                       "freq_offsets": [-300, 0, 1024, 600]}],
        "steps": [("tables", 0), ("schedule", 0), ("load", 2, "first"), ("until", 0, 100), ("schedule", 1),
                  ("until", 1, 100), ("schedule", 3), ("load", 2, "rest"), ("until", 3, 6144 + 200),
                  ("link_checks",)],
        # the link knows only the schedule of its last arm, so it sees the first drop and not the second
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_OCC_BUSY=1),
        "final": dict(CLEAN_FINAL, OCC_COUNT=3, WIN_COUNT=2, DROP_BUSY=2, GRIDS_DONE=4, ETH_TX_GRIDS=8, LOAD_CTRL=0,
                      HOST_DROPS=2),
        "plusargs": ["+usb_stall=10"],
    },
    # Each domain alone in reset while traffic runs, with +reset_monitor following every release to
    # its first cycle. The Ethernet RX reset falls inside a received frame, the host reset (USB
    # clock held) has a read waiting in the FIFO, and the core reset cuts the second window in
    # replay. The third window must be exact with the tables the core kept, and with the frequency
    # offsets written for the second, which the core reset leaves in the memory domain.
    "resets": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0, "freq_offsets": [2048, -2048, 700, -700]},
                      {"case": "ci_short", "subframe": 3, "dropped": True, "freq_offsets": [-1000, 1000, 2047, -4096]},
                      {"case": "ci_short", "subframe": 5, "occasion": 2, "freq_offsets": [-1000, 1000, 2047, -4096]}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, us(1450)),
                  ("reset", "eth", 0), ("network",), ("until", 0, us(1520)), ("reset", "ethrx", 2000),
                  ("usb_clock_stop", 3000), ("reset", "link", 0), ("schedule", 1),
                  ("until", 1, 6144 + 2000), ("reset", "core", 0), ("core_restore", 0), ("offsets_read", 1),
                  ("schedule_kept", 2), ("until", 2, 6144 + 200),
                  ("link_checks",)],
        "link_final": {"LNK_STATUS": (0x3, 0x3), "LNK_LOCKS": 1, "LNK_BAD_HDR": 0, "LNK_POS_ERR": 0,
                       "LNK_WINDOWS": 2, "LNK_ABORTS": 0, "LNK_OVF": 0, "LNK_ZF": 0},
        "final": {"OCC_COUNT": 3, "WIN_COUNT": 2, "DROP_BUSY": 0, "DROP_LINK": 0, "DROP_FORMAT": 0, "DROP_RESET": 1,
                  "CORE_ERRORS": 0, "GRIDS_DONE": 2, "ETH_TX_GRIDS": 4, "ETH_TX_CUT": 0, "ETH_RX_BAD": 1,
                  "HOST_TIMEOUTS": 0, "HOST_DROPS": 1},
        "plusargs": ["+fe_ppm=80", "+fe_drift_ppm=40", "+fe_drift_us=300", "+osc_ppm=-20",
                     "+phy_rx_frames=12", "+phy_rx_bytes=1400", "+phy_rx_gap_us=0.2", "+phy_rx_bad=0",
                     "+reset_monitor=3d"],
        "phy_rx_at": (0, 1490),
        "link_resets": 1,
        "latency": True,
    },
    # A memory reset in the replay of the second window. The register port is read around the
    # release, and the third window, in the same radio frame, must be served from the timing the
    # link still holds. The bridge counters restart, so its drop count is 0 again. The reset also
    # clears the frequency offsets, which the third schedule does not write.
    "mem_reset": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0, "freq_offsets": [-2048, 2048, -1, 1]},
                      {"case": "ci_short", "subframe": 3, "cut": {"served": 0, "grids": 0},
                       "freq_offsets": [1111, -1111, 2048, -2048]},
                      {"case": "ci_short", "subframe": 6, "occasion": 0, "memory_reset": True,
                       "freq_offsets": [0, 0, 0, 0]}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, us(700)), ("schedule", 1),
                  ("until", 1, 6144 + 2000), ("reset", "mem", 0), ("read", "BR_STATUS"),
                  ("read", "SCHED_CTRL", 0), ("offsets_read", "zero"), ("until", 1, us(500)), ("schedule_kept", 2),
                  ("until", 2, 6144 + 200), ("link_checks",)],
        "link_final": {"LNK_STATUS": (0x3, 0x3), "LNK_LOCKS": 1, "LNK_BAD_HDR": 0, "LNK_POS_ERR": 0,
                       "LNK_WINDOWS": 3, "LNK_ABORTS": 0, "LNK_ZF": 0},
        "final": {"OCC_COUNT": 1, "WIN_COUNT": 1, "CORE_ERRORS": 0, "GRIDS_DONE": 4, "ETH_TX_GRIDS": 8,
                  "HOST_TIMEOUTS": 0},
        "plusargs": ["+fe_ppm=-40", "+reset_monitor=2"],
    },
    # Every probe bus is captured with a trigger inside an occasion and read back over USB during
    # the capture and after it. check_trace.py compares each entry with the probe log.
    "trace": {
        "full": True,    # full set only, for the CI time
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0},
                      {"case": "ci_short", "subframe": 3, "occasion": 1},
                      {"case": "ci_short", "subframe": 5, "occasion": 2}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0)] +
                 trace_steps(0, 0, 2, 5, TRACE_GRID_ANTENNA1) + [("schedule", 1)] +
                 trace_steps(1, 1, 3, 6, TRACE_GRID_SENT_LANE1) + [("schedule", 2)] +
                 [("until", 2, us(150)), ("trace_arm", 4, 2) + TRACE_WINDOW_LAST,
                  ("until", 2, us(545)), ("trace_status", 3), ("trace_read", "TRC_START", 0, 3),
                  ("until", 2, us(600)), ("trace_stop",), ("trace_status", 6), ("trace_read", "TRC_START", 0, 3),
                  ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_WINDOWS=3),
        "final": dict(CLEAN_FINAL, OCC_COUNT=3, WIN_COUNT=3, GRIDS_DONE=6, ETH_TX_GRIDS=12),
        "tail": 40000,
        "plusargs": ["+fe_ppm=40", "+osc_ppm=-10"],
        "trace": True,
    },
    # The combine's accumulator updates are bus 7. The trigger takes any sample, so an occasion
    # must trigger it.
    "trace_bus7": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, us(150)), ("trace_arm", 7, 8, 0, 0),
                  ("until", 0, us(700)), ("trace_status", 2, 2), ("trace_read", "TRC_TRIG_ADDR", -8, 12),
                  ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": CLEAN_FINAL,
        "tail": 30000,
        "trace": True,
    },
    "relock_full": dict(relock_scenario(10), full=True, processing_us=2500),
    # A load cancelled part way and five refused loads, each answered in LOAD_CTRL, around a live
    # occasion that must then be exact. The refusals and the cancel while armed withdraw the arm.
    # Format 2 is refused for its format, and format 3 only for a length past the window maximum.
    "load_cancel": {
        "occasions": [{"case": "ci_short", "subframe": 3, "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("write", "SCHED_CTRL", 2 << 1), ("refuse_load", 6144),
                  ("write", "SCHED_CTRL", 3 << 1), ("refuse_load", 92161), ("write", "SCHED_CTRL", 0),
                  ("schedule", 0), ("state", "ARMED"), ("refuse_load", 0), ("refuse_load", 92161),
                  ("refuse_load", 5000), ("write", "LOAD_CTRL", 0), ("read", "LOAD_CTRL", 0),
                  ("lines", ["D 3000"]), ("state", "ARMED"), ("load_cancel", 0, 2), ("state", "ARMED"),
                  ("read", "WIN_COUNT", 0), ("read", "DROP_BUSY", 0), ("read", "DROP_FORMAT", 0),
                  ("read", "DROP_RESET", 0), ("until", 0, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": dict(CLEAN_FINAL, LOAD_CTRL=0),
        "plusargs": SHORT_PLUSARGS,
    },
    # Link register reads around and inside lost forwarded clocks. Six short losses are each placed
    # a little later against a read, so that one read is in flight at a stop. The long loss covers
    # the tick of occasion 0, a link drop read back during the loss, and ends 2,000 frames before
    # occasion 1, which must be exact. The clock has no drift, so the stop times are known, and the
    # long loss stays under one gap word (65,535 frames), because a split gap would return the
    # clock for one frame.
    "clock_loss_host": {
        "occasions": [{"filler": True, "dropped": True, "format": 0, "subframe": 3, "sfn": 17,
                       "band_start": 460, "win_len": 6144, "p2_start": 3448, "p2_len": 2048},
                      {"case": "ci_short", "subframe": 5, "occasion": 1}],
        "outages": [(0, -80000 + 2500 * k, 300) for k in range(6)] + [(0, -500, 61440 - 1500)],
        "start_gap": 6000,
        "steps": [("lines", ["T 256"])] +
                 [step for k in range(6) for step in
                  (("until_stop", k, 200 + 50 * k), ("lines", ["E -1", "RL %08x" % 0x1000_0000]),
                   ("lines", ["E 1", "RL %08x" % 0x1000_0000]))] +
                 [("tables", 1), ("schedule", 0), ("state", "ARMED"),
                  ("until_stop", 6, 250), ("lines", ["E -1", "RL %08x" % 0x1000_0000]),
                  ("lines", ["E 1", "RL %08x" % 0x1000_0004, "E 1", "RL %08x" % 0x1000_0010]),
                  ("read", "HOST_CLOCKS", 0, 0x4), ("until", 0, 1200),
                  ("read", "DROP_LINK", 1), ("read", "OCC_COUNT", 1), ("read", "DROP_BUSY", 0),
                  ("read", "HOST_DROPS", 1), ("state", "IDLE"), ("schedule", 1),
                  ("lines", ["E 1", "RL %08x" % 0x1000_0000]), ("state", "IDLE"), ("lines", ["T 0"]),
                  ("until", 1, 6144 + 200), ("read", "HOST_CLOCKS", 0x4, 0x4), ("link_checks",)],
        "link_final": {"LNK_STATUS": (0x3, 0x3), "LNK_POS_ERR": 0, "LNK_WINDOWS": 1, "LNK_ABORTS": 0,
                       "LNK_OVF": 0, "LNK_ZF": 0},
        "final": dict(CLEAN_FINAL, OCC_COUNT=2, DROP_LINK=1, HOST_DROPS=1, HOST_TIMEOUTS=None),
        "plusargs": ["+fe_ppm=-40", "+osc_ppm=30", "+relock_limit_us=1000", "+expect_inflight=1"],
    },
    # Lost clocks of 300 and 900 us inside two format 1 captures abort them as link drops, read
    # back during each loss. The third occasion loses lock for 20 frames inside its window, which
    # are zero-filled, and must be exact. The 3 ms windows are aborted 2,000 frames in, so only their
    # start is simulated.
    "outages": {
        "occasions": [{"filler": True, "dropped": True, "format": 1, "subframe": 1, "sfn": 17,
                       "band_start": 460},
                      {"filler": True, "dropped": True, "format": 1, "subframe": 3, "sfn": 17,
                       "band_start": 460},
                      {"case": "ci_short", "subframe": 5, "occasion": 2,
                       "impairments": {"header_errors": {str(3000 + k): 0x8000 for k in range(20)}}}],
        "outages": [(0, 2000, 9216), (1, 2000, 27648)],
        "start_gap": 6000,
        "steps": [("schedule", 0), ("until", 0, 1000), ("state", "CAPTURE"), ("schedule", 1),
                  ("until", 0, 5000), ("read", "DROP_LINK", 1), ("lines", ["E 1", "RL %08x" % 0x1000_0000]),
                  ("state", "IDLE"), ("tables", 2), ("until", 1, 1000), ("state", "CAPTURE"), ("schedule", 2),
                  ("until", 1, 20000), ("read", "DROP_LINK", 2), ("read", "HOST_DROPS", 2),
                  ("until", 2, 6144 + 200), ("link_checks",)],
        "link_final": {"LNK_STATUS": (0x3, 0x3), "LNK_POS_ERR": 0, "LNK_WINDOWS": 3, "LNK_ABORTS": 0,
                       "LNK_OVF": 0},
        "final": dict(CLEAN_FINAL, OCC_COUNT=3, DROP_LINK=2, HOST_DROPS=2, HOST_TIMEOUTS=1),
        "plusargs": SHORT_PLUSARGS,
    },
    # Every schedule field is written while armed (the arm is withdrawn and taken again), during the
    # capture and during both replay passes of occasion 0, and the table bank in use is written
    # during replay, during the next arm while the correction still holds it, and during the next
    # replay. Each window must match the schedule it was armed with. Once occasion 0 is armed with its
    # own frequency offsets, decoy offsets are written alone. They must neither withdraw the arm nor
    # reach the occasion.
    "config_in_flight": {
        "full": True,    # full set only, for the CI time
        "occasions": [{"case": "ci_short", "subframe": 3, "occasion": 0, "freq_offsets": [1, -1, 2047, -2048]},
                      {"case": "ci_short", "subframe": 5, "occasion": 1, "bank": 1, "band_start": -36,
                       "capture_frames": 5000, "period_log2": 1, "offset": 1,
                       "freq_offsets": [-2048, 4095, -4096, 555]},
                      {"case": "ci_short", "subframe": 7, "occasion": 2, "band_start": 100,
                       "freq_offsets": [0, 0, -300, 2048]}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("tables", 1), ("every_field", "arm"), ("state", "ARMED"),
                  ("every_field", 0), ("state", "ARMED"), ("offsets", "capture"), ("offsets_read", "capture"),
                  ("state", "ARMED"),
                  ("until", 0, 1000), ("state", "CAPTURE"), ("every_field", "capture"), ("state", "CAPTURE"),
                  ("until", 0, 6144 + 1000), ("state", "REPLAY", 0), ("every_field", "arm"),
                  ("bank_busy", 0, 0), ("state", "REPLAY", 0),
                  ("until", 0, 6144 + 8300), ("state", "REPLAY", 1), ("every_field", 1), ("state", "REPLAY", 1),
                  ("until", 0, 6144 + 12000), ("state", "ARMED"), ("bank_busy", 0, 0), ("every_field", 1),
                  ("state", "ARMED"),
                  ("until", 1, 1000), ("state", "CAPTURE"), ("every_field", 2), ("state", "CAPTURE"),
                  ("until", 1, 5000 + 1000), ("state", "REPLAY", 0), ("bank_busy", 1, 1), ("every_field", 2),
                  ("state", "REPLAY", 0),
                  ("until", 2, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_WINDOWS=3),
        "final": dict(CLEAN_FINAL, OCC_COUNT=3, WIN_COUNT=3, GRIDS_DONE=6, ETH_TX_GRIDS=12),
        "plusargs": SHORT_PLUSARGS,
    },
    # Four different frequency offsets in each format, the corners of the accuracy range among them.
    # The format 1 capture holds windows of both sequences and the first, whose centre lies before
    # the sequence start, and so covers every turn. The registers are read back after each schedule.
    "freq_offset": {
        "full": True,    # full set only, for the CI time
        "occasions": [{"case": "ci_offset", "subframe": 3, "occasion": 0},
                      {"case": "ci_offset_f1", "subframe": 5, "occasion": 1}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("tables", 1), ("schedule", 0), ("offsets_read", 0), ("state", "ARMED"),
                  ("until", 0, us(700)), ("schedule", 1), ("offsets_read", 1), ("state", "ARMED"),
                  ("until", 1, 29408 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_WINDOWS=2),
        "final": dict(CLEAN_FINAL, OCC_COUNT=2, WIN_COUNT=2, GRIDS_DONE=4, ETH_TX_GRIDS=8),
        "plusargs": ["+fe_ppm=-30", "+fe_drift_ppm=20", "+fe_drift_us=400", "+osc_ppm=15", "+usb_stall=10"],
    },
    # A PHY that stops its reference 200 ns after RESET_N falls and starts it 10 us after the
    # release. A pulse of the Ethernet TX reset then stops the PLL's input, and the domain must come
    # back once the PLL has relocked. The access sent behind the pulse ends at its time-out, target 4
    # answers from its reset values afterwards, and the grids leave once the host has set it up again.
    # The receive frames come after the reset.
    "phy_reset": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0}],
        "start_gap": 8000,
        "steps": [("read", "HOST_CLOCKS", *ETH_CLOCKS_UP), ("write", "ETH_DST_IP", 0xC0A80102),
                  ("read", "ETH_DST_IP", 0xC0A80102), ("write", "TOP_RESET", ETH_PULSE),
                  ("lines", ["E 1", "RL %08x" % REGISTERS["ETH_PORTS"]]),
                  ("read", "HOST_FAIL_ADDR", REGISTERS["ETH_PORTS"]), ("lines", ["D %d" % PHY_RELOCK_NS]),
                  ("read", "HOST_CLOCKS", *ETH_CLOCKS_UP)] + ETH_RESET_READS +
                 [("network",), ("tables", 0), ("schedule", 0), ("until", 0, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": dict(CLEAN_FINAL, HOST_REFUSED=1),
        "plusargs": SHORT_PLUSARGS + ["+phy_ref_stop_from=1", "+phy_ref_stops=1", "+phy_rx_start_us=100"],
    },
    # The same PHY from configuration, so the Ethernet PLL starts without a reference. The host waits
    # for the domain before its first access to target 4.
    "phy_reset_start": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0}],
        "start_gap": 8000,
        "network_at_start": False,
        "steps": [("lines", ["M %d" % (MARK_TIME + PHY_START_US // 10), "P"]),
                  ("read", "HOST_CLOCKS", *ETH_CLOCKS_UP)] + ETH_RESET_READS +
                 [("network",), ("tables", 0), ("schedule", 0), ("until", 0, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": CLEAN_FINAL,
        "plusargs": SHORT_PLUSARGS + ["+phy_ref_stop_from=0", "+phy_ref_stops=1", "+phy_rx_start_us=100"],
    },
    # Receive frames of every kind the receiver judges, sent while the grids leave.
    "eth_rx": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0}],
        "start_gap": 6000,
        "steps": [("read", "ETH_RX_GOOD", 0), ("read", "ETH_RX_BAD", 0), ("tables", 0), ("schedule", 0),
                  ("until", 0, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": dict(CLEAN_FINAL, ETH_RX_GOOD=10, ETH_RX_BAD=10),
        "plusargs": SHORT_PLUSARGS + ["+phy_rx_start_us=2440", "+phy_rx_gap_us=1", "+phy_rx_frames=20",
                                      "+phy_rx_bad=42002", "+phy_rx_er=10104", "+phy_rx_nosfd=208",
                                      "+phy_rx_short=810", "+phy_rx_min=81020", "+phy_rx_long=4040"],
    },
    # A memory reset inside an open capture window. The bridge restarts its counters and waits for
    # the next radio frame marker, and the occasion one radio frame later must be exact from frame n.
    # The forwarded clock is stopped for most of the wait, which only saves simulation time.
    "mem_reset_window": {
        "full": True,    # full set only, for the CI time
        "occasions": [{"case": "ci_short", "subframe": 1, "dropped": True},
                      {"case": "ci_short", "subframe": 1, "sfn": 18, "occasion": 0, "after_mem_reset": True}],
        "start_gap": 6000,
        "outages": [(0, 8000, 307200 - 30720 - 28000)],
        "steps": [("tables", 1), ("schedule", 0), ("until", 0, 2000), ("state", "CAPTURE"),
                  ("reset", "mem", 2000), ("schedule", 1), ("until", 1, 6144 + 200), ("link_checks",)],
        "link_final": {"LNK_STATUS": (0x3, 0x3), "LNK_POS_ERR": 0, "LNK_WINDOWS": 2},
        "final": dict(CLEAN_FINAL, OCC_COUNT=1, WIN_COUNT=1),
        "plusargs": SHORT_PLUSARGS,
    },
    # A schedule write lands a few memory cycles after an arm, which the window model found could
    # leave a window that nobody captures. The arm is timed by the return of a lost clock, when the
    # sequencer arms as soon as the capture crossing is up (33.75 us later). Twelve writes are
    # queued 25 ns apart, which spans the 130 ns by which the host path latency was seen to vary
    # between runs, so some land a few cycles after the arm. Only one window may open, and the
    # occasion after them must be exact.
    "arm_withdraw": {
        "occasions": [{"case": "ci_short", "subframe": 3, "occasion": 0}],
        "outages": [(0, -80000 + 2500 * k, 300) for k in range(12)],
        "start_gap": 6000,
        "steps": [("schedule", 0)] +
                 [step for k in range(12) for step in
                  (("until_stop", k, -2000), ("write", "SCHED_BAND", 460), ("lines", ["D 1000"]), ("state", "IDLE"),
                   ("until_return", k, 33300 + 25 * k), ("write", "SCHED_BAND", 460))] +
                 [("lines", ["D 5000"]), ("state", "ARMED"), ("tables", 0), ("until", 0, 6144 + 200),
                  ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=None),
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=-40", "+osc_ppm=30", "+quick_withdraw=8"],
    },
    # The link domain reset while the bridge is armed. Occasion 0 meets a TOP_RESET pulse centred
    # on its frame n and occasion 2 a held bit set on the 10 us step after frame n - 20 us and
    # cleared past the armed tick's time-out, and both must be link drops with no window.
    # Occasion 1 is armed through a held bit with a withdrawal inside it and through a pulse, both
    # released well before frame n, and occasion 3 follows the held drop with no reset. Both must
    # be exact. The link counters restart at every link reset, so they count from the last one.
    "link_reset_armed": {
        "occasions": [{"case": "ci_short", "subframe": 1, "seed": 21, "dropped": True},
                      {"case": "ci_short", "subframe": 2, "seed": 22, "occasion": 1},
                      {"case": "ci_short", "subframe": 3, "seed": 23, "dropped": True},
                      {"case": "ci_short", "subframe": 4, "seed": 24, "occasion": 3}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("state", "ARMED"),
                  ("until_frame", 0, 0, LINK_PULSE_LEAD), ("write", "TOP_RESET", LINK_PULSE),
                  ("read", "BR_STATUS", *BR_ARMED_LINK_DOWN), ("lines", ["D 5000"]),
                  ("read", "LNK_STATUS", *LINK_SEEN),
                  ("until", 0, us(100)), ("read", "DROP_LINK", 1), ("read", "OCC_COUNT", 1), ("read", "WIN_COUNT", 0),
                  ("schedule", 1), ("lines", ["D 3000"]), ("state", "ARMED"),

                  ("until", 1, -us(80)), ("write", "TOP_RESET", LINK_HELD), ("state", "ARMED"),
                  ("read", "BR_STATUS", *BR_ARMED_LINK_DOWN), ("write", "SCHED_BAND", 460), ("lines", ["D 1000"]),
                  ("state", "IDLE"), ("read", "BR_STATUS", *BR_IDLE_LINK_DOWN),
                  ("until", 1, -us(50)), ("write", "TOP_RESET", 0), ("lines", ["D 5000"]), ("state", "ARMED"),
                  ("read", "BR_STATUS", *BR_ARMED_LINK_UP), ("read", "LNK_STATUS", *LINK_SEEN),
                  ("until", 1, -us(25)), ("write", "TOP_RESET", LINK_PULSE), ("read", "BR_STATUS", *BR_ARMED_LINK_DOWN),
                  ("lines", ["D 5000"]), ("read", "LNK_STATUS", *LINK_SEEN),
                  ("until", 1, us(300)), ("schedule", 2),

                  ("until", 2, -us(20)), ("write", "TOP_RESET", LINK_HELD), ("state", "ARMED"),
                  ("read", "BR_STATUS", *BR_ARMED_LINK_DOWN),
                  ("until", 2, us(40)), ("state", "IDLE"), ("read", "BR_STATUS", *BR_IDLE_LINK_DOWN),
                  ("read", "DROP_LINK", 2), ("read", "OCC_COUNT", 3), ("read", "WIN_COUNT", 1),
                  ("write", "TOP_RESET", 0), ("lines", ["D 5000"]), ("state", "ARMED"),
                  ("read", "LNK_STATUS", *LINK_SEEN),
                  ("until", 2, us(100)), ("schedule", 3), ("lines", ["D 3000"]), ("state", "ARMED"),
                  ("until", 3, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": dict(CLEAN_FINAL, OCC_COUNT=4, WIN_COUNT=2, DROP_LINK=2, GRIDS_DONE=4, ETH_TX_GRIDS=8,
                      HOST_DROPS=2),
        "plusargs": ["+fe_ppm=-40", "+osc_ppm=30", "+link_reset_armed=4", "+link_reset_ticks=2"],
    },
    "full_f0": {
        "occasions": [{"case": "f0_full", "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, 30720 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=50"],
        "processing_us": 4500,
        "full": True,
    },
    "full_f1": {
        "occasions": [{"case": "f1_full", "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, 92160 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=-60"],
        "processing_us": 9000,
        "full": True,
    },
    # Full-size occasions with four offsets each, judged against the direct transform of their
    # samples with the offsets removed.
    "full_f0_offset": {
        "occasions": [{"case": "f0_offset", "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("offsets_read", 0), ("until", 0, 30720 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=-50"],
        "processing_us": 4500,
        "direct_limit_db": -35.0,
        "full": True,
    },
    "full_f1_offset": {
        "occasions": [{"case": "f1_offset", "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("offsets_read", 0), ("until", 0, 92160 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=60"],
        "processing_us": 9000,
        "direct_limit_db": -35.0,
        "full": True,
    },
    # The long form of "outages": a full format 1 occasion with 20 frames zero-filled, then lost
    # clocks of 300 us 1.5 ms into a format 1 capture and of 900 us 2.5 ms into the next, then an
    # occasion in bank 1 that must be exact.
    "outages_full": {
        "occasions": [{"case": "f1_full", "subframe": 1, "occasion": 0,
                       "impairments": {"header_errors": {str(46080 + k): 0x8000 for k in range(20)}}},
                      {"filler": True, "dropped": True, "format": 1, "subframe": 1, "sfn": 802, "band_start": -300},
                      {"filler": True, "dropped": True, "format": 1, "subframe": 4, "sfn": 802, "band_start": -300},
                      {"case": "ci_short", "subframe": 8, "sfn": 802, "occasion": 3, "bank": 1}],
        "outages": [(1, 46080, 9216), (2, 76800, 27648)],
        "start_gap": 6000,
        "steps": [("schedule", 0), ("tables", 0), ("tables", 3), ("until", 0, 92160 + 200), ("schedule", 1),
                  ("until", 1, 46080 + 3000), ("read", "DROP_LINK", 1), ("state", "IDLE"), ("schedule", 2),
                  ("until", 2, 76800 + 20000), ("read", "DROP_LINK", 2), ("schedule", 3),
                  ("until", 3, 6144 + 200), ("link_checks",)],
        "link_final": {"LNK_STATUS": (0x3, 0x3), "LNK_POS_ERR": 0, "LNK_WINDOWS": 4, "LNK_ABORTS": 0,
                       "LNK_OVF": 0},
        "final": dict(CLEAN_FINAL, OCC_COUNT=4, WIN_COUNT=2, DROP_LINK=2, GRIDS_DONE=4, ETH_TX_GRIDS=8,
                      HOST_DROPS=2),
        "plusargs": ["+fe_ppm=50", "+fe_drift_ppm=30", "+fe_drift_us=700"],
        "processing_us": 4000,
        "full": True,
    },
    # Back-to-back occasions of the longest window of each format at the shortest period, with the
    # SDRAM and replay port activity logged for check_rates.py. The front end runs fast, so the
    # period is a little under 10 ms.
    # run by name in make rates only, which judges them
    "rate_f0": dict(rate_scenario("f0_full", 40, 1, 30720, 4, 50), by_name=True),
    "rate_f1": dict(rate_scenario("f1_full", 801, 4, 92160, 4, 100), by_name=True),
}


# FORMAT 3
# ROWS_LOADED bits: bank 0 formats 0 and 1, bank 0 format 3, then the same for bank 1.
ROWS_BANK0_F01, ROWS_BANK0_F3, ROWS_BANK1_F01, ROWS_BANK1_F3 = 1, 2, 4, 8


def next_after(occasion, step):
    """Steps that wait until a short occasion is in replay, then write the next schedule."""
    return [("until", occasion, us(700)), ("schedule", step)]


# A refused occasion is captured and replayed as usual, but walked as an empty list: each lane
# counts OCC_DROPPED and flags its next grid, and NO_ROWS or BAND_REFUSED counts the descriptor.
FORMAT3_SCENARIOS = {
    "ci_f3_short": {
        "occasions": [{"case": "ci_f3_short", "subframe": 1, "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("read", "ROWS_LOADED", ROWS_BANK0_F3), ("shift_read", 0), ("schedule", 0),
                  ("until", 0, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": CLEAN_FINAL,
        "plusargs": SHORT_PLUSARGS,
    },
    "ci_f3_offset": {
        "occasions": [{"case": "ci_f3_offset", "subframe": 1, "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("offsets_read", 0), ("until", 0, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=-30", "+fe_drift_ppm=20", "+fe_drift_us=400", "+osc_ppm=15", "+usb_stall=10"],
    },
    # Full-size occasions at both ends of the band start range, judged against the direct
    # transform too, the second with the offset registers at both ends of their range.
    "f3_full": {
        "occasions": [{"case": "f3_full", "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, 30720 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=-40"],
        "processing_us": 4500,
        "direct_limit_db": -35.0,
        "full": True,
    },
    "f3_offset": {
        "occasions": [{"case": "f3_offset", "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("offsets_read", 0), ("until", 0, 30720 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=60"],
        "processing_us": 4500,
        "direct_limit_db": -35.0,
        "full": True,
    },
    "rate_f3": dict(rate_scenario("f3_full", 60, 1, 30720, 4, 50), by_name=True),
    # Formats 0, 3, 1 and 3 in turn. Bank 0 holds formats 0 and 3 and bank 1 formats 1 and 3, and
    # bank 1 is loaded while bank 0 serves.
    "f3_mixed": {
        "occasions": [{"case": "ci_short", "subframe": 3, "occasion": 0},
                      {"case": "ci_f3_short", "subframe": 5, "occasion": 1},
                      {"case": "ci_offset_f1", "subframe": 7, "occasion": 2},
                      {"case": "ci_f3_offset", "sfn": 18, "subframe": 1, "occasion": 3, "bank": 1,
                       "band_start": -1016}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("tables", 1), ("read", "ROWS_LOADED", ROWS_BANK0_F01 | ROWS_BANK0_F3),
                  ("schedule", 0)] + next_after(0, 1) + [("tables", 2), ("tables", 3)] + next_after(1, 2) +
                 [("until", 2, 29408 + 200), ("schedule", 3), ("until", 3, 6144 + 200), ("link_checks",),
                  ("read", "ROWS_LOADED", ROWS_BANK0_F01 | ROWS_BANK0_F3 | ROWS_BANK1_F01 | ROWS_BANK1_F3),
                  ("shift_read", 1), ("shift_read", 3)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_WINDOWS=4),
        "final": dict(CLEAN_FINAL, OCC_COUNT=4, WIN_COUNT=4, GRIDS_DONE=8, ETH_TX_GRIDS=16),
        "plusargs": ["+fe_ppm=40", "+osc_ppm=-15"],
        "full": True,
    },
    # Formats 0 and 3 in turn on bank 0, format 3 loaded first, so that format 0's row-class map is
    # the one in the bank. Format 0 keeps its band start wrap (1000).
    "f3_alternate": {
        "occasions": [{"case": "ci_short", "subframe": 3, "occasion": 0},
                      {"case": "ci_f3_short", "subframe": 5, "occasion": 1},
                      {"case": "ci_short", "subframe": 7, "occasion": 2, "band_start": 1000, "seed": 41},
                      {"case": "ci_f3_short", "subframe": 9, "occasion": 3, "band_start": 728, "seed": 42}],
        "start_gap": 6000,
        "steps": [("tables", 1), ("tables", 0), ("read", "ROWS_LOADED", ROWS_BANK0_F01 | ROWS_BANK0_F3),
                  ("schedule", 0)] + next_after(0, 1) + next_after(1, 2) + next_after(2, 3) +
                 [("until", 3, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_WINDOWS=4),
        "final": dict(CLEAN_FINAL, OCC_COUNT=4, WIN_COUNT=4, GRIDS_DONE=8, ETH_TX_GRIDS=16),
        "plusargs": ["+fe_ppm=-70", "+osc_ppm=25", "+usb_stall=10"],
        "full": True,
    },
    # Bank 0 holds format 3 only and bank 1 format 0 only. Format 3 on bank 1 is refused for its
    # rows, with its band start inside the range and outside it (counted in NO_ROWS alone), and
    # format 0 on bank 0 is refused too. The occasion after them is served.
    "f3_no_rows": {
        "occasions": [{"case": "ci_f3_short", "subframe": 3, "occasion": 0, "bank": 1, "refused": True},
                      {"case": "ci_f3_short", "subframe": 5, "occasion": 1, "bank": 1, "band_start": 1000,
                       "refused": True},
                      {"case": "ci_short", "subframe": 7, "occasion": 2, "refused": True},
                      {"case": "ci_f3_short", "subframe": 9, "occasion": 3, "seed": 43}],
        "start_gap": 6000,
        "steps": [("tables", 3), ("tables_case", "ci_short", 1),
                  ("read", "ROWS_LOADED", ROWS_BANK0_F3 | ROWS_BANK1_F01), ("schedule", 0),
                  ("until", 0, us(700)), ("read", "NO_ROWS", 1), ("read", "OCC_DROPPED", 2), ("schedule", 1),
                  ("until", 1, us(700)), ("read", "NO_ROWS", 2), ("read", "BAND_REFUSED", 0), ("schedule", 2),
                  ("until", 2, us(700)), ("read", "NO_ROWS", 3), ("read", "GRIDS_DONE", 0), ("schedule", 3),
                  ("until", 3, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_WINDOWS=4),
        "final": dict(CLEAN_FINAL, OCC_COUNT=4, WIN_COUNT=4, OCC_DROPPED=6, NO_ROWS=3, BAND_REFUSED=0),
        "plusargs": ["+fe_ppm=30", "+usb_stall=10"],
        "full": True,
    },
    # Band starts one past each end of the format 3 range are refused, and the low end is served.
    "f3_band_refused": {
        "occasions": [{"case": "ci_f3_short", "subframe": 3, "occasion": 0, "band_start": 729, "refused": True},
                      {"case": "ci_f3_short", "subframe": 5, "occasion": 1, "band_start": -1017, "refused": True},
                      {"case": "ci_f3_short", "subframe": 7, "occasion": 2, "band_start": -1016, "seed": 44}],
        "start_gap": 6000,
        "steps": [("tables", 2), ("schedule", 0),
                  ("until", 0, us(700)), ("read", "BAND_REFUSED", 1), ("read", "OCC_DROPPED", 2), ("schedule", 1),
                  ("until", 1, us(700)), ("read", "BAND_REFUSED", 2), ("read", "NO_ROWS", 0), ("schedule", 2),
                  ("until", 2, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_WINDOWS=3),
        "final": dict(CLEAN_FINAL, OCC_COUNT=3, WIN_COUNT=3, OCC_DROPPED=4, BAND_REFUSED=2),
        "plusargs": ["+fe_ppm=-20", "+osc_ppm=10"],
        "full": True,
    },
    # A format 2 schedule is never armed and its tick counts in DROP_FORMAT. Format 3 is served after it.
    "format2_drop": {
        "occasions": [{"filler": True, "dropped": True, "format": 2, "subframe": 3, "sfn": 17, "band_start": 460},
                      {"case": "ci_f3_short", "subframe": 5, "occasion": 1}],
        "start_gap": 6000,
        "steps": [("tables", 1), ("schedule", 0), ("until", 0, 1000), ("read", "DROP_FORMAT", 1),
                  ("read", "WIN_COUNT", 0), ("read", "OCC_COUNT", 1), ("state", "IDLE"), ("schedule", 1),
                  ("until", 1, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": dict(CLEAN_FINAL, OCC_COUNT=2, DROP_FORMAT=1, HOST_DROPS=1),
        "plusargs": ["+fe_ppm=20"],
        "full": True,
    },
    # A live format 3 occasion, then a host-loaded format 3 file of 30,720 frames with the format 0
    # second pass, on bank 1, which holds the full list. The schedule is disabled first, so no tick
    # falls during the load, and the load is requested once the replay has ended, because LOAD_DATA
    # words that wait out the host's time-out in a full load FIFO are lost.
    "f3_load": {
        "occasions": [{"case": "ci_f3_short", "subframe": 1, "occasion": 0},
                      {"case": "f3_full", "occasion": 1, "bank": 1, "load": True}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, 6144 + 200), ("link_checks",), ("tables", 1),
                  ("schedule_off", 1), ("until", 0, us(1000)), ("state", "IDLE"), ("load", 1, "first"),
                  ("load", 1, "rest")],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": dict(CLEAN_FINAL, WIN_COUNT=2, GRIDS_DONE=4, ETH_TX_GRIDS=8, LOAD_CTRL=0),
        "plusargs": ["+fe_ppm=-10", "+usb_stall=10"],
        "processing_us": 30000,
        "full": True,
    },
}
SCENARIOS.update(FORMAT3_SCENARIOS)


# FREQUENCY-MULTIPLEXED OCCASIONS
# A window of M occasions is replayed once per occasion, and the grids of occasion n carry n and
# log2 M in their header. Every counter counts occasions, so the final reads balance OCC_COUNT
# against WIN_COUNT and the six drop counters.
FDM_FINAL = dict(CLEAN_FINAL, DROP_TRAIN=0, DROP_UNTRAINED=0)


def fdm_overrides(name, occasions_log2):
    """Overrides that give a case fewer occasions: the count and the first entries of its
    per-occasion antennas."""
    case = vectors.load_case(name)
    return {"occasions_log2": occasions_log2, "occasion_antennas": case["occasion_antennas"][:1 << occasions_log2]}


def fdm_full(name, **changes):
    """One full-size window of several occasions, each bit-exact and judged against the direct
    transform of its own band.

    The enable is cleared after the capture, because the replays outlast the next radio frame,
    whose tick would find the stream ended and count a link drop. The final reads wait for the last
    replay, because the grids of the served occasions can all have left while refused ones at the
    end of the window are still replayed.
    """
    case = vectors.load_case(name)
    size = 1 << case["occasions_log2"]
    frames = 92160 if case["format"] == 1 else 30720
    scenario = {
        "occasions": [{"case": name, "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("schedule_read", 0), ("offsets_read", 0),
                  ("until", 0, frames + 200), ("control", 0, {"enable": 0}), ("link_checks",),
                  ("until", 0, frames + us(size * REPLAY_US[case["format"]])), ("state", "IDLE")],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": dict(FDM_FINAL, OCC_COUNT=size, WIN_COUNT=size, GRIDS_DONE=2 * size, ETH_TX_GRIDS=4 * size),
        "processing_us": (9000 if case["format"] == 1 else 4500) + (size - 1) * REPLAY_US[case["format"]],
        "direct_limit_db": -35.0,
        "full": True,
    }
    scenario.update(changes)
    return scenario


FDM_SCENARIOS = {
    # Two occasions of a short window, the second 72 bins up and wrapped past bin 1,023.
    "fdm_short": {
        "occasions": [{"case": "ci_fdm2", "subframe": 1, "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("schedule_read", 0), ("until", 0, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": dict(FDM_FINAL, OCC_COUNT=2, WIN_COUNT=2, GRIDS_DONE=4, ETH_TX_GRIDS=8),
        "plusargs": SHORT_PLUSARGS,
    },
    # A core reset 100 us into the replay of occasion 1 of 4. Occasion 0 was replayed to the end and
    # counts in WIN_COUNT, but the reset ends its correction, so none of the window's grids leave.
    # The cut adds the three occasions left to DROP_RESET, and the next window is served.
    "fdm_cut": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0, "occasions_log2": 2,
                       "cut": {"served": 1, "grids": 0, "core_reset": True}},
                      {"case": "ci_short", "subframe": 3, "occasion": 4, "seed": 48}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("schedule_read", 0), ("descriptor", 1), ("lines", ["D 100000"]),
                  ("reset", "core", 0), ("core_restore", 0), ("read", "DROP_RESET", 3), ("read", "WIN_COUNT", 1),
                  ("read", "OCC_COUNT", 4), ("read", "HOST_DROPS", 3), ("schedule", 1), ("until", 1, 6144 + 200),
                  ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_WINDOWS=2),
        "final": dict(FDM_FINAL, OCC_COUNT=5, WIN_COUNT=2, DROP_RESET=3, HOST_DROPS=3, GRIDS_DONE=2,
                      ETH_TX_GRIDS=4),
        "plusargs": SHORT_PLUSARGS,
    },
    "fdm_f0_full": fdm_full("f0_fdm8", plusargs=["+fe_ppm=50"]),
    "fdm_f3_full": fdm_full("f3_fdm4", plusargs=["+fe_ppm=-40"]),
    "fdm_f1_full": fdm_full("f1_fdm2", plusargs=["+fe_ppm=-60"]),
    # Format 3 bands past 728: from band start 0 occasions 3 to 7 (864 to 2,016), from 500 occasions
    # 1 to 3 (788, 1,076 and 1,364). An 11-bit sum would wrap 4 to 7 and 2 and 3 back into -1,016 to
    # 728 and serve them. Each is walked as an empty list, and the served occasions are bit-exact.
    "fdm_f3_refused8": fdm_full("f3_fdm8_refused", direct_limit_db=None, plusargs=["+fe_ppm=30"],
                                final=dict(FDM_FINAL, OCC_COUNT=8, WIN_COUNT=8, GRIDS_DONE=6, ETH_TX_GRIDS=12,
                                           OCC_DROPPED=10, BAND_REFUSED=5)),
    "fdm_f3_refused4": fdm_full("f3_fdm4_refused", direct_limit_db=None, plusargs=["+fe_ppm=-20"],
                                final=dict(FDM_FINAL, OCC_COUNT=4, WIN_COUNT=4, GRIDS_DONE=2, ETH_TX_GRIDS=4,
                                           OCC_DROPPED=6, BAND_REFUSED=3)),
    # The count goes 8, 1, 2 from window to window. Window 0 is armed with two occasions and its
    # count is then written to eight while armed, so it must be replayed eight times. A count of one
    # written during its capture must not reach it, and a schedule of two written during its replay
    # ticks while the bridge is busy, a busy drop of two.
    "fdm_modes": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0, "occasions_log2": 3},
                      {"filler": True, "dropped": True, "format": 0, "subframe": 3, "sfn": 17, "band_start": 460,
                       "occasions_log2": 1},
                      {"case": "ci_short", "subframe": 9, "occasion": 10, "seed": 49},
                      {"case": "ci_fdm2", "sfn": 18, "subframe": 1, "occasion": 11}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule_as", 0, {"occasions_log2": 1}), ("state", "ARMED"),
                  ("schedule", 0), ("state", "ARMED"), ("schedule_read", 0),
                  ("until", 0, 1000), ("state", "CAPTURE"), ("schedule_as", 0, {"occasions_log2": 0}),
                  ("state", "CAPTURE"), ("until", 0, us(700)), ("schedule", 1),
                  ("until", 1, us(100)), ("read", "DROP_BUSY", 2), ("read", "OCC_COUNT", 10), ("schedule", 2),
                  ("until", 2, -us(100)), ("state", "ARMED"), ("until", 2, us(700)), ("schedule", 3),
                  ("until", 3, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_WINDOWS=3, LNK_OCC_BUSY=None),
        "final": dict(FDM_FINAL, OCC_COUNT=13, WIN_COUNT=11, DROP_BUSY=2, HOST_DROPS=2, GRIDS_DONE=22,
                      ETH_TX_GRIDS=44),
        "plusargs": ["+fe_ppm=-30", "+osc_ppm=15", "+usb_stall=10"],
        "full": True,
    },
    # A core reset 1.5 ms into the replay of occasion 2 of 4 full-size ones: occasions 0 and 1 have
    # left (eight grids), 2 is cut and 3 never replays, so DROP_RESET adds 2. The next window is
    # served with its own tables and zero offsets, which the core reset leaves as window 0 set them.
    "fdm_core_reset": {
        "occasions": [dict(fdm_overrides("f0_fdm8", 2), case="f0_fdm8", occasion=0,
                           cut={"served": 2, "grids": 2, "core_reset": True}),
                      {"case": "ci_fdm2", "sfn": 41, "subframe": 1, "occasion": 4, "freq_offsets": [0, 0, 0, 0]}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("descriptor", 2), ("lines", ["D 1500000"]),
                  ("reset", "core", 0), ("core_restore", 0), ("read", "DROP_RESET", 2), ("read", "WIN_COUNT", 2),
                  ("read", "OCC_COUNT", 4), ("tables", 1), ("schedule", 1), ("until", 1, 6144 + 200),
                  ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_WINDOWS=2),
        "final": dict(FDM_FINAL, OCC_COUNT=6, WIN_COUNT=4, DROP_RESET=2, HOST_DROPS=2, GRIDS_DONE=4,
                      ETH_TX_GRIDS=16),
        "plusargs": ["+fe_ppm=50", "+reset_monitor=4"],
        "full": True,
    },
    # A memory reset 100 us into the replay of occasion 1 of 4. The core pads and drops occasion 1,
    # occasion 0's grids still leave, and the bridge counters start again from 0. The next window, in
    # the same radio frame, is served from the timing the link still holds.
    "fdm_mem_reset": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0, "occasions_log2": 2,
                       "cut": {"served": 1, "grids": 1}},
                      {"case": "ci_fdm2", "subframe": 3, "occasion": 0, "memory_reset": True}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("descriptor", 1), ("lines", ["D 100000"]), ("reset", "mem", 0),
                  ("read", "BR_STATUS"), ("read", "OCC_COUNT", 0), ("read", "WIN_COUNT", 0), ("schedule", 1),
                  ("until", 1, 6144 + 200), ("link_checks",)],
        "link_final": {"LNK_STATUS": (0x3, 0x3), "LNK_LOCKS": 1, "LNK_BAD_HDR": 0, "LNK_POS_ERR": 0,
                       "LNK_WINDOWS": 2, "LNK_ABORTS": 0, "LNK_ZF": 0},
        "final": dict(FDM_FINAL, OCC_COUNT=2, WIN_COUNT=2, GRIDS_DONE=6, ETH_TX_GRIDS=12, OCC_DROPPED=2,
                      HOST_DROPS=None),
        "plusargs": ["+fe_ppm=-40", "+reset_monitor=2"],
        "full": True,
    },
    # A lost clock of 6,000 frames 2,000 frames into the capture of a window of four occasions: a
    # link drop of four, read back during the loss. The next window must be exact.
    "fdm_outage": {
        "occasions": [{"filler": True, "dropped": True, "format": 0, "subframe": 1, "sfn": 17, "band_start": 460,
                       "win_len": 6144, "p2_start": 3448, "p2_len": 2048, "occasions_log2": 2},
                      {"case": "ci_fdm2", "subframe": 3, "occasion": 4}],
        "outages": [(0, 2000, 6000)],
        "start_gap": 6000,
        "steps": [("tables", 1), ("schedule", 0), ("until", 0, 1000), ("state", "CAPTURE"), ("until", 0, 5000),
                  ("read", "DROP_LINK", 4), ("read", "OCC_COUNT", 4), ("read", "WIN_COUNT", 0),
                  ("read", "HOST_DROPS", 4), ("state", "IDLE"), ("schedule", 1), ("until", 1, 6144 + 200),
                  ("link_checks",)],
        "link_final": {"LNK_STATUS": (0x3, 0x3), "LNK_POS_ERR": 0, "LNK_WINDOWS": 2, "LNK_ABORTS": 0,
                       "LNK_OVF": 0},
        "final": dict(FDM_FINAL, OCC_COUNT=6, WIN_COUNT=2, DROP_LINK=4, HOST_DROPS=4, GRIDS_DONE=4, ETH_TX_GRIDS=8),
        "plusargs": SHORT_PLUSARGS,
        "full": True,
    },
    # A host-loaded file of two occasions after a live window. The count is latched when the load
    # starts, so a count of eight written during the load must not reach it. The load adds nothing
    # to OCC_COUNT and both replays to WIN_COUNT.
    "fdm_load": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0},
                      {"case": "ci_fdm2", "occasion": 1, "load": True}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, 6144 + 200), ("link_checks",), ("schedule_off", 1),
                  ("until", 0, us(1500)), ("state", "IDLE"), ("load", 1, "first"),
                  ("control", 1, {"occasions_log2": 3, "enable": 0}),
                  ("load", 1, "rest")],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": dict(FDM_FINAL, OCC_COUNT=1, WIN_COUNT=3, GRIDS_DONE=6, ETH_TX_GRIDS=12, LOAD_CTRL=0),
        "plusargs": ["+fe_ppm=-10", "+usb_stall=10"],
        "processing_us": 15000,
        "full": True,
    },
    # The USB clock stops for 30 us after four blocks of a file of two occasions, so the host PLL
    # unlocks and the host domain resets during the load. The cut file is a reset drop of two, and
    # the next live window carries those two in its drop count. The pause lets the last block's page
    # reach SDRAM first, because a cut that meets a page write finds the channels busy.
    "fdm_load_host_reset": {
        "occasions": [{"case": "ci_fdm2", "occasion": 0, "load": True, "dropped": True},
                      {"case": "ci_fdm2", "subframe": 2, "occasion": 0, "seed": 50}],
        "start_gap": 6000,
        "steps": [("tables", 1), ("schedule_off", 0), ("load", 0, 4), ("lines", ["D 10000"]), ("state", "LOAD"),
                  ("usb_clock_stop", 30000), ("read", "DROP_RESET", 2), ("read", "HOST_DROPS", 2),
                  ("read", "LOAD_CTRL", 0), ("read", "OCC_COUNT", 0), ("state", "IDLE"), ("schedule", 1),
                  ("until", 1, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": dict(FDM_FINAL, OCC_COUNT=2, WIN_COUNT=2, DROP_RESET=2, HOST_DROPS=2, GRIDS_DONE=4, ETH_TX_GRIDS=8,
                      LOAD_CTRL=0),
        "plusargs": ["+fe_ppm=-20", "+usb_stall=10"],
    },
    # Rates of windows of several occasions at the shortest period the specification's table gives
    # them, and eight occasions every 10 ms, where every other tick is a busy drop of eight. Run by
    # name in make rates only, which judges them.
    "rate_f0_fdm4": dict(rate_scenario("f0_fdm8", 40, 1, 30720, 4, 50, occasions_log2=2,
                                       overrides=fdm_overrides("f0_fdm8", 2)), by_name=True),
    "rate_f0_fdm8": dict(rate_scenario("f0_fdm8", 40, 1, 30720, 4, 50, occasions_log2=3, period_log2=1),
                         by_name=True),
    "rate_f1_fdm2": dict(rate_scenario("f1_fdm2", 801, 4, 92160, 4, 100, occasions_log2=1, period_log2=1),
                         by_name=True),
    "rate_f0_fdm8_busy": dict(rate_scenario("f0_fdm8", 40, 1, 30720, 4, 50, occasions_log2=3, ticks_per_window=2),
                              by_name=True),
}
SCENARIOS.update(FDM_SCENARIOS)


# SDRAM SCENARIOS

def field_read(name, value, register=None):
    """A read of one field of the SDRAM table, compared under its mask."""
    default, shift, width = SDRAM_FIELDS[name]
    mask = ((1 << width) - 1) << shift
    return ("read", register or default, (value << shift) & mask, mask)


def edge_reads(corner):
    """The sweep result of both chips against the expectation of the corner. A found edge is judged
    by the testbench inside its tolerance (marker 0x0800 + line), a missing one must read as not found."""
    expected = sdram_window.expected_edges(*corner)
    steps, ranges = [], []
    for register in ("SWEEP_A", "SWEEP_B"):
        steps += [field_read("tap_passed", 1, register), field_read("holds_working_tap", 1, register),
                  field_read("several_runs", 0, register)]
        for side in ("low", "high"):
            steps.append(field_read(side + "_found", int(expected[side + "_found"]), register))
            if expected[side + "_found"]:
                low, high = sdram_window.edge_range(expected[side])
                _, shift, width = SDRAM_FIELDS[side + "_edge"]
                steps += [("lines", ["D 1", "M %d" % (MARK_SDRAM_RANGE + len(ranges))]), ("read", register),
                          ("lines", ["D 1", "M 0"])]
                ranges.append((shift, width, low, high))
    return steps, ranges


def taps_restored():
    """Both chip clock taps back at the budget tap, with no refused write."""
    return [field_read(name, value, register) for register in ("CHIP_TAP_A", "CHIP_TAP_B")
            for name, value in (("tap", sdram_window.BUDGET_TAP), ("tap_refused", 0))]


def corner_plusargs(corner, tolerate=False):
    plusargs = ["+sdram_tco_ns=%.1f" % corner[0], "+sdram_tac_ns=%.1f" % corner[1]]
    if tolerate:
        expected = sdram_window.expected_edges(*corner)
        failing = expected["low_found"] or expected["high_found"]
        plusargs += ["+sdram_tolerate", "+sdram_faults_expected=%d" % (3 if failing else 0)]
    return plusargs


# an arm that no tick will reach soon: subframe 9 of every sixteenth radio frame, offset 5
DECOY_ARM = 1 | 9 << 4 | 4 << 8 | 5 << 12


def corner_scenario(corner, full):
    """One occasion captured and replayed bit-exact at the budget tap, at a board corner."""
    return {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=40"] + corner_plusargs(corner),
        "full": full,
    }


def sweep_scenario(corner):
    """A sweep at a corner, its edges judged, then an occasion bit-exact at the restored taps."""
    edges, ranges = edge_reads(corner)
    return {
        "occasions": [{"case": "ci_short", "subframe": 5, "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("until", 0, -us(4500)), ("write", "SWEEP_CTRL", 1), field_read("busy", 1),
                  ("until", 0, -us(1500)), field_read("sweep_done", 1), field_read("sweep_running", 0),
                  field_read("sweep_refused", 0), field_read("busy", 0)] + edges + taps_restored() +
                 [("schedule", 0), ("until", 0, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=-40"] + corner_plusargs(corner, tolerate=True),
        "sdram_ranges": ranges,
        "full": True,
    }


def memtest_ns(first, last):
    """Longest time of a memory test of words first to last: both passes with the commands and read
    return of every burst, the refreshes and the hand-over of the pins."""
    bursts = (last >> 9) - (first >> 9) + 1
    cycles = 2 * (last - first + 1) + 40 * bursts + 400
    return int(cycles * 1.02 * 1000.0 / 122.88) + 20000


def memtest_scenario(first, last, fault_plusargs, expected, refuse, full=False):
    """A memory test of words first to last of both chips with at most one planted fault, and the
    first failure it reports as (chip, word, bit, difference). No occasion is scheduled, because a
    planted fault would corrupt it, so the scenario expects no grids."""
    window = [("write", "MEMTEST_FIRST", first), ("write", "MEMTEST_LAST", last)]
    lead_ns = 400000 if refuse else MEMTEST_LEAD_NS
    steps = [("lines", ["D %d" % lead_ns])]
    if refuse:
        steps += [("write", "SCHED_CTRL", DECOY_ARM), ("state", "ARMED")] + window + \
                 [("write", "MEMTEST_CTRL", 1), ("lines", ["D 2000"]), field_read("test_refused", 1),
                  field_read("test_running", 0), field_read("busy", 0), ("state", "ARMED"),
                  ("write", "SCHED_CTRL", 0), ("lines", ["D 2000"]), ("state", "IDLE")]
    steps += window + [("write", "MEMTEST_CTRL", 1), ("lines", ["D 1000"]), field_read("test_running", 1),
                       field_read("busy", 1), field_read("test_refused", 0), field_read("test_inverted", 0)]
    wait_ns = memtest_ns(first, last)
    steps += [("lines", ["D %d" % min(100000000, wait_ns - part) for part in range(0, wait_ns, 100000000)])]
    steps += [field_read("test_done", 1), field_read("test_running", 0), field_read("busy", 0)]
    if expected is None:
        steps += [field_read("test_failed", 0), ("read", "MEMTEST_FAIL", 0), ("read", "MEMTEST_DIFF", 0)]
    else:
        chip, word, bit, difference = expected
        steps += [field_read("test_failed", 1), field_read("test_chip", chip), field_read("fail_address", word),
                  field_read("fail_bit", bit), field_read("fail_difference", difference)]
    return {
        "occasions": [{"case": "ci_short", "subframe": 1, "dropped": True}],
        "start_gap": 6000,
        "steps": steps,
        "final": {"DROP_BUSY": 0, "HOST_TIMEOUTS": 0},
        "plusargs": fault_plusargs,
        "processing_us": 2500 + (lead_ns + wait_ns) // 1000,
        "no_grids": True,
        "full": full,
    }


def memtest_failure(chip, first, last, **fault):
    word, bit, difference = sdram_window.first_failure(first, last, memtest_pattern, **fault)
    return chip, word, bit, difference


# LINE FAULTS
# A fault on a line shows only where two words of the range land on one location, and the nearest
# such words are 2^k apart, k being the word address bit that the line carries as a row or bank
# bit. Each range reaches into a block of 2^(k+1) words, 2^(k+2) for a short so that both lines
# start low, and ends 768 words into the block's second 2^k words, which land on its first. It
# starts 256 words below the block, where no word lands on another, so the first failure is the
# block's first word. The block is the highest one that holds the range, so the upper rows are
# stored and reported. Ranges from A5 on (over 2^16 words) take two minutes or more each and run in
# the full set. Those from A10 on (over 2^21 words) take 50 minutes to two hours each and run by name
# only (make sdram-lines).
MEMTEST_LEAD_NS = 260000         # past the controllers' 203 us power-up wait
MEMTEST_CI_WORDS = 1 << 16
MEMTEST_FULL_WORDS = 1 << 21


def line_bit(line):
    return 11 + line if line < 13 else line - 4


def line_range(line, block_bits):
    span = 1 << line_bit(line)
    block = span << block_bits
    base = (0x1000000 - span - 0x300) // block * block
    return base - 0x100 if base else 0x100, base + span + 0x2FF


def line_scenario(chip, fault, plusargs):
    """A memory test whose range reaches one planted line fault of one chip."""
    line = fault["short"][0] if "short" in fault else fault["stuck_line"][0]
    first, last = line_range(line, 2 if "short" in fault else 1)
    expected = sdram_window.memory_test(first, last, memtest_pattern, {chip: fault})
    scenario = memtest_scenario(first, last, plusargs, expected, refuse=False,
                                full=last - first + 1 > MEMTEST_CI_WORDS)
    if last - first + 1 > MEMTEST_FULL_WORDS:
        scenario["by_name"] = True
    return scenario


# from the top line down, so that in the full set, where they start before the scenarios with
# figures, the longest start first
LINE_SCENARIOS = {}
for line in reversed(range(sdram_window.LINES)):
    name = sdram_window.line_name(line).lower()
    for chip, level in ((0, 0), (1, 1)):
        LINE_SCENARIOS["sdram_memtest_%s_%s" % (name, ("low", "high")[level])] = line_scenario(
            chip, {"stuck_line": (line, level)},
            ["+sdram_line_stuck_chip=%d" % chip, "+sdram_line_stuck=%d" % line,
             "+sdram_line_stuck_value=%d" % level])
    if line not in (12, 14):
        chip = line % 2
        LINE_SCENARIOS["sdram_memtest_%s_%s" % (name, sdram_window.line_name(line + 1).lower())] = line_scenario(
            chip, {"short": (line, line + 1)},
            ["+sdram_short_chip=%d" % chip, "+sdram_short_low=%d" % line, "+sdram_short_high=%d" % (line + 1)])

# The whole range in parts of 2^21 words run side by side (make sdram-memtest).
MEMTEST_PARTS = 8
MEMTEST_FULL = {"sdram_memtest_full_%d" % part: dict(
    memtest_scenario(part << 21, ((part + 1) << 21) - 1, [], None, refuse=False, full=True), by_name=True)
    for part in range(MEMTEST_PARTS)}


# The CI range starts and ends inside a page, so the first and last bursts are short. It reaches
# row 1 of banks 0 and 1, which the short moves onto words of row 0 inside the range.
MEMTEST_FIRST, MEMTEST_LAST = 0x000100, 0x000A7F
STUCK = (1, 9, 0)                 # chip B, DQ9 stuck low
SHORT = (0, 0, 4)                 # chip A, A0 and A4 shorted

SDRAM_SCENARIOS = {
    "sdram_corner_tco55_tac60": corner_scenario((5.5, 6.0), False),
    "sdram_corner_tco35_tac50": corner_scenario((3.5, 5.0), False),
    # The sweep is refused while armed. While it runs the bridge shows busy and the occasion that
    # falls in it is a busy drop. The next one is served at the taps the sweep restored.
    "sdram_sweep": {
        "occasions": [{"case": "ci_short", "subframe": 2, "dropped": True},
                      {"case": "ci_short", "subframe": 8, "occasion": 1}],
        "start_gap": 6000,
        "steps": [("tables", 1), ("until", 0, -us(1000)), ("write", "SCHED_CTRL", DECOY_ARM), ("state", "ARMED"),
                  ("write", "SWEEP_CTRL", 1),
                  ("lines", ["D 2000"]), field_read("sweep_refused", 1), field_read("sweep_running", 0),
                  field_read("sweep_done", 0), field_read("busy", 0), ("state", "ARMED"), ("write", "SCHED_CTRL", 0),
                  ("lines", ["D 2000"]), ("state", "IDLE"),
                  ("until", 0, -us(100)), ("write", "SWEEP_CTRL", 1), ("lines", ["D 2000"]),
                  field_read("sweep_refused", 0), field_read("sweep_running", 1), field_read("busy", 1),
                  ("schedule", 0), ("until", 0, us(50)), field_read("busy", 1), ("read", "DROP_BUSY", 1),
                  ("read", "WIN_COUNT", 0),
                  ("until", 0, us(4000)), field_read("sweep_done", 1), field_read("sweep_running", 0),
                  field_read("busy", 0)] +
                 edge_reads((4.5, 6.0))[0] + taps_restored() +
                 [("schedule", 1), ("until", 1, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_OCC_BUSY=None),
        "final": dict(CLEAN_FINAL, OCC_COUNT=2, DROP_BUSY=1, HOST_DROPS=1),
        "plusargs": ["+fe_ppm=30"] + corner_plusargs((4.5, 6.0), tolerate=True),
        "sdram_ranges": edge_reads((4.5, 6.0))[1],
    },
    "sdram_memtest_stuck": memtest_scenario(
        MEMTEST_FIRST, MEMTEST_LAST, ["+sdram_stuck_chip=%d" % STUCK[0], "+sdram_stuck_bit=%d" % STUCK[1],
                                      "+sdram_stuck_value=%d" % STUCK[2]],
        memtest_failure(STUCK[0], MEMTEST_FIRST, MEMTEST_LAST, stuck=STUCK[1:]), refuse=True),
    "sdram_memtest_short": memtest_scenario(
        MEMTEST_FIRST, MEMTEST_LAST, ["+sdram_short_chip=%d" % SHORT[0], "+sdram_short_low=%d" % SHORT[1],
                                      "+sdram_short_high=%d" % SHORT[2]],
        memtest_failure(SHORT[0], MEMTEST_FIRST, MEMTEST_LAST, short=SHORT[1:]), refuse=False),
}
SDRAM_SCENARIOS.update(LINE_SCENARIOS)
SDRAM_SCENARIOS.update(MEMTEST_FULL)
for corner in sdram_window.CORNERS:
    name = "sdram_corner_" + sdram_window.corner_name(*corner)
    if name not in SDRAM_SCENARIOS:
        SDRAM_SCENARIOS[name] = corner_scenario(corner, True)
    SDRAM_SCENARIOS["sdram_sweep_" + sdram_window.corner_name(*corner)] = sweep_scenario(corner)
SCENARIOS.update(SDRAM_SCENARIOS)


# SELF-TEST MEMORIES AND RGMII RECEIVE DELAY
SELF_TEST_REGISTERS = {"HOST_VERSION": 0x0000_0004, "HOST_TEST_HIGH": 0x0000_0024, "ETH_RX_DELAY": 0x4000_0048}
SELF_TEST_REGISTERS.update({"TEST_RAM%d" % n: 0x0000_0800 + 4 * n for n in range(512)})
SELF_TEST_REGISTERS.update({"TEST_ROM%d" % n: 0x0000_1000 + 4 * n for n in range(512)})
REGISTERS.update(SELF_TEST_REGISTERS)

# TEST_ROM readings in the tools' own row order, as HOST_TEST_HIGH and word, from the
# specification's reading table
ROM_READINGS = {0x000: 0x9_3DDDE4BB, 0x001: 0x3_6FBC8433, 0x1FF: 0xE_F0DA727A}


def ram_word(number):
    """36-bit TEST_RAM word: the bring-up pair at words 0 and 1, a fixed scramble elsewhere."""
    if number < 2:
        return (0xF_FFFC0000, 0x0_0003FFFF)[number]
    return ((number * 0x9E3779B97 + 0x5A5A5A5A5) % (1 << 36)) ^ (number << 27)


def self_test_write(memory, number, word):
    return [("write", "HOST_TEST_HIGH", word >> 32), ("write", "%s%d" % (memory, number), word & 0xFFFFFFFF)]


def self_test_read(memory, number, word):
    return [("read", "%s%d" % (memory, number), word & 0xFFFFFFFF), ("read", "HOST_TEST_HIGH", word >> 32)]


def self_test_steps():
    steps = [("read", "HOST_VERSION", 0x00010002)]
    for number, word in sorted(ROM_READINGS.items()):
        steps += self_test_read("TEST_ROM", number, word)

    # every RAM word written, then read back
    for number in range(512):
        steps += self_test_write("TEST_RAM", number, ram_word(number))
    for number in range(512):
        steps += self_test_read("TEST_RAM", number, ram_word(number))

    # A ROM write is acknowledged and changes nothing. A self-test read between HOST_TEST_HIGH and
    # a RAM write sets the bits that the write stores.
    steps += self_test_write("TEST_ROM", 0, 0x5_12345678) + self_test_read("TEST_ROM", 0, ROM_READINGS[0])
    steps += [("write", "HOST_TEST_HIGH", 0x6)] + self_test_read("TEST_ROM", 1, ROM_READINGS[1])
    steps += [("write", "TEST_RAM2", 0xA5A5A5A5)]
    steps += self_test_read("TEST_RAM", 2, (ROM_READINGS[1] >> 32) << 32 | 0xA5A5A5A5)
    return steps


def wait_until_us(time_us):
    return ("lines", ["M %d" % (MARK_TIME + int(np.ceil(time_us / 10.0))), "P"])


# The source's data leads RXC by 3.2 ns, as on a board whose RXC insertion delay is 3.2 ns against
# the 0.975 ns that the reset tap balances. Eight frames 30 us apart: four at the reset tap, then
# the tap moves inside a gap and four more arrive at the tap that the budget predicts. They start
# after the occasion's window, because the table writes before it take the first 1.2 ms.
RX_SKEW_PS = -3200
RX_FIRST_US, RX_GAP_US, RX_FRAMES = 1600.0, 30.0, 8
RX_FRAME_US = 101 * 8.0 / 1000.0                 # preamble, 88 bytes, FCS and one idle byte
RX_DELAY_MASK = 0xFFFFFF7F                       # bit 7 lies between the setting and the tap


def rx_delay_steps():
    reset_tap, good_tap = rgmii_window.settings(RX_SKEW_PS / 1000.0)
    period = RX_FRAME_US + RX_GAP_US
    half = RX_FRAMES // 2
    first_done = RX_FIRST_US + (half - 1) * period + RX_FRAME_US
    second_start = RX_FIRST_US + half * period
    last_done = RX_FIRST_US + (RX_FRAMES - 1) * period + RX_FRAME_US

    # The reads and the move take about 10 us from the first resume on the 10 us grid.
    if np.ceil((first_done + 2.0) / 10.0) * 10.0 + 15.0 > second_start:
        raise ValueError("the tap would still move when frame %d arrives" % half)
    return [wait_until_us(first_done + 2.0), ("read", "ETH_RX_GOOD", 0), ("read", "ETH_RX_BAD", half),
            ("read", "ETH_RX_DELAY", reset_tap << 8 | reset_tap, RX_DELAY_MASK),
            ("write", "ETH_RX_DELAY", good_tap), ("lines", ["D 4200"]),
            ("read", "ETH_RX_DELAY", good_tap << 8 | good_tap, RX_DELAY_MASK),
            wait_until_us(last_done + 2.0), ("read", "ETH_RX_GOOD", half), ("read", "ETH_RX_BAD", half)]


SELF_TEST_SCENARIOS = {
    # HOST_VERSION, every TEST_RAM word with its bits 35:32, the ROM readings of the specification's
    # table, and the outcomes of a ROM write and of a read between HOST_TEST_HIGH and a RAM write.
    # They follow one served occasion and its link reads, because the front end stops soon after.
    "self_test_mem": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, 6144 + 200), ("link_checks",)] + self_test_steps(),
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": dict(CLEAN_FINAL, HOST_REFUSED=0),
        "plusargs": SHORT_PLUSARGS,
        "processing_us": 4000,
    },
    "rgmii_rx_delay": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0}],
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, 6144 + 200), ("link_checks",)] + rx_delay_steps(),
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1),
        "final": dict(CLEAN_FINAL, ETH_RX_GOOD=RX_FRAMES // 2, ETH_RX_BAD=RX_FRAMES // 2),
        "plusargs": ["+fe_ppm=-40", "+phy_rx_skew_ps=%d" % RX_SKEW_PS, "+phy_rx_start_us=%.1f" % RX_FIRST_US,
                     "+phy_rx_gap_us=%.1f" % RX_GAP_US, "+phy_rx_frames=%d" % RX_FRAMES, "+phy_rx_bad=0"],
    },
}
SCENARIOS.update(SELF_TEST_SCENARIOS)


def address(name):
    return REGISTERS[name]


# LINK TRAINING
import check_link  # noqa: E402

# Register addresses of the training additions, link target words 0x00F to 0x038 and the eye maps
# from word 0x100, bridge words 0x016 and 0x017.
REGISTERS.update({
    "LNK_CTRL": 0x1000_0004,
    "LNK_TRAIN_CTRL": 0x1000_003C,
    "LNK_TRAINS": 0x1000_0040,
    "LNK_TRAIN_FAILS": 0x1000_0044,
    "LNK_TRAIN_CUT": 0x1000_0048,
    "LNK_HUNT_STEPS": 0x1000_004C,
    "LNK_TRAIN_FRAMES": 0x1000_0050,
    "DROP_TRAIN": 0x2000_0058,
    "DROP_UNTRAINED": 0x2000_005C,
})
REGISTERS.update({"LNK_LANE_%d" % lane: 0x1000_0080 + 4 * lane for lane in range(9)})
REGISTERS.update({"LNK_LANE_ERR_%d" % lane: 0x1000_00C0 + 4 * lane for lane in range(9)})

TRAIN_RUN = 8192                 # frames, the board's default run
ZONE_PS = 600                    # edge zone, 24 taps of 25 ps
TRAIN_CTRL_MANUAL = 0x1000       # 16 frames per tap, no automatic scan
SCHED_REQUIRE_TRAINING = 1 << 11

# frame control bits the front-end model reads beside the model's own
CONTROL_TRAIN = 0x20
CONTROL_QUIET = 0x40
CONTROL_INVERT = 0x80            # the clock restarts from its other level
CONTROL_IDLE_SHIFT = 8           # [9:8] idle bits before the frame
CONTROL_LATE = 0x400             # the clock returns two bit periods later

# LNK_STATUS as (value, mask): locked, pos_valid, trained, no scan running, last scan not failed
STATUS_TRAINED = (0x403, 0x1C03)
STATUS_UNTRAINED = (0x003, 0x1C03)

# Lane skews in ps at the pins, lane 8 first to arrive. They spread over 1.9 ns, and no lane sits
# near half a bit from lane 8, where the two nearest windows would be almost as far from lane 8's
# tap and the choice would rest on a single tap.
LANE_PS = (1900, 380, 1500, 120, 640, 1720, 240, 1620, 0)

# frames from the clock's start to the marker, which then comes after the first training run
TRAINED_LEAD = TRAIN_RUN + 2300


def lane_plusargs(lane_ps, clock_ps, zone_ps=ZONE_PS):
    return (["+fe_lane%d_ps=%d" % (lane, value) for lane, value in enumerate(lane_ps)] +
            ["+fe_clock_ps=%d" % clock_ps, "+fe_zone_ps=%d" % zone_ps, "+fe_train_run=%d" % TRAIN_RUN])


def eye_reads():
    """Every lane's tap word and eye map, logged for check_link.py."""
    lines = ["RL %08x" % address("LNK_LANE_%d" % lane) for lane in range(9)]
    for lane in range(9):
        for offset in ((0,) if lane == 8 else (-1, 0, 1)):
            lines += ["RL %08x" % check_link.eye_address(lane, offset, word) for word in range(4)]
    return lines


def lane_error_reads(expected=0):
    return [("read", "LNK_LANE_ERR_%d" % lane, expected) for lane in range(9)]


def training_check(lane_ps, clock_ps):
    return {"lane_ps": list(lane_ps), "clock_ps": clock_ps, "zone_ps": ZONE_PS, "reset_tap": None}


def nominal_clock_ps():
    """Clock position against lane 8 that puts the reset tap mid-bit, from the RTL's reset tap.

    The model's cells have no insertion delay, so a delay of the reset tap on the data is matched
    by the same delay on the clock. Without a lane delay cell in the RTL the clock sits mid-bit.
    """
    tap = check_link.reset_tap_from_rtl(ROOT)
    return 0 if tap is None else int(round(tap * check_link.TAP_NS * 1000))


def skew_scenario(clock_ps, full=False, absolute=False):
    """One training run at the clock's start, a window that must be exact, then a requested run
    with the automatic scan off, over which every lane must count no error. The taps, windows and
    eye maps are read last and compared with the skews by check_link.py.

    The clock starts 2,000 frames after a marker, so the bridge takes its timing from the position
    words and the window opens 0.94 ms after the start. Lock, the scan and that window must all
    come inside 1 ms of the start. The start gap is longer than elsewhere, because the host needs
    about 1.2 ms from power-up to load the tables and arm.
    """
    after = 6144 + 1000
    if not absolute:
        clock_ps += nominal_clock_ps()
    return {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0, "trained": True}],
        "start_gap": 12000,
        "marker_lead": -2000,
        "train_requests": [(0, after)],
        "tail": after + TRAIN_RUN + 16000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, -100), ("read", "LNK_STATUS", *STATUS_TRAINED),
                  ("read", "LNK_TRAINS", 1), ("read", "LNK_TRAIN_FAILS", 0), ("read", "LNK_HUNT_STEPS"),
                  ("until", 0, 6144 + 200), ("link_checks",),
                  ("write", "LNK_TRAIN_CTRL", TRAIN_CTRL_MANUAL), ("write", "LNK_CTRL", 1),
                  ("until", 0, after + TRAIN_RUN + 100), ("read", "LNK_TRAIN_FRAMES", TRAIN_RUN),
                  ("read", "LNK_TRAINS", 0)] + lane_error_reads() +
                 [("read", "LNK_STATUS", *STATUS_TRAINED), ("lines", eye_reads())],
        "link_final": {"LNK_STATUS": STATUS_TRAINED, "LNK_POS_ERR": 0, "LNK_WINDOWS": 1, "LNK_ABORTS": 0,
                       "LNK_OVF": 0, "LNK_ZF": 0},
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=40", "+relock_limit_us=1000"] + lane_plusargs(LANE_PS, clock_ps),
        "link_check": {"training": training_check(LANE_PS, clock_ps), "trained_flags": {0: True}},
        "processing_us": 3000,
        "full": full,
    }


def relock_training_scenario(count, slips, presses=()):
    """Windows 2 ms apart, each served, with a lost clock after every window but the last. The
    clock returns with a training run after even stops and without one after odd stops. Return n
    sends n mod 4 idle bits before its first frame, and returns 4 to 7 of every eight restart the
    clock from its other level. On release 1.1 these moved the slip only between two values,
    because the divided clock restarts on a rising edge. The other two need the restart to land on
    its other rising edge, which the 90 ppm between the oscillators moves by about 1 ns a return, and
    twenty such returns reached slips 0, 1 and 2 only. With slips, returns 8 to 15 of every sixteen
    therefore come two bit periods late: half a memory clock cycle, which moves the receiver's
    restart by one edge clock edge in the returned clock and the slip by two bits, so every
    combination of idle bits and clock level is sent with both restart edges.

    presses names the windows after which the button is pressed in place of the lost clock, with
    the front end sending on. Lane 8 is then trained at tap 124 first, as in the button scenario,
    and every press is followed by the network settings, the tables and a window 4 ms later. The
    taps and the trained flag survive the press, so every window carries the flag."""
    occasions, start = [], 1
    for k in range(count + 1):
        occasions.append({"case": "ci_short", "sfn": start // 10, "subframe": start % 10, "occasion": k,
                          "trained": True, "seed": 40 + k})
        start += 4 if k in presses else 2
    for k in range(count):
        if k not in presses:
            occasions[k]["relock_after"] = (1000, 300)
    steps = [("tables", 0)]
    clock_ps = nominal_clock_ps()
    marker_lead = TRAINED_LEAD
    train_requests = []
    if presses:
        # lane 8 written to tap 124 once the tables are in and trained there by a requested run
        clock_ps = BUTTON_CLOCK_PS
        marker_lead = TRAINED_LEAD + 16000
        first = occasions[0]["subframe"] * SUBFRAME
        steps += [("until", 0, 3000 - first), ("write", "LNK_LANE_8", BUTTON_LANE8_TAP),
                  ("until", 0, 22000 - first), ("read", "LNK_TRAINS", 2), ("read", "LNK_LANE_8", 0x78, 0x78)]
        train_requests = [(0, 12000 - first)]
    for k in range(count + 1):
        steps += [("schedule", k), ("until", k, 100), ("read", "LNK_STATUS", *STATUS_TRAINED)]
        if k in presses:
            steps += [("packets", 4 * (k + 1)), ("button", BUTTON_HOLD_US), ("until", k, us(1700))] + \
                     BUTTON_READS + [("network",), ("tables", k + 1)]
        elif k < count:
            steps += [("until", k, us(700))]
    steps += [("until", count, 6144 + 200), ("link_checks",)]
    check = {"trained_flags": {k: True for k in range(count + 1)}}
    if slips:
        check["slips"] = True
    windows = count + 1 - (max(presses) + 1 if presses else 0)
    return {
        "occasions": occasions,
        "start_gap": 6000,
        "marker_lead": marker_lead,
        "train_requests": train_requests,
        "quiet_returns": "odd",
        "idle_returns": True,
        "steps": steps,
        "link_final": {"LNK_STATUS": STATUS_TRAINED, "LNK_POS_ERR": 0, "LNK_WINDOWS": windows, "LNK_ABORTS": 0,
                       "LNK_OVF": 0, "LNK_ZF": 0},
        "final": dict(CLEAN_FINAL, OCC_COUNT=windows, WIN_COUNT=windows, GRIDS_DONE=2 * windows,
                      ETH_TX_GRIDS=4 * windows, ETH_RX_GOOD=None, ETH_RX_BAD=None),
        "plusargs": ["+fe_ppm=-70", "+osc_ppm=20"] + lane_plusargs(LANE_PS, clock_ps),
        "link_resets": count,
        "latency": True,
        "link_check": check,
        "late_returns": slips,
        "processing_us": 2500,
        "full": True,
        # 48 ms of simulated time, three to seven hours: run by name (make link-latency), not in the full set
        "by_name": slips,
    }


# BUTTON AND LATENCY
# Lane 8's clock edge sits 340 ps early against mid-bit at tap 0, so the reset tap samples lane 8
# 0.1 ns inside its eye, and the eye that holds tap 124 runs from 121 to the range end. Lane 8 is
# written to tap 124 and a training run then centres it there, 113 taps (two bit edges) from the
# reset tap. Every window is a reset drop with the core held, so the latency is measured without
# any grid to wait for.
BUTTON_CLOCK_PS = -340
BUTTON_LANE8_TAP = 124
BUTTON_HOLD_US = 2
CORE_HELD = 1 << RESET_BITS["core"]

# the counters and settings that the button returns to their reset values, read once the link is
# locked again
BUTTON_READS = [("read", "TOP_RESET", 0), ("read", "SCHED_CTRL", 0), ("read", "OCC_COUNT", 0),
                ("read", "WIN_COUNT", 0), ("read", "DROP_RESET", 0), ("read", "LNK_STATUS", 0x3, 0x3),
                ("read", "LNK_LOCKS", 1), ("read", "LNK_UNLOCKS", 0), ("read", "LNK_BAD_HDR", 0),
                ("read", "LNK_WINDOWS", 0), ("read", "LNK_TRAINS", 0), ("read", "LNK_TRAIN_FAILS", 0),
                ("read", "LNK_HUNT_STEPS")]

# Lane 8 within 81 taps of the tap it was calibrated at keeps the latency inside one link cycle
# (specification, "Latency"). From tap 124 that is tap 64 or more, bit 6 of its tap field.
LANE8_HELD = ("read", "LNK_LANE_8", 0x40, 0x40)


def button_latency_scenario(segments):
    """Windows in consecutive subframes, and a press of the button after the last window of each
    segment but the last, with the front end sending on. segments gives the idle bits that the front
    end sends ahead of each window of each segment, 8,000 frames ahead of a segment's first window
    (after the press) and 20,000 ahead of the others.

    The latency of a window is set by its slip, four values one bit apart, and an idle bit moves
    the next window to the value one bit shorter, or from the shortest to the longest. A restart
    after a press takes one of two edges, two bits apart. Lane 8 calibrated 113 taps above the
    reset tap samples two bits later than at the reset tap. With [[3], [1, 2], [0]] the first window
    comes at the longest latency of tap 124, and one of the two after the first press at the
    shortest of tap 11 whichever edge the restart takes, five bits (10.2 ns) apart if the press
    returns lane 8 to the reset tap and at most three if it keeps the tap."""
    occasions, idle, steps = [], [], []
    for segment in segments:
        for position, bits in enumerate(segment):
            subframe = len(occasions) + 1
            occasions.append({"case": "ci_short", "sfn": subframe // 10, "subframe": subframe % 10,
                              "dropped": True, "seed": 60 + len(occasions)})
            # after the press and its reads for a segment's first window
            if bits:
                idle.append((len(occasions) - 1, -8000 if position == 0 else -20000, bits))
    first = occasions[0]["subframe"] * SUBFRAME

    # lane 8 moved after the first lock, then trained from a requested run, well before window 0
    steps += [("write", "TOP_RESET", CORE_HELD), ("until", 0, 1000 - first), ("write", "LNK_LANE_8", BUTTON_LANE8_TAP),
              ("until", 0, 16000 - first), ("read", "LNK_TRAINS", 1), ("read", "LNK_TRAIN_FAILS", 0),
              ("read", "LNK_STATUS", *STATUS_TRAINED), ("read", "LNK_LANE_8", 0x78, 0x78)]
    number = 0
    for index, segment in enumerate(segments):
        if index:
            steps += [("until", number - 1, us(400)), ("button", BUTTON_HOLD_US), ("until", number - 1, us(650))] + \
                     BUTTON_READS + [LANE8_HELD, ("write", "TOP_RESET", CORE_HELD)]
        for position in range(len(segment)):
            steps.append(("schedule", number))
            if position + 1 < len(segment):
                steps.append(("until", number, us(500)))
            number += 1
    steps += [("until", number - 1, us(600)), ("write", "TOP_RESET", 0), ("link_checks",)]
    return {
        "occasions": occasions,
        "start_gap": 6000,
        "marker_lead": 2000,
        "train_requests": [(0, 4000 - first)],
        "idle_bits": idle,
        "tail": 24000,
        "steps": steps,
        "link_final": {"LNK_STATUS": (0x3, 0x3), "LNK_LOCKS": 1 + sum(1 for bits in segments[-1] if bits),
                       "LNK_POS_ERR": 0, "LNK_WINDOWS": len(segments[-1]), "LNK_ABORTS": 0, "LNK_OVF": 0,
                       "LNK_ZF": 0},
        "final": {"OCC_COUNT": len(segments[-1]), "WIN_COUNT": 0, "DROP_BUSY": 0, "DROP_LINK": 0,
                  "DROP_RESET": len(segments[-1]), "GRIDS_DONE": 0, "ETH_TX_GRIDS": 0, "HOST_TIMEOUTS": 0},
        "plusargs": ["+fe_ppm=-70", "+osc_ppm=20", "+fe_train_at_start=0"] +
                    lane_plusargs(LANE_PS, BUTTON_CLOCK_PS),
        "link_resets": len(segments) - 1,
        "latency": True,
        "no_grids": True,
        "processing_us": 600,
        "full": True,
    }


SCENARIOS.update({
    "link_skew": skew_scenario(0),
    "link_skew_half": skew_scenario(1017, full=True),
    "link_skew_early": skew_scenario(-600, full=True),
    # Lane 8's own edge zone is centred on tap 64, inside the range it scans with lock held.
    "link_lane8_edge": skew_scenario(583, full=True, absolute=True),
    # The clock comes back with training frames after a lane's tap was forced, which clears the
    # trained flag. Lock, a completed scan and the next window must all come inside 1 ms. The
    # second window is armed when the first one's replay ends, about 66 us before the scan
    # completes, so its grids carry the flag clear although the link reads trained before it opens.
    "link_reacquire": dict(
        skew_scenario(0, full=True),
        occasions=[{"case": "ci_short", "subframe": 1, "occasion": 0, "trained": True},
                   {"case": "ci_short", "subframe": 2, "occasion": 1, "trained": False}],
        start_gap=6000,
        marker_lead=TRAINED_LEAD,
        outages=[(0, 8000, 3000)],
        train_requests=[],
        tail=4000,
        steps=[("tables", 0), ("schedule", 0), ("until", 0, -100), ("read", "LNK_STATUS", *STATUS_TRAINED),
               ("read", "LNK_TRAINS", 1), ("read", "LNK_HUNT_STEPS"), ("until", 0, 6144 + 200),
               ("write", "LNK_LANE_3", 0),
               ("read", "LNK_STATUS", *STATUS_UNTRAINED), ("schedule", 1), ("until", 1, -100),
               ("read", "LNK_STATUS", *STATUS_TRAINED), ("read", "LNK_TRAINS", 2), ("read", "LNK_TRAIN_FAILS", 0),
               ("until", 1, 6144 + 200), ("link_checks",), ("lines", eye_reads())],
        link_final={"LNK_STATUS": STATUS_TRAINED, "LNK_POS_ERR": 0, "LNK_WINDOWS": 2, "LNK_ABORTS": 0,
                    "LNK_OVF": 0, "LNK_ZF": 0},
        final=dict(CLEAN_FINAL, OCC_COUNT=2, WIN_COUNT=2, GRIDS_DONE=4, ETH_TX_GRIDS=8),
        plusargs=["+fe_ppm=30", "+osc_ppm=-10", "+relock_limit_us=1000"] + lane_plusargs(LANE_PS, nominal_clock_ps()),
        link_check={"training": training_check(LANE_PS, nominal_clock_ps()), "trained_flags": {0: True, 1: False}},
    ),
    "link_relock": relock_training_scenario(4, slips=False),
    "link_latency": relock_training_scenario(20, slips=True, presses=(4, 9, 14)),
    # Two presses of the button with lane 8 trained at tap 124: all four slips before the first press
    # and after it, then one window after the second.
    "link_latency_button": button_latency_scenario([[3], [1, 2], [0]]),
    # The front end starts without a training run. The first window is captured with the flag
    # clear, the second is not armed because training is required, and a requested run then sets
    # the flag and the third is armed and exact. The skews are zero and the clock puts the reset
    # tap mid-bit, so the untrained capture is exact too.
    "link_untrained": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0, "trained": False},
                      {"case": "ci_short", "subframe": 2, "dropped": True},
                      {"case": "ci_short", "subframe": 3, "occasion": 2, "trained": True}],
        "start_gap": 6000,
        "train_requests": [(1, 1000)],
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, -100), ("read", "LNK_STATUS", *STATUS_UNTRAINED),
                  ("read", "BR_STATUS", 0, 1 << 10), ("until", 0, us(700)), ("schedule_required", 1),
                  ("until", 1, 200), ("read", "DROP_UNTRAINED", 1), ("read", "WIN_COUNT", 1),
                  ("read", "LNK_STATUS", *STATUS_UNTRAINED), ("until", 1, 1000 + TRAIN_RUN + 100),
                  ("read", "LNK_STATUS", *STATUS_TRAINED), ("read", "LNK_TRAINS", 1),
                  ("read", "BR_STATUS", 1 << 10, 1 << 10), ("schedule_required", 2), ("until", 2, 6144 + 200),
                  ("link_checks",)],
        "link_final": {"LNK_STATUS": STATUS_TRAINED, "LNK_POS_ERR": 0, "LNK_WINDOWS": 2, "LNK_ABORTS": 0,
                       "LNK_OVF": 0, "LNK_ZF": 0},
        "final": dict(CLEAN_FINAL, OCC_COUNT=3, WIN_COUNT=2, DROP_UNTRAINED=1, GRIDS_DONE=4, ETH_TX_GRIDS=8,
                      HOST_DROPS=1),
        "plusargs": ["+fe_ppm=-30", "+fe_train_at_start=0"] + lane_plusargs([0] * 9, nominal_clock_ps()),
        "link_check": {"trained_flags": {0: False, 2: True}},
    },
    # A requested run 2,000 frames into the second window cuts it, and a run that starts 1,000
    # frames before the third window's first frame keeps that window from opening. Both are cut as
    # training drops, and the fourth window must be exact.
    "link_train_cut": dict(
        skew_scenario(0, full=True),
        occasions=[{"case": "ci_short", "subframe": 1, "occasion": 0, "trained": True},
                   {"case": "ci_short", "subframe": 2, "dropped": True},
                   {"case": "ci_short", "subframe": 3, "dropped": True},
                   {"case": "ci_short", "subframe": 4, "occasion": 3, "trained": True}],
        start_gap=6000,
        marker_lead=TRAINED_LEAD,
        train_requests=[(1, 2000), (2, -1000)],
        tail=4000,
        steps=[("tables", 0), ("schedule", 0), ("until", 0, us(700)), ("schedule", 1), ("until", 1, 1000),
               ("state", "CAPTURE"), ("until", 1, 2200), ("read", "DROP_TRAIN", 1), ("read", "LNK_TRAIN_CUT", 1),
               ("read", "DROP_LINK", 0), ("until", 1, us(700)), ("schedule", 2), ("until", 2, 200),
               ("read", "DROP_TRAIN", 2), ("read", "LNK_TRAIN_CUT", 2), ("until", 2, us(700)), ("schedule", 3),
               ("until", 3, 6144 + 200), ("link_checks",)],
        link_final={"LNK_STATUS": STATUS_TRAINED, "LNK_POS_ERR": 0, "LNK_TRAIN_CUT": 2, "LNK_OVF": 0, "LNK_ZF": 0},
        final=dict(CLEAN_FINAL, OCC_COUNT=4, WIN_COUNT=2, DROP_TRAIN=2, DROP_LINK=0, GRIDS_DONE=4, ETH_TX_GRIDS=8,
                   HOST_DROPS=2),
        plusargs=["+fe_ppm=40"] + lane_plusargs(LANE_PS, nominal_clock_ps()),
        link_check={"trained_flags": {0: True, 3: True}},
    ),
})

def frame_positions_of(controls, origin):
    """Absolute position of every frame sent, with the frames lost in gaps counted."""
    positions = np.empty(len(controls), dtype=np.int64)
    position = origin
    for index, control in enumerate(controls):
        if control & link.CONTROL_GAP:
            position += int(control) >> 16
        positions[index] = position
        position += 1
    return positions


def training_controls(scenario, results, controls, origin):
    """Front-end requests, quiet returns and idle bits at returns of a link scenario, and a check
    that no served window meets a training frame."""
    controls = np.array(controls, dtype=np.int64)
    positions = frame_positions_of(controls, origin)
    for number, offset in scenario.get("train_requests", []):
        at = absolute_start(results[number]["case"]) + offset
        index = int(np.searchsorted(positions, at))
        if index >= len(positions) or positions[index] != at:
            raise ValueError("training request at %d falls in a gap" % at)
        controls[index] |= CONTROL_TRAIN
    for number, offset, bits in scenario.get("idle_bits", []):
        at = absolute_start(results[number]["case"]) + offset
        index = int(np.searchsorted(positions, at))
        if index >= len(positions) or positions[index] != at:
            raise ValueError("idle bits at %d fall in a gap" % at)
        controls[index] |= bits << CONTROL_IDLE_SHIFT
    returns = [index for index in np.flatnonzero(controls & link.CONTROL_GAP) if index > 0]
    for number, index in enumerate(returns):
        if scenario.get("quiet_returns") == "odd" and number % 2:
            controls[index] |= CONTROL_QUIET
        if scenario.get("idle_returns"):
            controls[index] |= (number % 4) << CONTROL_IDLE_SHIFT | (CONTROL_INVERT if number // 4 % 2 else 0)
        if scenario.get("late_returns") and number // 8 % 2:
            controls[index] |= CONTROL_LATE

    run = next((int(arg.split("=")[1]) for arg in scenario.get("plusargs", []) if arg.startswith("+fe_train_run=")), 0)
    at_start = "+fe_train_at_start=0" not in scenario.get("plusargs", [])
    training = np.zeros(len(controls), dtype=bool)
    left = 0
    for index, control in enumerate(controls):
        if run and ((index == 0 or control & link.CONTROL_GAP) and at_start and not control & CONTROL_QUIET or
                    control & CONTROL_TRAIN):
            left = run
        if left:
            training[index] = True
            left -= 1
    for spec, result in zip(scenario["occasions"], results):
        if spec.get("dropped") or spec.get("load") or spec.get("filler"):
            continue
        start = absolute_start(result["case"])
        window = (positions >= start) & (positions < start + result["descriptor"]["win_len"])
        if training[window].any():
            raise ValueError("a training frame falls in the served window at %d" % start)
    return controls, int(training.sum())


# OCCASIONS

def occasion_case(spec):
    case = vectors.load_case(spec["case"])
    for key, value in spec.items():
        if key not in ("case", "dropped", "load", "relock_after", "memory_reset", "after_mem_reset", "refused",
                       "cut"):
            case[key] = copy.deepcopy(value)
    case["name"] = spec["case"]
    return case


def absolute_start(case):
    return case.get("sfn", 0) * link.FRAMES_PER_RADIO + case.get("subframe", 0) * SUBFRAME


def occasions_log2(case):
    """log2 of the occasions side by side in a window (SCHED_CTRL[17:16])."""
    return int(case.get("occasions_log2", 0))


# Second pass ranges of the full window lists, for schedules that no model case stands behind.
SCHEDULE_DEFAULTS = {0: (30720, 3448, 23984), 1: (92160, 21000, 50320)}


def register_format(fmt):
    """Format of the window length and second pass registers that a format uses. Format 3 takes
    format 0's, and format 2, which is never captured, is written to them too."""
    return 1 if fmt == 1 else 0


def filler_occasion(spec):
    """A dropped occasion whose window holds only filler frames, so no model run is needed."""
    case = {key: spec[key] for key in ("format", "subframe", "sfn", "band_start")}
    case.update(bank=spec.get("bank", 0), period_log2=spec.get("period_log2", 0), offset=spec.get("offset", 0),
                occasions_log2=spec.get("occasions_log2", 0))
    win_len, p2_start, p2_len = SCHEDULE_DEFAULTS[register_format(case["format"])]
    desc = {"win_len": spec.get("win_len", win_len), "p2_start": spec.get("p2_start", p2_start),
            "p2_len": spec.get("p2_len", p2_len)}
    return {"case": case, "descriptor": desc}


def outage_positions(scenario, results):
    """Lost clocks of the scenario as (absolute frame position, frames), each given against an occasion."""
    return [(absolute_start(results[index]["case"]) + offset, length)
            for index, offset, length in scenario.get("outages", [])]


def filler(first, count, gaps=None, seed=0):
    """Frames of random samples over absolute positions first to first + count - 1."""
    rng = np.random.default_rng(seed)
    samples = rng.integers(-512, 512, (4, count)) + 1j * rng.integers(-512, 512, (4, count))
    stream = link.stream(samples, first % link.FRAMES_PER_RADIO, (first // link.FRAMES_PER_RADIO) % 1024,
                         link.Impairments(gaps=gaps or {}))
    return stream["frames"], stream["control"]


def build_stream(scenario, results):
    """Frames and control words of the whole run and the absolute position of its first frame."""
    outages = outage_positions(scenario, results)
    placed = set()
    kept = [(spec, result) for spec, result in zip(scenario["occasions"], results)
            if not spec.get("load") and not spec.get("filler")]
    specs = [spec for spec, _ in kept]
    results = [result for _, result in kept]
    first_case = results[0]["case"]
    marker = first_case.get("sfn", 0) * link.FRAMES_PER_RADIO
    start_gap = int(scenario.get("start_gap", 0))
    position = marker - int(scenario.get("marker_lead", 2000)) - start_gap
    origin = position
    frames, controls = [], []

    # lead-in: clock stopped for the start gap, then filler up to the first occasion
    # a gap word holds at most 65,535 frames, so a long start or outage is cut into gaps one frame apart
    gaps = {}
    first = 0
    while first < start_gap:
        gaps[first] = min(60000, start_gap - first)
        first += gaps[first] + 1
    for number, result in enumerate(results):
        case = result["case"]
        start = absolute_start(case) - int(case.get("lead_frames", 256))
        if start < position:
            raise ValueError("occasion %d overlaps the one before" % number)
        if start > position:
            relocks = scenario.get("relocks") if number == 0 else None
            if relocks:
                first = start - relocks["count"] * relocks["spacing"] - relocks.get("settle", 2000)
                for k in range(relocks["count"]):
                    gaps[first - position + k * relocks["spacing"]] = relocks["lost"]
            for at, length in outages:
                if position <= at < start:
                    if at + length > start:
                        raise ValueError("outage at %d runs into occasion %d" % (at, number))
                    first = at - position
                    while first < at - position + length:
                        gaps[first] = min(60000, at - position + length - first)
                        first += gaps[first] + 1
                    placed.add(at)
            f, c = filler(position, start - position, gaps, seed=number)
            frames.append(f)
            controls.append(c)
        gaps = {}
        frames.append(result["stream"]["frames"])
        controls.append(result["stream"]["control"])
        position = start + result["stream"]["clean"].shape[0]

        # a lost clock in the filler after this occasion, (frames after its end, frames lost)
        if specs[number].get("relock_after"):
            after, lost = specs[number]["relock_after"]
            gaps = {after: lost}

    for at, length in outages:
        if position <= at < position + int(scenario.get("tail", 4000)) - length:
            gaps[at - position] = length
            placed.add(at)
    if len(placed) != len(outages):
        raise ValueError("an outage falls inside a model occasion's stream")
    f, c = filler(position, int(scenario.get("tail", 4000)), gaps, seed=99)
    frames.append(f)
    controls.append(c)
    return np.concatenate(frames), np.concatenate(controls), origin, position + int(scenario.get("tail", 4000))


def frame_ns(position, origin):
    """Nominal time at which the front end starts to send an absolute frame position."""
    return FE_START_NS + (position - origin) * FRAME_NS


def expected_payloads(scenario, results):
    """Payloads of every served occasion, with the drops counted before each window.

    The bridge latches its drop flag and running count at the first descriptor of a window, so
    every occasion of the window carries them. The core flags the next grid that leaves after an
    occasion it walked as an empty list or padded after a cut, and a core reset clears that flag.
    A window cut after n of its M occasions were replayed ("cut") adds M - n drops, and only the
    grids of its first occasions leave. A memory reset starts the bridge's count and flag again.
    """
    payloads = []
    drops = 0
    bridge_since = 0
    core_pending = False
    for spec, result in zip(scenario["occasions"], results):
        count = 1 << occasions_log2(result["case"])
        if spec.get("after_mem_reset"):
            drops = 0
            bridge_since = 0
            core_pending = False
        if spec.get("dropped"):
            drops += count
            bridge_since += count
            continue

        # walked as an empty list in the core, which the bridge's drop count does not see
        if spec.get("refused"):
            bridge_since = 0
            core_pending = True
            continue
        if spec.get("memory_reset"):
            drops = 0
            bridge_since = 0
        desc = dict(result["descriptor"])
        if spec.get("load"):
            desc.update(source=1, sfn=0, link_err=0, zero_filled=0)
        desc["drop_count"] = drops
        desc.setdefault("trained", int(bool(spec.get("trained"))))
        flagged = bridge_since > 0
        bridge_since = 0
        cut = spec.get("cut", {})
        served = cut.get("served", count)
        for index in range(served):
            occasion = grid.occasion_descriptor(dict(desc, drops=int(flagged or core_pending)), index)
            core = grid.run_core(result["captured"], result["windows"], result["structure"], occasion)
            if core["refused"]:
                core_pending = True
            elif index < cut.get("grids", served):
                for record in core["grids"]:
                    payloads.extend(packets.build_payloads(record))
                core_pending = False
        if cut:
            drops += count - served
            bridge_since += count - served
            core_pending = not cut.get("core_reset")
    return payloads


# HOST SCRIPT

def write(name, value):
    return "W %08x %08x" % (address(name), value & 0xFFFFFFFF)


def read(name, value=None, mask=None):
    if value is None:
        return "RL %08x" % address(name)
    if mask is None:
        return "R %08x %08x" % (address(name), value & 0xFFFFFFFF)
    return "R %08x %08x %08x" % (address(name), value & 0xFFFFFFFF, mask)


def until_ns(time_ns):
    return ["M %d" % (MARK_TIME + int(np.ceil(time_ns / 10000.0))), "P"]


def until_packets(count):
    return ["M %d" % (MARK_PACKETS + count), "P"]


def coalesce(writes, chunk=128):
    """Runs of writes to one address become block writes (the data ports repeat the address).

    A block is answered only when its last word is written, and a core table word takes about
    0.85 us, so blocks stay well inside the host's 200 us response time-out.
    """
    lines = []
    index = 0
    while index < len(writes):
        addr = writes[index][0]
        run = [writes[index][1]]
        while index + len(run) < len(writes) and writes[index + len(run)][0] == addr and len(run) < chunk:
            run.append(writes[index + len(run)][1])
        if len(run) == 1:
            lines.append("W %08x %08x" % (addr, run[0]))
        else:
            lines.append("BW %08x %x %s" % (addr, len(run), " ".join("%08x" % w for w in run)))
        index += len(run)
    return lines


def model_writes(directory):
    writes = []
    with open(os.path.join(directory, "regs.txt")) as f:
        for line in f:
            if line.startswith("//"):
                continue
            kind, addr, data = line.split()
            if kind != "W":
                raise ValueError("regs.txt: unexpected line %r" % line)
            writes.append((int(addr, 16), int(data, 16)))
    return writes


def case_table_writes(name, bank):
    """Table writes of a model case into a bank, for a bank that no occasion of the scenario loads."""
    case = vectors.load_case(name)
    structure = vectors.case_structure(case)
    windows = vectors.case_windows(case, structure)
    return [(address, data) for address, data, _ in regs.table_writes(structure, case["format"], windows, bank)]


def network_writes():
    net = packets.NETWORK_DEFAULTS
    mac = lambda b: (int.from_bytes(b[:2], "big"), int.from_bytes(b[2:], "big"))
    dst, src = mac(net["dst_mac"]), mac(net["src_mac"])
    return [
        write("ETH_DST_MAC_HI", dst[0]), write("ETH_DST_MAC_LO", dst[1]),
        write("ETH_SRC_MAC_HI", src[0]), write("ETH_SRC_MAC_LO", src[1]),
        write("ETH_SRC_IP", int.from_bytes(net["src_ip"], "big")),
        write("ETH_DST_IP", int.from_bytes(net["dst_ip"], "big")),
        write("ETH_PORTS", (net["src_port"] << 16) | net["dst_port"]),
        write("ETH_CTRL", 1),
    ]


def sched_ctrl(case, enable=1):
    return (enable | (case["format"] << 1) | (case.get("bank", 0) << 3) | (case.get("subframe", 0) << 4) |
            (case.get("period_log2", 0) << 8) | (case.get("offset", 0) << 12) | (occasions_log2(case) << 16))


def offset_words(offsets):
    """FREQ_OFS01 and FREQ_OFS23 for four offset register values, antenna 0 first."""
    fields = [int(v) & 0x1FFF for v in offsets]
    return fields[0] | fields[1] << 16, fields[2] | fields[3] << 16


def offset_writes(offsets):
    ofs01, ofs23 = offset_words(offsets)
    return [write("FREQ_OFS01", ofs01), write("FREQ_OFS23", ofs23)]


def offset_reads(offsets):
    ofs01, ofs23 = offset_words(offsets)
    return [read("FREQ_OFS01", ofs01), read("FREQ_OFS23", ofs23)]


def schedule_writes(result, offsets=True):
    """Shadow schedule of one occasion, the control word last so that the arm sees it whole.

    The offset registers are written only for a case that names its offsets, so the scenarios
    without them keep their timing. With offsets False they are left as the host last wrote them.
    """
    case, desc = result["case"], result["descriptor"]
    suffix = "F%d" % register_format(case["format"])
    lines = [
        write("SCHED_BAND", case["band_start"] & 0x7FF),
        write("WIN_LEN_" + suffix, desc["win_len"]),
        write("P2_START_" + suffix, desc["p2_start"]),
        write("P2_LEN_" + suffix, desc["p2_len"]),
    ]
    if offsets and "freq_offsets" in case:
        lines += offset_writes(case["freq_offsets"])
    return lines + [write("SCHED_CTRL", sched_ctrl(case))]


def sample_load_lines(case_result):
    """Load length, request and the file as block writes to the load port, four words a frame."""
    words = [sdram.chip_image(case_result["captured"], chip) for chip in range(2)]
    frames = case_result["captured"].shape[1]
    stream = np.stack([words[0].reshape(-1, 2), words[1].reshape(-1, 2)], axis=1).reshape(-1)
    lines = [write("LOAD_LEN", frames), write("LOAD_CTRL", 1)]
    for first in range(0, len(stream), 1024):
        chunk = stream[first:first + 1024]
        lines.append("BW %08x %x %s" % (address("LOAD_DATA"), len(chunk), " ".join("%08x" % w for w in chunk)))
    return lines


def reset_lines(domain, hold_ns):
    """One domain alone in reset and an access to it that waits for the release.

    A hold of 0 takes the self-clearing pulse of TOP_RESET (64 host cycles), and the read sent behind
    it waits in the host bridge and starts in the first host cycle with the crossing up. A longer
    hold sets the held bit and clears it again, and the read follows the second write.
    """
    probe, value = RESET_PROBES[domain]
    if domain == "host":
        lines = ["M %d" % (MARK_HOST_RESET + max(1, int(hold_ns / 1000)))]
    elif hold_ns == 0:
        lines = [write("TOP_RESET", 1 << (RESET_PULSE + RESET_BITS[domain]))]
    else:
        lines = [write("TOP_RESET", 1 << RESET_BITS[domain]), "D %d" % int(hold_ns), write("TOP_RESET", 0)]
    return lines + [read(probe, value)]


def state_lines(name, pass_number=None):
    """Check the bridge sequencer state at this point of the script, through the testbench."""
    code = MARK_STATE + STATE[name]
    if pass_number is not None:
        code += 0x100 + 0x10 * pass_number
    return ["M %d" % code, "D 1", "M 0"]


def refuse_load_lines(length):
    """A load that the bridge must refuse: the request clears and LOAD_CTRL.refused is set."""
    return [write("LOAD_LEN", length), write("LOAD_CTRL", 1), "D 3000", read("LOAD_CTRL", 2)]


def cancel_load_lines(case_result, blocks):
    """A load cancelled after some blocks, then one more block that the bridge must discard."""
    load = sample_load_lines(case_result)
    return (load[:2 + blocks] + state_lines("LOAD") +
            [write("LOAD_CTRL", 0), "D 3000", read("LOAD_CTRL", 0), load[2 + blocks]])


# Decoy schedules written while a window is in flight, all of them valid.
DECOYS = {
    "arm": {"format": 0, "subframe": 9, "band_start": 1000, "bank": 1, "period_log2": 2, "offset": 3,
            "f0": (6000, 3000, 2048), "f1": (90000, 20000, 50000), "freq_offsets": (-3000, 3000, 1500, -1500)},
    "capture": {"format": 1, "subframe": 8, "band_start": -500, "bank": 1, "enable": 0,
                "f0": (20000, 10000, 5000), "f1": SCHEDULE_DEFAULTS[1], "freq_offsets": (1234, -1234, -700, 700)},
}
ZERO_OFFSETS = (0, 0, 0, 0)


def offset_source(results, source):
    """Offsets of an occasion (by number), of a decoy (by name) or zero."""
    if source == "zero":
        return ZERO_OFFSETS
    if isinstance(source, str):
        return DECOYS[source]["freq_offsets"]
    return results[source]["case"].get("freq_offsets", ZERO_OFFSETS)


def occasion_fields(result):
    case, desc = result["case"], result["descriptor"]
    fields = dict(case)
    other = 1 - register_format(case["format"])
    fields["f%d" % register_format(case["format"])] = (desc["win_len"], desc["p2_start"], desc["p2_len"])
    fields["f%d" % other] = SCHEDULE_DEFAULTS[other]
    return fields


def every_field_writes(fields):
    """Every schedule register of both formats and the offsets, the control word last."""
    lines = [write("SCHED_BAND", fields["band_start"] & 0x7FF)]
    for fmt in (0, 1):
        win_len, p2_start, p2_len = fields["f%d" % fmt]
        lines += [write("WIN_LEN_F%d" % fmt, win_len), write("P2_START_F%d" % fmt, p2_start),
                  write("P2_LEN_F%d" % fmt, p2_len)]
    lines += offset_writes(fields.get("freq_offsets", ZERO_OFFSETS))
    return lines + [write("SCHED_CTRL", sched_ctrl(fields, fields.get("enable", 1)))]


def bank_busy_lines(bank, result):
    """Writes to every table of a bank that an occasion holds. Each must be refused, which the
    error bit, the read-back of the shift, the count and the first list entry show."""
    structure, windows = result["structure"], result["windows"]
    fmt = result["case"]["format"]
    count = "WL_COUNT%d" % (2 * bank + fmt)
    entry = regs.pack_window(windows[0])
    row = int(structure.rowclass[0])
    return [read("CORE_STATUS", 1 << bank, 1 << bank),
            write("WL_ADDR", (bank << 8) | (fmt << 7)), write("WL_DATA", 0x5A5A5A5A), write("WL_DATA", 0x5A5),
            write("WT_ADDR", (bank << 12) | (windows[0]["class"] << 7) | (structure.J + 1) << 1),
            "BW %08x 4 0 0 0 0" % address("WT_DATA"),
            write("H_ADDR", (bank << 12) | (row << 7) | (structure.W // 2) << 1),
            "BW %08x 2 0 0" % address("H_DATA"),
            write("RC_ADDR", bank << 10), write("RC_DATA", (row + 1) % 12),
            write("SH%d" % bank, 5), write(count, 1),
            read("CORE_ERRORS", 1, 1), write("CORE_ERRORS", 1), read("CORE_ERRORS", 0, 1),
            read("SH%d" % bank, structure.SH), read(count, len(windows)),
            write("WL_ADDR", (bank << 8) | (fmt << 7)),
            read("WL_DATA", entry & 0xFFFFFFFF), read("WL_DATA", entry >> 32)]


def stop_lines(scenario, results, origin, number, lead_ns, after_return=False):
    """Queue the next command lead_ns before lost clock number starts, or before it ends. The front
    end must run at a fixed offset, and the resume comes on the testbench's 10 us grid."""
    plusargs = scenario.get("plusargs", [])
    if any(arg.startswith("+fe_drift_ppm") or arg.startswith("+fe_skew") for arg in plusargs):
        raise ValueError("stop times need a front end without drift or skew")
    ppm = next((float(arg.split("=")[1]) for arg in plusargs if arg.startswith("+fe_ppm=")), 0.0)
    at, length = outage_positions(scenario, results)[number]
    if after_return:
        at += length
    issue = FE_START_NS + (at - origin) * FRAME_NS / (1.0 + ppm * 1.0e-6) - lead_ns
    grid = int((issue - 1500.0) // 10000.0)
    return ["M %d" % (MARK_TIME + grid), "P", "D %d" % int(round(issue - grid * 10000.0))]


def frame_lines(scenario, results, origin, number, frames, lead_ns):
    """Queue the next command lead_ns before a frame of an occasion leaves the front end, to the
    nanosecond. The front end must run at a fixed offset, as for the stop times."""
    plusargs = scenario.get("plusargs", [])
    if any(arg.startswith("+fe_drift_ppm") or arg.startswith("+fe_skew") for arg in plusargs):
        raise ValueError("frame times need a front end without drift or skew")
    ppm = next((float(arg.split("=")[1]) for arg in plusargs if arg.startswith("+fe_ppm=")), 0.0)
    at = absolute_start(results[number]["case"]) + frames
    issue = FE_START_NS + (at - origin) * FRAME_NS / (1.0 + ppm * 1.0e-6) - lead_ns
    grid = int((issue - 1500.0) // 10000.0)
    return ["M %d" % (MARK_TIME + grid), "P", "D %d" % int(round(issue - grid * 10000.0))]


def host_script(scenario, results, directory, origin, packet_count):
    lines = [read("HOST_ID", 0x50524143)]
    if scenario.get("network_at_start", True):
        lines += network_writes()
    for step in scenario.get("steps", [("tables", 0), ("schedule", 0)]):
        kind, args = step[0], step[1:]
        if kind == "tables":
            lines += coalesce(model_writes(os.path.join(directory, "occasion%d" % args[0])))
        elif kind == "schedule":
            lines += schedule_writes(results[args[0]])
        elif kind == "schedule_kept":
            lines += schedule_writes(results[args[0]], offsets=False)
        elif kind == "schedule_as":
            # the schedule of an occasion with some fields changed, such as its occasion count
            lines += schedule_writes(dict(results[args[0]], case=dict(results[args[0]]["case"], **args[1])))
        elif kind == "control":
            # SCHED_CTRL alone, from an occasion's schedule with some fields changed
            fields = dict(args[1])
            enable = fields.pop("enable", 1)
            lines.append(write("SCHED_CTRL", sched_ctrl(dict(results[args[0]]["case"], **fields), enable)))
        elif kind == "schedule_read":
            lines.append(read("SCHED_CTRL", sched_ctrl(results[args[0]]["case"])))
        elif kind == "descriptor":
            lines += ["M %d" % (MARK_DESCRIPTOR + args[0]), "P", "M 0"]
        elif kind == "offsets":
            lines += offset_writes(offset_source(results, args[0]))
        elif kind == "offsets_read":
            lines += offset_reads(offset_source(results, args[0]))
        elif kind == "until":
            case = results[args[0]]["case"]
            lines += until_ns(frame_ns(absolute_start(case) + args[1], origin))
        elif kind == "packets":
            lines += until_packets(args[0])
        elif kind == "reset":
            lines += reset_lines(*args)
        elif kind == "load":
            # the first or second half of the lines, or the length, the request and the first n blocks
            load_lines = sample_load_lines(results[args[0]])
            half = len(load_lines) // 2
            if isinstance(args[1], int):
                lines += load_lines[:2 + args[1]]
            else:
                lines += load_lines[:half] if args[1] == "first" else load_lines[half:]
        elif kind == "write":
            lines.append(write(*args))
        elif kind == "read":
            lines.append(read(*args))
        elif kind == "network":
            lines += network_writes()
        elif kind == "lines":
            lines += list(args[0])
        elif kind == "state":
            lines += state_lines(*args)
        elif kind == "refuse_load":
            lines += refuse_load_lines(args[0])
        elif kind == "load_cancel":
            lines += cancel_load_lines(results[args[0]], args[1])
        elif kind == "every_field":
            # an optional second argument takes the offsets from another source
            fields = DECOYS[args[0]] if isinstance(args[0], str) else occasion_fields(results[args[0]])
            if len(args) > 1:
                fields = dict(fields, freq_offsets=offset_source(results, args[1]))
            lines += every_field_writes(fields)
        elif kind == "bank_busy":
            lines += bank_busy_lines(args[0], results[args[1]])
        elif kind == "until_stop":
            lines += stop_lines(scenario, results, origin, *args)
        elif kind == "until_frame":
            lines += frame_lines(scenario, results, origin, *args)
        elif kind == "until_return":
            lines += stop_lines(scenario, results, origin, args[0], -args[1], True)
        elif kind == "core_restore":
            # The shifts and list counts survive a core reset with the tables, so they are read back
            # and compared, never written again.
            kept = regs.after_core_reset(model_writes(os.path.join(directory, "occasion%d" % args[0])))
            lines += ["R %08x %08x" % (regs.byte_address(name), value) for name, value in kept.items()]
        elif kind == "button":
            # every domain resets, the host's among them, so the script waits and resynchronizes
            lines += ["M %d" % (MARK_BUTTON + args[0]), "D 1", "M 0", "D %d" % (args[0] * 1000 + 3000),
                      read("HOST_ID", 0x50524143)]
        elif kind == "usb_clock_stop":
            # CLKOUT held low drops the host PLL lock, and the read waits in the FIFO for the release
            lines += ["C %d" % args[0], read("HOST_ID", 0x50524143)]
        elif kind == "trace_arm":
            bus, pre, match, mask = args
            lines += [write("TRC_CTRL", 2), write("TRC_PRE", pre)]
            lines += [write("TRC_MASK%d" % k, mask >> (32 * k)) for k in range(3)]
            lines += [write("TRC_MATCH%d" % k, match >> (32 * k)) for k in range(3)]
            lines.append(write("TRC_CTRL", 1 | bus << 4))
        elif kind == "trace_status":
            lines.append(read("TRC_STATUS", *args))
            lines += [read(name) for name in ("TRC_TRIG_ADDR", "TRC_START", "TRC_COUNT")]
        elif kind == "trace_read":
            source, offset, entries = args
            lines.append("RW %08x %08x %08x" % (address(source), address("TRC_ADDR"), offset & 0xFFFFFFFF))
            lines.append("BR %08x %x" % (address("TRC_DATA"), 3 * entries))
        elif kind == "trace_stop":
            lines.append(write("TRC_CTRL", 2))
        elif kind == "schedule_required":
            lines += schedule_writes(results[args[0]])[:-1]
            lines.append(write("SCHED_CTRL", sched_ctrl(results[args[0]]["case"]) | SCHED_REQUIRE_TRAINING))
        elif kind == "tables_case":
            lines += coalesce(case_table_writes(*args))
        elif kind == "schedule_off":
            lines += schedule_writes(results[args[0]])[:-1]
            lines.append(write("SCHED_CTRL", sched_ctrl(results[args[0]]["case"], enable=0)))
        elif kind == "shift_read":
            case = results[args[0]]["case"]
            name = "SH%d%s" % (case.get("bank", 0), "_F3" if case["format"] == 3 else "")
            lines.append(read(name, results[args[0]]["structure"].SH))
        elif kind == "link_checks":
            lines += checks(scenario.get("link_final", {}), LINK_READS)
        else:
            raise ValueError("unknown step %r" % (step,))

    lines += until_packets(packet_count)
    lines += checks(scenario.get("final", {}), FINAL_READS)
    return lines


def checks(expected, names):
    """A compared read for every register with an expected value, a logged one for the rest."""
    lines = []
    for name in list(expected) + [n for n in names if n not in expected]:
        value = expected.get(name)
        lines.append(read(name, *value) if isinstance(value, tuple) else read(name, value))
    return lines


# BUILD

def build(name, directory):
    scenario = SCENARIOS[name]
    os.makedirs(directory, exist_ok=True)
    results = []
    for number, spec in enumerate(scenario["occasions"]):
        if spec.get("filler"):
            results.append(filler_occasion(spec))
            continue
        result = vectors.build(occasion_case(spec))
        vectors.write(result, os.path.join(directory, "occasion%d" % number))
        results.append(result)

    frames, controls, origin, end = build_stream(scenario, results)
    controls, training_frames = training_controls(scenario, results, controls, origin)
    with open(os.path.join(directory, "frames.hex"), "w") as f:
        f.write("// generated by tb/scripts/scenarios.py %s\n" % name)
        for control, words in zip(controls, frames):
            f.write("%08x %s\n" % (control, " ".join("%04x" % w for w in words)))

    payloads = expected_payloads(scenario, results)
    with open(os.path.join(directory, "expected_packets.hex"), "w") as f:
        f.write("// generated by tb/scripts/scenarios.py %s\n" % name)
        for payload in payloads:
            f.write(payload.hex() + "\n")

    run_ns = frame_ns(end, origin)
    script = host_script(scenario, results, directory, origin, len(payloads))
    with open(os.path.join(directory, "host.txt"), "w") as f:
        f.write("\n".join(script) + "\n")

    files = {"fe_frames": "frames.hex", "fe_times": "fe_times.txt", "usb_script": "host.txt",
             "usb_log": "usb_reads.log", "rgmii_out": "udp_payloads.hex", "events": "events.log"}
    plusargs = list(scenario.get("plusargs", []))
    plusargs += ["+%s=%s" % (key, os.path.join(os.path.abspath(directory), value)) for key, value in files.items()]
    if "phy_rx_at" in scenario:
        occasion, after_us = scenario["phy_rx_at"]
        start_ns = frame_ns(absolute_start(results[occasion]["case"]), origin) + after_us * 1000
        plusargs.append("+phy_rx_start_us=%.3f" % (start_ns / 1000))
    if scenario.get("trace"):
        plusargs.append("+probes=%s" % os.path.join(os.path.abspath(directory), "probes.log"))
    if scenario.get("rates"):
        plusargs.append("+rates=%s" % os.path.join(os.path.abspath(directory), "rates.log"))
    if scenario.get("sdram_ranges"):
        ranges_path = os.path.join(os.path.abspath(directory), "sdram_ranges.txt")
        with open(ranges_path, "w") as f:
            for line, fields in enumerate(scenario["sdram_ranges"]):
                f.write("%d %d %d %d %d\n" % ((line,) + tuple(fields)))
        plusargs.append("+sdram_ranges=%s" % ranges_path)
    limit_us = run_ns / 1000 + scenario.get("processing_us", 2500)
    plusargs += ["+expect_packets=%d" % len(payloads), "+timeout_us=%d" % int(limit_us)]
    states = sum(1 for line in script if line.startswith("M ") and int(line[2:]) & 0xF000 == MARK_STATE)
    if states:
        plusargs.append("+state_checks=%d" % states)
    if training_frames:
        plusargs.append("+expect_training=%d" % training_frames)
    with open(os.path.join(directory, "plusargs.txt"), "w") as f:
        f.write("\n".join(plusargs) + "\n")
    meta = {"name": name, "frames": int(len(frames)), "packets": len(payloads), "run_us": round(limit_us),
            "trace": ",".join(str(step[1]) for step in scenario["steps"] if step[0] == "trace_arm"),
            "latency": bool(scenario.get("latency")),
            "relocks": scenario.get("relocks", {}).get("count", 0) + scenario.get("link_resets", 0),
            "direct_limit_db": scenario.get("direct_limit_db"),
            "link_check": scenario.get("link_check"),
            "no_grids": bool(scenario.get("no_grids")),
            "cases": [os.path.join(directory, "occasion%d" % n) for n, spec in enumerate(scenario["occasions"])
                      if not spec.get("dropped") and not spec.get("refused") and spec.get("cut", {}).get("grids") != 0]}
    with open(os.path.join(directory, "scenario.json"), "w") as f:
        json.dump(meta, f, indent=1)
    return meta


# Seconds each CI scenario took in make test at commit 5251360, beside the other CI steps. They
# only set the order in which tb/run_tb.sh starts the scenarios, longest first, because the set
# then ends with its longest scenario instead of with one started late. A scenario without a figure
# starts first.
CI_SECONDS = {
    "link_skew": 825, "sdram_sweep": 633, "mem_reset": 528, "relock": 490, "link_untrained": 485,
    "resets": 444, "outages": 409, "clock_loss_host": 406, "link_reset_armed": 400,
    "load_cancel": 298, "arm_withdraw": 291, "slip": 219, "trace_bus7": 176, "eth_rx": 166,
    "header_errors": 163, "self_test_mem": 158, "sdram_corner_tco35_tac50": 153,
    "rgmii_rx_delay": 151, "normal": 147, "sdram_corner_tco55_tac60": 143,
    # line faults, from a run of the memory tests alone, eight side by side on a loaded machine
    "sdram_memtest_a4_low": 118, "sdram_memtest_a4_a5": 116, "sdram_memtest_a4_high": 115,
    "sdram_memtest_a3_low": 83, "sdram_memtest_a3_high": 80, "sdram_memtest_a3_a4": 58,
    "sdram_memtest_ba0_ba1": 55, "sdram_memtest_ba0_low": 52, "sdram_memtest_ba0_high": 50,
    "sdram_memtest_ba1_low": 50, "sdram_memtest_ba1_high": 50, "sdram_memtest_a2_low": 46,
    "sdram_memtest_a2_high": 41, "sdram_memtest_a2_a3": 39, "sdram_memtest_a1_a2": 36,
    "sdram_memtest_a1_high": 35, "sdram_memtest_a1_low": 34, "sdram_memtest_a0_low": 32,
    "sdram_memtest_a0_high": 29, "sdram_memtest_a0_a1": 29,
    "sdram_memtest_short": 46, "sdram_memtest_stuck": 45,
    # format 3, from a run of the two alone, side by side
    "ci_f3_short": 156, "ci_f3_offset": 158,
    # several occasions per window, from a run of the two alone, side by side
    "fdm_cut": 262, "fdm_short": 143,
    # a PHY that stops its reference in reset, from a run of the two alone, side by side
    "phy_reset": 162, "phy_reset_start": 159,
    # a host reset in a load, from a run of it alone on a machine at load 8 to 12
    "fdm_load_host_reset": 266,
}


# seconds of each full-set scenario, most in the sim-full step of the release 1.2 run beside the other
# steps
FULL_SECONDS = {
    "link_relock": 3170, "link_train_cut": 1465, "outages_full": 1147, "link_latency_button": 1265,
    "relock_full": 801, "link_reacquire": 801, "link_skew_early": 682, "full_f1": 673,
    "full_f1_offset": 659, "link_lane8_edge": 618, "link_skew_half": 586, "host_load": 512,
    "config_in_flight": 504, "mem_reset_window": 497, "freq_offset": 476, "trace": 451,
    "sdram_sweep_tco55_tac50": 387, "sdram_sweep_tco45_tac60": 381, "sdram_sweep_tco55_tac60": 373,
    "sdram_sweep_tco35_tac60": 371, "sdram_sweep_tco45_tac50": 371, "sdram_sweep_tco35_tac50": 358,
    "full_f0": 259, "full_f0_offset": 248, "sdram_corner_tco35_tac60": 122,
    "sdram_corner_tco45_tac50": 126, "sdram_corner_tco45_tac60": 129, "sdram_corner_tco55_tac50": 125,
    # format 3 and the line faults, run on a machine at load 18 to 40
    "sdram_memtest_a9_low": 954, "sdram_memtest_a9_high": 920, "sdram_memtest_a9_a10": 916,
    "sdram_memtest_a8_low": 419, "sdram_memtest_a8_high": 409, "sdram_memtest_a8_a9": 402,
    "sdram_memtest_a7_a8": 215, "sdram_memtest_a7_low": 212, "sdram_memtest_a7_high": 210,
    "sdram_memtest_a6_a7": 139, "sdram_memtest_a6_high": 138, "sdram_memtest_a6_low": 137,
    "sdram_memtest_a5_low": 101, "sdram_memtest_a5_high": 95, "sdram_memtest_a5_a6": 94,
    "f3_mixed": 1220, "f3_alternate": 1037, "f3_no_rows": 1036, "f3_band_refused": 868,
    "f3_load": 838, "format2_drop": 684, "f3_offset": 492, "f3_full": 478,
    # several occasions per window, from runs of five to seven side by side on a machine at load 12 to 58
    "fdm_modes": 1585, "fdm_f1_full": 1163, "fdm_f0_full": 1100, "fdm_core_reset": 1090,
    "fdm_f3_refused8": 1055, "fdm_f3_full": 761, "fdm_f3_refused4": 750, "fdm_mem_reset": 496, "fdm_load": 341,
    "fdm_outage": 326,
}


def listed(which):
    """The scenarios of the CI or full set, longest first by the set's figures. A scenario without a
    figure starts first."""
    names = [n for n, s in SCENARIOS.items()
             if bool(s.get("full")) == (which == "full") and not s.get("by_name")]
    seconds = FULL_SECONDS if which == "full" else CI_SECONDS
    return sorted(names, key=lambda name: -seconds.get(name, float("inf")))


def main():
    parser = argparse.ArgumentParser(prog="scenarios.py")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", choices=("ci", "full"))
    args = parser.parse_args()
    names = args.names
    if args.list:
        names = listed(args.list)
    for name in names:
        meta = build(name, os.path.join(args.out, name))
        print("%s: %d frames, %d packets, %d us" % (name, meta["frames"], meta["packets"], meta["run_us"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
