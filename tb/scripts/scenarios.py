"""Build the stimulus of a top-level scenario: frame stream, host script, expected packets."""
import argparse
import copy
import json
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from prach_model import grid, link, packets, vectors  # noqa: E402
from prach_model.config import SUBFRAME  # noqa: E402

FRAME_NS = 1.0e3 / 30.72

# Byte addresses of the registers the harness uses outside the core tables. They are filled in
# from the specification's register tables. A scenario that needs one still at None refuses to
# build, so a missing address is a failure and never a guess.
REGISTERS = {
    "TOP_ID": None,
    "TOP_RESET": None,
    "LNK_LOCK": None,
    "LNK_POS_ERR": None,
    "SCHED_FORMAT": None,
    "SCHED_SUBFRAME": None,
    "SCHED_PERIOD": None,
    "SCHED_OFFSET": None,
    "SCHED_BAND_START": None,
    "SCHED_OCCASION": None,
    "SCHED_ENABLE": None,
    "DROP_COUNT": None,
    "LOAD_ADDR": None,
    "LOAD_DATA": None,
    "LOAD_START": None,
    "ETH_DST_MAC_HI": None,
    "ETH_DST_MAC_LO": None,
    "ETH_SRC_MAC_HI": None,
    "ETH_SRC_MAC_LO": None,
    "ETH_SRC_IP": None,
    "ETH_DST_IP": None,
    "ETH_PORTS": None,
    "ETH_RX_GOOD": None,
    "ETH_RX_BAD": None,
}

# soft reset bits of TOP_RESET, one per domain
RESET_BITS = {"link": 0, "mem": 1, "core": 2, "host": 3, "eth": 4, "ethrx": 5}

SHORT_PLUSARGS = ["+fe_ppm=80", "+fe_drift_ppm=40", "+fe_drift_us=300", "+osc_ppm=-20", "+usb_stall=20"]

# Occasions are cases of the model with overrides, in time order. A gap list puts lost clocks in
# the lead-in filler, as (frames before the window, frames lost).
SCENARIOS = {
    "normal": {"occasions": [{"case": "ci_short"}], "plusargs": SHORT_PLUSARGS},
    "header_errors": {"occasions": [{"case": "ci_neg"}], "plusargs": ["+fe_ppm=-100"]},
    "slip": {
        "occasions": [{"case": "ci_short", "occasion": 8,
                       "impairments": {"slips": {"3000": -1}, "header_errors": {"4100": 4096}}}],
        "plusargs": ["+fe_ppm=100", "+fe_skew_ps=40"],
    },
    "relock": {
        "occasions": [{"case": "ci_short", "occasion": 9, "lead_frames": 300}],
        "relocks": {"count": 10, "lost": 300, "spacing": 2400},
        "plusargs": ["+fe_ppm=-60", "+fe_drift_ppm=30", "+fe_drift_us=500"],
        "latency": True,
    },
    "host_load": {
        "occasions": [{"case": "ci_short", "occasion": 20, "dropped": True},
                      {"case": "ci_short", "occasion": 21, "sfn": 18, "dropped": True},
                      {"case": "ci_short", "occasion": 22, "sfn": 19}],
        "host_load": {"case": "ci_short", "occasion": 30},
        "plusargs": ["+usb_stall=10"],
    },
    "resets": {
        "occasions": [{"case": "ci_short", "occasion": 40},
                      {"case": "ci_short", "occasion": 41, "sfn": 18}],
        "resets": ["link", "mem", "core", "host", "eth", "ethrx"],
        "plusargs": SHORT_PLUSARGS,
    },
    "full_f0": {"occasions": [{"case": "f0_full"}], "plusargs": ["+fe_ppm=50"], "full": True},
}


class MissingRegister(Exception):
    pass


def address(name):
    value = REGISTERS[name]
    if value is None:
        raise MissingRegister("register %s has no address in the specification yet" % name)
    return value


# OCCASIONS

def occasion_case(spec):
    case = vectors.load_case(spec["case"])
    for key, value in spec.items():
        if key not in ("case", "dropped"):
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
    """Frames and control words of the whole run, the lead-in of the first occasion first."""
    frames, controls = [], []
    position = None
    for number, (spec, result) in enumerate(zip(scenario["occasions"], results)):
        case = result["case"]
        lead = int(case.get("lead_frames", 256))
        start = absolute_start(case) - lead
        relocks = scenario.get("relocks") if number == 0 else None
        if relocks:
            span = relocks["count"] * relocks["spacing"] + 2000
            gaps = {2000 + k * relocks["spacing"]: relocks["lost"] for k in range(relocks["count"])}
            f, c = filler(start - span, span, gaps, seed=number)
            frames.append(f)
            controls.append(c)
        elif position is not None:
            if start < position:
                raise ValueError("occasion %d overlaps the one before" % number)
            if start > position:
                f, c = filler(position, start - position, seed=number)
                frames.append(f)
                controls.append(c)
        frames.append(result["stream"]["frames"])
        controls.append(result["stream"]["control"])
        position = start + result["stream"]["clean"].shape[0]

    # tail long enough for replay, core and output of the last window
    f, c = filler(position, 24000, seed=99)
    frames.append(f)
    controls.append(c)
    return np.concatenate(frames), np.concatenate(controls)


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
        desc["drops"] = since_grid
        desc["drop_count"] = drops
        core = grid.run_core(result["captured"], result["windows"], result["structure"], desc)
        for record in core["grids"]:
            payloads.extend(packets.build_payloads(record))
        since_grid = 0
    return payloads


# HOST SCRIPT

def coalesce(writes):
    """Runs of writes to one address become block writes (the data ports repeat the address)."""
    lines = []
    index = 0
    while index < len(writes):
        addr = writes[index][0]
        run = [writes[index][1]]
        while index + len(run) < len(writes) and writes[index + len(run)][0] == addr and len(run) < 4096:
            run.append(writes[index + len(run)][1])
        if len(run) == 1:
            lines.append("W %08x %08x" % (addr, run[0]))
        else:
            lines.append("BW %08x %d %s" % (addr, len(run), " ".join("%08x" % w for w in run)))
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
        "W %08x %08x" % (address("ETH_DST_MAC_HI"), dst[0]),
        "W %08x %08x" % (address("ETH_DST_MAC_LO"), dst[1]),
        "W %08x %08x" % (address("ETH_SRC_MAC_HI"), src[0]),
        "W %08x %08x" % (address("ETH_SRC_MAC_LO"), src[1]),
        "W %08x %08x" % (address("ETH_SRC_IP"), int.from_bytes(net["src_ip"], "big")),
        "W %08x %08x" % (address("ETH_DST_IP"), int.from_bytes(net["dst_ip"], "big")),
        "W %08x %08x" % (address("ETH_PORTS"), (net["src_port"] << 16) | net["dst_port"]),
    ]


def schedule_writes(case):
    return [
        "W %08x %08x" % (address("SCHED_FORMAT"), case["format"]),
        "W %08x %08x" % (address("SCHED_SUBFRAME"), case.get("subframe", 0)),
        "W %08x %08x" % (address("SCHED_PERIOD"), 1),
        "W %08x %08x" % (address("SCHED_OFFSET"), 0),
        "W %08x %08x" % (address("SCHED_BAND_START"), case["band_start"] & 0x7FF),
        "W %08x %08x" % (address("SCHED_OCCASION"), case.get("occasion", 0)),
        "W %08x %08x" % (address("SCHED_ENABLE"), 1),
    ]


def sample_load_lines(case_result):
    """Block writes of a host sample file in the SDRAM word layout, both chips interleaved."""
    from prach_model import sdram
    lines = ["W %08x %08x" % (address("LOAD_ADDR"), 0)]
    words = [sdram.chip_image(case_result["captured"], chip) for chip in range(2)]
    stream = np.stack(words, axis=1).reshape(-1)
    for first in range(0, len(stream), 1024):
        chunk = stream[first:first + 1024]
        lines.append("BW %08x %d %s" % (address("LOAD_DATA"), len(chunk), " ".join("%08x" % w for w in chunk)))
    return lines


def host_script(scenario, results, directory, run_ns):
    lines = ["RL %08x" % address("TOP_ID")]
    lines += network_writes()
    lines += coalesce(model_writes(os.path.join(directory, "occasion0")))
    lines += schedule_writes(results[0]["case"])
    lines.append("M 1")

    if "host_load" in scenario:
        load = vectors.build(occasion_case(scenario["host_load"]))
        lines += sample_load_lines(load)
        lines.append("W %08x %08x" % (address("LOAD_START"), 1))
        lines.append("M 2")

    # each domain alone in reset, then an access to it straight after the release
    for number, domain in enumerate(scenario.get("resets", [])):
        lines.append("D %d" % int(run_ns / (2 * len(scenario["resets"]) + 2)))
        lines.append("W %08x %08x" % (address("TOP_RESET"), 1 << RESET_BITS[domain]))
        lines.append("M %d" % (10 + number))
        lines.append("W %08x %08x" % (address("TOP_RESET"), 0))
        lines.append("RL %08x" % address({"link": "LNK_LOCK", "mem": "DROP_COUNT", "core": "TOP_ID",
                                          "host": "TOP_ID", "eth": "ETH_PORTS",
                                          "ethrx": "ETH_RX_GOOD"}[domain]))

    lines.append("D %d" % int(run_ns))
    lines.append("RL %08x" % address("LNK_POS_ERR"))
    lines.append("RL %08x" % address("DROP_COUNT"))
    lines.append("RL %08x" % address("ETH_RX_GOOD"))
    lines.append("RL %08x" % address("ETH_RX_BAD"))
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

    frames, controls = build_stream(scenario, results)
    with open(os.path.join(directory, "frames.hex"), "w") as f:
        f.write("// generated by tb/scripts/scenarios.py %s\n" % name)
        for control, words in zip(controls, frames):
            f.write("%08x %s\n" % (control, " ".join("%04x" % w for w in words)))

    payloads = expected_payloads(scenario, results)
    with open(os.path.join(directory, "expected_packets.hex"), "w") as f:
        f.write("// generated by tb/scripts/scenarios.py %s\n" % name)
        for payload in payloads:
            f.write(payload.hex() + "\n")

    run_ns = len(frames) * FRAME_NS
    with open(os.path.join(directory, "host.txt"), "w") as f:
        f.write("\n".join(host_script(scenario, results, directory, run_ns)) + "\n")

    files = {"fe_frames": "frames.hex", "fe_times": "fe_times.txt", "usb_script": "host.txt",
             "usb_log": "usb_reads.log", "rgmii_out": "udp_payloads.hex", "events": "events.log"}
    plusargs = list(scenario.get("plusargs", []))
    plusargs += ["+%s=%s" % (key, os.path.join(os.path.abspath(directory), name)) for key, name in files.items()]
    plusargs += ["+expect_packets=%d" % len(payloads), "+timeout_us=%d" % int(run_ns / 1000 * 1.5 + 2000)]
    with open(os.path.join(directory, "plusargs.txt"), "w") as f:
        f.write("\n".join(plusargs) + "\n")
    meta = {"name": name, "frames": int(len(frames)), "packets": len(payloads),
            "latency": bool(scenario.get("latency")), "relocks": scenario.get("relocks", {}).get("count", 0),
            "cases": [os.path.join(directory, "occasion%d" % n) for n in range(len(results))]}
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
        try:
            meta = build(name, os.path.join(args.out, name))
        except MissingRegister as error:
            print("FAIL %s: %s" % (name, error))
            return 1
        print("%s: %d frames, %d packets" % (name, meta["frames"], meta["packets"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
