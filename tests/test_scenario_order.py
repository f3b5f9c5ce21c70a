"""The CI scenarios start longest first, from the figures in tb/scripts/scenarios.py."""
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tb", "scripts"))

import scenarios  # noqa: E402


def test_every_ci_scenario_has_a_figure():
    assert set(scenarios.CI_SECONDS) == set(scenarios.listed("ci"))


def test_ci_set_starts_longest_first():
    figures = [scenarios.CI_SECONDS[name] for name in scenarios.listed("ci")]
    assert figures == sorted(figures, reverse=True)


def test_scenario_without_figure_starts_first(monkeypatch):
    figures = dict(scenarios.CI_SECONDS)
    del figures["normal"]
    monkeypatch.setattr(scenarios, "CI_SECONDS", figures)
    assert scenarios.listed("ci")[0] == "normal"


def test_full_set_starts_longest_first():
    names = scenarios.listed("full")
    known = [name for name in names if name in scenarios.FULL_SECONDS]
    unknown = [name for name in names if name not in scenarios.FULL_SECONDS]
    assert names == unknown + known
    figures = [scenarios.FULL_SECONDS[name] for name in known]
    assert figures == sorted(figures, reverse=True)


def test_full_figures_name_full_scenarios():
    full = {name for name, entry in scenarios.SCENARIOS.items() if entry.get("full") and not entry.get("by_name")}
    assert set(scenarios.FULL_SECONDS) <= full
