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
    "LOAD_CTRL": 0x2000_0060,
    "LOAD_LEN": 0x2000_0064,
    "TIMING": 0x2000_0070,
    "LOAD_DATA": 0x2000_F000,
    "CORE_STATUS": 0x3000_0000,
    "CORE_ERRORS": 0x3000_0008,
    "GRIDS_DONE": 0x3000_0010,
    "OCC_DROPPED": 0x3000_0014,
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
    "TRC_STATUS": 0x5000_0004,
}

# TOP_RESET bits. The host domain has no soft reset, so the testbench drops the host PLL lock.
RESET_BITS = {"link": 0, "mem": 1, "core": 2, "eth": 3, "ethrx": 4}

# register read straight after each release, and its expected value (None logs only)
RESET_PROBES = {"link": ("LNK_STATUS", None), "mem": ("SCHED_CTRL", 0), "core": ("GRIDS_DONE", 0),
                "host": ("HOST_ID", 0x50524143), "eth": ("ETH_PORTS", 0xC350C350), "ethrx": ("ETH_RX_GOOD", None)}

# host script markers that tb_top turns into resume pulses for P
MARK_PACKETS = 0x8000            # + packets received
MARK_TIME = 0x4000               # + simulated time in units of 10 us
MARK_HOST_RESET = 0x2000         # + hold in us, host domain reset from the host PLL lock

# registers read at the end of every scenario, the link ones while the front end still sends
LINK_READS = ("LNK_STATUS", "LNK_LOCKS", "LNK_UNLOCKS", "LNK_BAD_HDR", "LNK_POS_ERR", "LNK_OCC_BUSY", "LNK_WINDOWS",
              "LNK_ABORTS", "LNK_OVF", "LNK_ZF", "LNK_PROBE", "LNK_RELOCK")
FINAL_READS = ("OCC_COUNT", "WIN_COUNT", "DROP_BUSY", "DROP_LINK", "DROP_FORMAT", "DROP_RESET", "CORE_ERRORS",
               "GRIDS_DONE", "OCC_DROPPED", "ETH_TX_GRIDS", "ETH_TX_CUT", "ETH_RX_GOOD", "ETH_RX_BAD",
               "HOST_TIMEOUTS", "HOST_REFUSED", "HOST_DROPS")

# counters of one served occasion with nothing else happening
CLEAN_LINK = {"LNK_STATUS": (0x3, 0x3), "LNK_UNLOCKS": 0, "LNK_BAD_HDR": 0, "LNK_POS_ERR": 0, "LNK_OCC_BUSY": 0,
              "LNK_WINDOWS": 1, "LNK_ABORTS": 0, "LNK_OVF": 0, "LNK_ZF": 0}
CLEAN_FINAL = {"OCC_COUNT": 1, "WIN_COUNT": 1, "DROP_BUSY": 0, "DROP_LINK": 0, "DROP_FORMAT": 0, "DROP_RESET": 0,
               "CORE_ERRORS": 0, "GRIDS_DONE": 2, "OCC_DROPPED": 0, "ETH_TX_GRIDS": 4, "ETH_TX_CUT": 0,
               "ETH_RX_GOOD": 3, "ETH_RX_BAD": 1, "HOST_TIMEOUTS": 0, "HOST_REFUSED": 0, "HOST_DROPS": 0}

SHORT_PLUSARGS = ["+fe_ppm=80", "+fe_drift_ppm=40", "+fe_drift_us=300", "+osc_ppm=-20", "+usb_stall=20"]

# Occasions are cases of the model with overrides, in the order their descriptors leave the
# bridge. A live occasion starts at subframe 1 or later, because the bridge arms only after a
# radio frame marker and the marker comes 2,000 frames after the stream starts. The steps make
# the host script. "until" waits for a frame of an occasion, counted from its first frame.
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
    "relock": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0, "lead_frames": 300}],
        "relocks": {"count": 10, "lost": 300, "spacing": 2400, "settle": 2000},
        "start_gap": 6000,
        "steps": [("tables", 0), ("schedule", 0), ("until", 0, 6144 + 200), ("link_checks",)],
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=11),
        "final": CLEAN_FINAL,
        "plusargs": ["+fe_ppm=-60", "+fe_drift_ppm=30", "+fe_drift_us=500"],
        "latency": True,
    },
    # Two live occasions fall during a host load and are busy drops. The loaded window is served,
    # then the next live window must match from its first frame.
    "host_load": {
        "occasions": [{"case": "ci_short", "subframe": 2, "dropped": True},
                      {"case": "ci_short", "subframe": 4, "dropped": True},
                      {"case": "ci_short", "subframe": 2, "occasion": 0, "load": True},
                      {"case": "ci_short", "subframe": 7, "occasion": 2}],
        "steps": [("tables", 0), ("schedule", 0), ("load", 2, "first"), ("until", 0, 100), ("schedule", 1),
                  ("until", 1, 100), ("schedule", 3), ("load", 2, "rest"), ("until", 3, 6144 + 200),
                  ("link_checks",)],
        # the link knows only the schedule of its last arm, so it sees the first drop and not the second
        "link_final": dict(CLEAN_LINK, LNK_LOCKS=1, LNK_OCC_BUSY=1),
        "final": dict(CLEAN_FINAL, OCC_COUNT=3, WIN_COUNT=2, DROP_BUSY=2, GRIDS_DONE=4, ETH_TX_GRIDS=8, LOAD_CTRL=0,
                      HOST_DROPS=2),
        "plusargs": ["+usb_stall=10"],
    },
    # Every domain alone in reset with an access queued behind its release. The memory reset comes
    # before the radio frame marker, because the timing copy is rebuilt only from a marker. The core
    # reset cuts the second window in replay, and the third must be exact.
    "resets": {
        "occasions": [{"case": "ci_short", "subframe": 1, "occasion": 0},
                      {"case": "ci_short", "subframe": 3, "dropped": True},
                      {"case": "ci_short", "subframe": 5, "occasion": 2}],
        "start_gap": 40000,
        "steps": [("tables", 0), ("reset", "mem", 2000), ("schedule", 0), ("packets", 12),
                  ("reset", "eth", 2000), ("network",), ("reset", "ethrx", 2000), ("reset", "host", 2000),
                  ("reset", "link", 2000), ("schedule", 1), ("until", 1, 6144 + 2000), ("reset", "core", 2000),
                  ("core_restore", 0), ("schedule", 2), ("until", 2, 6144 + 200), ("link_checks",)],
        "link_final": {"LNK_STATUS": (0x3, 0x3), "LNK_LOCKS": 1, "LNK_BAD_HDR": 0, "LNK_POS_ERR": 0,
                       "LNK_WINDOWS": 2, "LNK_ABORTS": 0, "LNK_OVF": 0, "LNK_ZF": 0},
        "final": {"OCC_COUNT": 3, "WIN_COUNT": 2, "DROP_BUSY": 0, "DROP_LINK": 0, "DROP_FORMAT": 0, "DROP_RESET": 1,
                  "CORE_ERRORS": 0, "GRIDS_DONE": 2, "ETH_TX_GRIDS": 4, "ETH_TX_CUT": 0, "HOST_TIMEOUTS": 0,
                  "HOST_DROPS": 1},
        "plusargs": SHORT_PLUSARGS + ["+phy_rx_start_us=3700", "+phy_rx_frames=40"],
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
}


def address(name):
    return REGISTERS[name]


# OCCASIONS

def occasion_case(spec):
    case = vectors.load_case(spec["case"])
    for key, value in spec.items():
        if key not in ("case", "dropped", "load"):
            case[key] = copy.deepcopy(value)
    case["name"] = spec["case"]
    return case


def absolute_start(case):
    return case.get("sfn", 0) * link.FRAMES_PER_RADIO + case.get("subframe", 0) * SUBFRAME


def filler(first, count, gaps=None, seed=0):
    """Frames of random samples over absolute positions first to first + count - 1."""
    rng = np.random.default_rng(seed)
    samples = rng.integers(-512, 512, (4, count)) + 1j * rng.integers(-512, 512, (4, count))
    stream = link.stream(samples, first % link.FRAMES_PER_RADIO, (first // link.FRAMES_PER_RADIO) % 1024,
                         link.Impairments(gaps=gaps or {}))
    return stream["frames"], stream["control"]


def build_stream(scenario, results):
    """Frames and control words of the whole run and the absolute position of its first frame."""
    live = [result for spec, result in zip(scenario["occasions"], results) if not spec.get("load")]
    results = live
    first_case = results[0]["case"]
    marker = first_case.get("sfn", 0) * link.FRAMES_PER_RADIO
    start_gap = int(scenario.get("start_gap", 0))
    position = marker - int(scenario.get("marker_lead", 2000)) - start_gap
    origin = position
    frames, controls = [], []

    # lead-in: clock stopped for the start gap, then filler up to the first occasion
    # a gap word holds at most 65,535 frames, so a long start is cut into gaps one frame apart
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
            f, c = filler(position, start - position, gaps, seed=number)
            frames.append(f)
            controls.append(c)
        gaps = {}
        frames.append(result["stream"]["frames"])
        controls.append(result["stream"]["control"])
        position = start + result["stream"]["clean"].shape[0]

    f, c = filler(position, int(scenario.get("tail", 4000)), seed=99)
    frames.append(f)
    controls.append(c)
    return np.concatenate(frames), np.concatenate(controls), origin, position + int(scenario.get("tail", 4000))


def frame_ns(position, origin):
    """Nominal time at which the front end starts to send an absolute frame position."""
    return FE_START_NS + (position - origin) * FRAME_NS


def expected_payloads(scenario, results):
    """Payloads of every served occasion, with the drops counted since the grid before."""
    payloads = []
    drops = 0
    since_grid = 0
    for spec, result in zip(scenario["occasions"], results):
        if spec.get("dropped"):
            drops += 1
            since_grid += 1
            continue
        desc = dict(result["descriptor"])
        if spec.get("load"):
            desc.update(source=1, sfn=0, link_err=0, zero_filled=0)
        desc["drops"] = since_grid
        desc["drop_count"] = drops
        core = grid.run_core(result["captured"], result["windows"], result["structure"], desc)
        for record in core["grids"]:
            payloads.extend(packets.build_payloads(record))
        since_grid = 0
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
            (case.get("period_log2", 0) << 8) | (case.get("offset", 0) << 12))


def schedule_writes(result, enable=1):
    """Shadow schedule of one occasion, the control word last so that the arm sees it whole."""
    case, desc = result["case"], result["descriptor"]
    suffix = "F%d" % case["format"]
    return [
        write("SCHED_BAND", case["band_start"] & 0x7FF),
        write("WIN_LEN_" + suffix, desc["win_len"]),
        write("P2_START_" + suffix, desc["p2_start"]),
        write("P2_LEN_" + suffix, desc["p2_len"]),
        write("SCHED_CTRL", sched_ctrl(case, enable)),
    ]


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
    """One domain alone in reset, released, and an access to it queued straight behind the release."""
    probe, value = RESET_PROBES[domain]
    if domain == "host":
        lines = ["M %d" % (MARK_HOST_RESET + max(1, int(hold_ns / 1000)))]
    else:
        lines = [write("TOP_RESET", 1 << RESET_BITS[domain]), "D %d" % int(hold_ns), write("TOP_RESET", 0)]
    return lines + [read(probe, value)]


def host_script(scenario, results, directory, origin, packet_count):
    lines = [read("HOST_ID", 0x50524143)] + network_writes()
    for step in scenario.get("steps", [("tables", 0), ("schedule", 0)]):
        kind, args = step[0], step[1:]
        if kind == "tables":
            lines += coalesce(model_writes(os.path.join(directory, "occasion%d" % args[0])))
        elif kind == "schedule":
            lines += schedule_writes(results[args[0]], *args[1:])
        elif kind == "until":
            case = results[args[0]]["case"]
            lines += until_ns(frame_ns(absolute_start(case) + args[1], origin))
        elif kind == "packets":
            lines += until_packets(args[0])
        elif kind == "reset":
            lines += reset_lines(*args)
        elif kind == "load":
            load_lines = sample_load_lines(results[args[0]])
            half = len(load_lines) // 2
            lines += load_lines[:half] if args[1] == "first" else load_lines[half:]
        elif kind == "write":
            lines.append(write(*args))
        elif kind == "read":
            lines.append(read(*args))
        elif kind == "network":
            lines += network_writes()
        elif kind == "core_restore":
            # The shifts and list counts survive a core reset with the tables, so they are read back
            # and compared, never written again.
            kept = regs.after_core_reset(model_writes(os.path.join(directory, "occasion%d" % args[0])))
            lines += ["R %08x %08x" % (regs.byte_address(name), value) for name, value in kept.items()]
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
        result = vectors.build(occasion_case(spec))
        vectors.write(result, os.path.join(directory, "occasion%d" % number))
        results.append(result)

    frames, controls, origin, end = build_stream(scenario, results)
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
    with open(os.path.join(directory, "host.txt"), "w") as f:
        f.write("\n".join(host_script(scenario, results, directory, origin, len(payloads))) + "\n")

    files = {"fe_frames": "frames.hex", "fe_times": "fe_times.txt", "usb_script": "host.txt",
             "usb_log": "usb_reads.log", "rgmii_out": "udp_payloads.hex", "events": "events.log"}
    plusargs = list(scenario.get("plusargs", []))
    plusargs += ["+%s=%s" % (key, os.path.join(os.path.abspath(directory), value)) for key, value in files.items()]
    limit_us = run_ns / 1000 + scenario.get("processing_us", 2500)
    plusargs += ["+expect_packets=%d" % len(payloads), "+timeout_us=%d" % int(limit_us)]
    with open(os.path.join(directory, "plusargs.txt"), "w") as f:
        f.write("\n".join(plusargs) + "\n")
    meta = {"name": name, "frames": int(len(frames)), "packets": len(payloads), "run_us": round(limit_us),
            "latency": bool(scenario.get("latency")), "relocks": scenario.get("relocks", {}).get("count", 0),
            "cases": [os.path.join(directory, "occasion%d" % n) for n in range(len(results))
                      if not scenario["occasions"][n].get("dropped")]}
    with open(os.path.join(directory, "scenario.json"), "w") as f:
        json.dump(meta, f, indent=1)
    return meta


def main():
    parser = argparse.ArgumentParser(prog="scenarios.py")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", choices=("ci", "full"))
    args = parser.parse_args()
    names = args.names
    if args.list:
        names = [n for n, s in SCENARIOS.items() if bool(s.get("full")) == (args.list == "full")]
    for name in names:
        meta = build(name, os.path.join(args.out, name))
        print("%s: %d frames, %d packets, %d us" % (name, meta["frames"], meta["packets"], meta["run_us"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
