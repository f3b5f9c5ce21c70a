"""The floorplan script run against a stand-in for nextpnr's context: every region prefix must
match a cell, and a prefix that matches none (a renamed register) stops place and route."""
import pathlib
import re

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / "flow" / "floorplan.py"


class Cell:
    def __init__(self, kind):
        self.type = kind


class Context:
    def __init__(self, names):
        self.cells = [(name, Cell("TRELLIS_FF")) for name in names]
        self.regions = {}
        self.constrained = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        assert region in self.regions
        self.constrained[cell] = region


def prefixes():
    return re.findall(r'\("(u_[^"]+)", "[a-z_0-9]+"\)', SCRIPT.read_text())


def run(names, others=()):
    ctx = Context(names)
    ctx.cells.extend(others)
    exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"), {"ctx": ctx})
    return ctx


def test_every_prefix_matched():
    names = [prefix + "_q" for prefix in prefixes()]
    assert len(names) >= 7
    ctx = run(names + ["u_core.other_q"])
    assert set(ctx.constrained) == set(names)
    assert ctx.constrained["u_bridge.u_check.g_chip[1].pin_owner_q"] == "sdram_b_pins"


def test_renamed_register_fails():
    names = [prefix + "_q" for prefix in prefixes() if "g_chip[0]" not in prefix]
    with pytest.raises(RuntimeError, match=r"g_chip\[0\]\.pin_owner"):
        run(names)


def test_other_cell_types_not_constrained():
    ctx = run([prefix + "_q" for prefix in prefixes()], [("u_link.u_frame.ram", Cell("DP16KD"))])
    assert "u_link.u_frame.ram" not in ctx.constrained
