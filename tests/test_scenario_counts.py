"""Occasion counts of the top-level scenarios: every counter counts occasions, so a scenario's final
reads balance, and a window of M occasions sends the grids and drop counts the interface gives."""
import copy
import os
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tb", "scripts"))

import scenarios  # noqa: E402
from prach_model import grid, packets, vectors  # noqa: E402

DROPS = ("DROP_BUSY", "DROP_LINK", "DROP_FORMAT", "DROP_RESET", "DROP_TRAIN", "DROP_UNTRAINED")


def occasions_log2(spec):
    if "occasions_log2" in spec or "case" not in spec:
        return spec.get("occasions_log2", 0)
    return vectors.load_case(spec["case"]).get("occasions_log2", 0)


def balance_problems(scenario):
    """OCC_COUNT against WIN_COUNT and the six drop counters, where the final reads give all of them.
    A host-loaded window adds its occasions to WIN_COUNT and nothing to OCC_COUNT."""
    final = scenario.get("final", {})
    names = ("OCC_COUNT", "WIN_COUNT") + DROPS
    if not all(isinstance(final.get(name), int) for name in names):
        return None
    drops = sum(final[name] for name in DROPS)
    loaded = sum(1 << occasions_log2(spec) for spec in scenario["occasions"] if spec.get("load"))
    if final["OCC_COUNT"] + loaded != final["WIN_COUNT"] + drops:
        return ["OCC_COUNT %d with %d loaded, WIN_COUNT %d and drops %d" % (
            final["OCC_COUNT"], loaded, final["WIN_COUNT"], drops)]
    return []


def multi_occasion():
    return sorted(name for name, scenario in scenarios.SCENARIOS.items()
                  if any(occasions_log2(spec) for spec in scenario["occasions"]))


def test_every_multi_occasion_scenario_balances():
    names = multi_occasion()
    assert len(names) >= 15, names
    for name in names:
        assert balance_problems(scenarios.SCENARIOS[name]) == [], name


def test_doctored_count_does_not_balance():
    scenario = copy.deepcopy(scenarios.SCENARIOS["fdm_cut"])
    scenario["final"]["DROP_RESET"] = 4           # a cut that adds M instead of M - n
    assert balance_problems(scenario) == ["OCC_COUNT 5 with 0 loaded, WIN_COUNT 2 and drops 4"]


def records(name):
    """(occasion, n, log2 M, antenna, flags, drop count, band) of every expected grid of a scenario."""
    scenario = scenarios.SCENARIOS[name]
    results = []
    for spec in scenario["occasions"]:
        if spec.get("filler"):
            results.append(scenarios.filler_occasion(spec))
        else:
            results.append(vectors.build(scenarios.occasion_case(spec)))
    out = []
    for payload in scenarios.expected_payloads(scenario, results):
        record = packets.parse_payload(payload)
        if record["part"] == 0:
            out.append((record["occasion"], record["occ_index"], record["occ_log2"], record["antenna"],
                        record["flags"] & grid.FLAG_DROPS, record["drop_count"], record["band_start"]))
    return out


def test_core_reset_cut_sends_only_the_next_window():
    # occasion 0 of 4 was replayed, the reset ended its correction, and the cut adds 3
    assert records("fdm_cut") == [(4, 0, 0, antenna, grid.FLAG_DROPS, 3, 460) for antenna in range(4)]


def test_memory_reset_cut_sends_the_occasion_before_it():
    got = records("fdm_mem_reset")
    assert got[:4] == [(0, 0, 2, antenna, 0, 0, 460) for antenna in range(4)]
    # The core flags the next grid after the occasion it padded, and the bridge starts its count and
    # flag again, so only occasion 0 of the next window is flagged.
    assert got[4:] == [(0, index, 1, antenna, flag, 0, band)
                       for index, flag, band in ((0, grid.FLAG_DROPS, 990), (1, 0, -986)) for antenna in range(4)]


def test_busy_drop_counts_the_schedule_in_force():
    got = records("fdm_modes")
    windows = sorted({(occasion, log2) for occasion, _, log2, _, _, _, _ in got})
    assert windows == [(0, 3), (10, 0), (11, 1)]
    assert {(flag, count) for occasion, _, _, _, flag, count, _ in got if occasion == 10} == {(grid.FLAG_DROPS, 2)}
    assert {(flag, count) for occasion, _, _, _, flag, count, _ in got if occasion == 11} == {(0, 2)}
    assert sorted({index for occasion, index, _, _, _, _, _ in got if occasion == 0}) == list(range(8))


@pytest.mark.parametrize("name, served", [("fdm_f3_refused8", [0, 1, 2]), ("fdm_f3_refused4", [0])])
def test_refused_format3_occasions_send_no_grid(name, served):
    got = records(name)
    assert sorted({index for _, index, _, _, _, _, _ in got}) == served
    assert {band for _, _, _, _, _, _, band in got} <= set(range(-1016, 729))
