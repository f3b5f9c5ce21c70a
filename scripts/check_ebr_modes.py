#!/usr/bin/env python3
"""Fail a netlist whose block RAM holds initial contents in the 36-bit mode, the self-test ROM apart."""
import argparse
import json
import sys

WIDTHS = {1, 2, 4, 9, 18, 36}


class Failure(Exception):
    pass


def top_module(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{path}: {error}")
    modules = data.get("modules", {})
    tops = [module for module in modules.values()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1 and len(modules) == 1:
        tops = list(modules.values())
    if len(tops) != 1:
        raise Failure(f"{path}: expected one top module, found {len(tops)}")
    return tops[0]


def number(cell, name, value):
    """A width parameter as Yosys (binary string) or nextpnr (decimal string) writes it."""
    text = str(value).strip()
    try:
        width = int(text, 2) if len(text) == 32 and set(text) <= {"0", "1"} else int(text)
    except ValueError:
        raise Failure(f"{cell}: {name} {value!r} is not a number")
    if width not in WIDTHS:
        raise Failure(f"{cell}: {name} {width} is not a block RAM width")
    return width


def initialised(cell, name, value):
    text = str(value).strip()
    if text.lower().startswith("0x"):
        digits = text[2:]
        valid = set("0123456789abcdefABCDEF")
    else:
        digits = text
        valid = set("01xXzZ")
    if not digits or not set(digits) <= valid:
        raise Failure(f"{cell}: {name} {value!r} is not a binary or hex constant")
    return any(digit not in "0xXzZ" for digit in digits)


def block_modes(module):
    """One (cell, type, write width, read width, initialised) row per block RAM cell."""
    rows = []
    for name, cell in sorted(module.get("cells", {}).items()):
        kind = cell["type"]
        parameters = cell.get("parameters", {})
        if kind == "DP16KD":
            widths = [number(name, key, parameters.get(key, "18")) for key in ("DATA_WIDTH_A", "DATA_WIDTH_B")]
        elif kind == "PDPW16KD":
            widths = [number(name, key, parameters.get(key, "36")) for key in ("DATA_WIDTH_W", "DATA_WIDTH_R")]
        else:
            continue
        loaded = any(initialised(name, key, value) for key, value in parameters.items()
                     if key.startswith("INITVAL_"))
        rows.append((name, kind, widths[0], widths[1], loaded))
    return rows


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist of Yosys or nextpnr-ecp5")
    parser.add_argument("--self-test-rom", metavar="CELL",
                        help="block RAM cell that must be an initialised block in the 36-bit mode")
    args = parser.parse_args()

    try:
        rows = block_modes(top_module(args.netlist))
    except Failure as failure:
        print(f"check_ebr_modes: FAIL {failure}")
        return 1
    if not rows:
        print(f"check_ebr_modes: FAIL {args.netlist}: no DP16KD or PDPW16KD in the netlist")
        return 1

    # Which INITVAL row the 36-bit mode reads on DOA is not settled, unlike its half order. The
    # self-test ROM is the one block allowed to depend on it, because its board readings settle it.
    wide = [row for row in rows if 36 in row[2:4]]
    allowed = []
    if args.self_test_rom:
        named = [row for row in rows if row[0] == args.self_test_rom]
        if not named:
            print(f"check_ebr_modes: FAIL self-test ROM {args.self_test_rom} is not in the netlist")
            return 1
        name, kind, write, read, loaded = named[0]
        if (write, read) != (36, 36) or not loaded:
            print(f"check_ebr_modes: FAIL self-test ROM {name}: {kind} {write}/{read} bits"
                  f"{'' if loaded else ' without INITVAL'}, expected an initialised block at 36/36")
            return 1
        allowed = [name]
    refused = [row for row in wide if row[4] and row[0] not in allowed]
    for name, kind, write, read, _ in refused:
        print(f"check_ebr_modes: FAIL {name}: {kind} {write}/{read} bits with INITVAL set")
    if refused:
        print(f"check_ebr_modes: FAIL, {plural(len(refused), 'initialised block')} in the 36-bit mode")
        return 1
    if allowed:
        print(f"check_ebr_modes: pass, {plural(len(rows), 'block')}, {len(wide)} in the 36-bit mode, "
              f"initialised only the self-test ROM {allowed[0]}")
    else:
        print(f"check_ebr_modes: pass, {plural(len(rows), 'block')}, {len(wide)} in the 36-bit mode, none initialised")
    return 0


if __name__ == "__main__":
    sys.exit(main())
