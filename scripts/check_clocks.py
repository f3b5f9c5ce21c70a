#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SECTION = "Clocks"
COLUMNS = ["Clock", "Port or net", "Frequency", "Source", "Constraint", "Used by"]
UNITS = {"HZ": 1e-6, "KHZ": 1e-3, "MHZ": 1.0}


class Failure(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {what} {path}: {error.strerror}")


# SPECIFICATION TABLE
def section_lines(text, title, source):
    lines = text.splitlines()
    underline = re.compile(r"([=\-~^\"'`#*+])\1+$")
    starts = [index for index in range(len(lines) - 1)
              if lines[index].strip() == title and underline.match(lines[index + 1])
              and len(lines[index + 1]) >= len(title)]
    if len(starts) != 1:
        raise Failure(f"{source}: expected one section '{title}', found {len(starts)}")
    begin = starts[0] + 2
    end = len(lines)
    for index in range(begin, len(lines) - 1):
        if lines[index].strip() and underline.match(lines[index + 1]) \
                and len(lines[index + 1]) >= len(lines[index].rstrip()):
            end = index
            break
    return lines[begin:end], begin + 1


def parse_list_table(lines, first_number, source):
    starts = [index for index, line in enumerate(lines) if line.strip() == ".. list-table::"]
    if len(starts) != 1:
        raise Failure(f"{source}: the '{SECTION}' section must hold exactly one list-table, "
                      f"found {len(starts)}")
    rows = []
    cell_indent = None
    for index in range(starts[0] + 1, len(lines)):
        line = lines[index]
        where = f"{source}:{first_number + index}"
        if not line.strip():
            continue
        indent = len(line) - len(line.lstrip())
        stripped = line.strip()
        if indent == 0:
            break
        if stripped.startswith(":"):
            continue
        if stripped.startswith("* - "):
            rows.append(([stripped[4:].strip()], where))
            cell_indent = indent + 2
        elif stripped.startswith("- ") and rows and indent == cell_indent:
            rows[-1][0].append(stripped[2:].strip())
        elif rows and cell_indent is not None and indent > cell_indent:
            rows[-1][0][-1] += " " + stripped
        else:
            raise Failure(f"{where}: cannot parse list-table line '{stripped}'")
    if not rows:
        raise Failure(f"{source}: the clock table has no rows")
    return rows


def read_clock_table(path):
    source = Path(path).name
    lines, first_number = section_lines(read_text(path, "specification"), SECTION, source)
    rows = parse_list_table(lines, first_number, source)
    header, _ = rows[0]
    if header != COLUMNS:
        raise Failure(f"{source}: clock table columns must be {', '.join(COLUMNS)}, "
                      f"found {', '.join(header)}")

    clocks = {}
    for cells, where in rows[1:]:
        if len(cells) != len(COLUMNS):
            raise Failure(f"{where}: clock row has {len(cells)} cells, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, cells))
        name = re.fullmatch(r"``(\w+)``", row["Clock"])
        where_is = re.fullmatch(r"(port|net) ``([\w.\[\]$]+)``", row["Port or net"])
        frequency = re.match(r"([\d.]+) MHz\b", row["Frequency"])
        constraint = re.fullmatch(r"LPF|derived from ``(\w+)``", row["Constraint"])
        for column, match in (("Clock", name), ("Port or net", where_is),
                              ("Frequency", frequency), ("Constraint", constraint)):
            if not match:
                raise Failure(f"{where}: cannot parse the {column} cell '{row[column]}'")
        if name.group(1) in clocks:
            raise Failure(f"{where}: clock {name.group(1)} appears twice in the table")
        clocks[name.group(1)] = {
            "kind": where_is.group(1).upper(), "target": where_is.group(2),
            "megahertz": float(frequency.group(1)), "parent": constraint.group(1),
            "where": where,
        }
    return clocks


# LPF
def read_frequencies(path):
    lines = {}
    errors = []
    for number, raw in enumerate(read_text(path, "LPF").splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not re.match(r"FREQUENCY\b", line, re.I):
            continue
        where = f"{Path(path).name}:{number}"
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"?([^"\s]+)"?\s+([\d.]+)\s*(MHZ|KHZ|HZ)\s*;',
                             line, re.I)
        if not match:
            errors.append(f"{where}: unparsed FREQUENCY line '{raw.strip()}'")
            continue
        key = (match.group(1).upper(), match.group(2))
        megahertz = float(match.group(3)) * UNITS[match.group(4).upper()]
        lines.setdefault(key, []).append((megahertz, where))
    return lines, errors


# COMPARISON
def compare(clocks, frequencies, lpf_name):
    errors = []
    by_target = {(clock["kind"], clock["target"]): name for name, clock in clocks.items()}

    for name, clock in clocks.items():
        parent, seen = clock["parent"], {name}
        while parent is not None:
            if parent not in clocks:
                errors.append(f"{clock['where']}: {name} is derived from {parent}, "
                              f"which is not in the clock table")
                break
            if parent in seen:
                errors.append(f"{clock['where']}: {name} is derived in a loop through {parent}")
                break
            seen.add(parent)
            parent = clocks[parent]["parent"]

        entries = frequencies.get((clock["kind"], clock["target"]), [])
        label = f"{clock['kind']} {clock['target']}"
        if clock["parent"] is not None:
            for _, where in entries:
                errors.append(f"{where}: {label} has a FREQUENCY line, but the table derives "
                              f"{name} from {clock['parent']}")
            continue
        if len(entries) != 1:
            errors.append(f"{lpf_name}: clock {name} ({label}) has {len(entries)} FREQUENCY lines, "
                          f"expected exactly one")
        for megahertz, where in entries:
            if abs(megahertz - clock["megahertz"]) > 1e-6:
                errors.append(f"{where}: {label} is constrained to {megahertz:g} MHz, "
                              f"the clock table gives {clock['megahertz']:g} MHz")

    for key, entries in sorted(frequencies.items()):
        if key not in by_target:
            for _, where in entries:
                errors.append(f"{where}: FREQUENCY on {key[0]} {key[1]}, which is no clock of the table")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Compare the LPF clock constraints with the "
                                                 "specification's clock table.")
    parser.add_argument("--spec", default=ROOT / "doc" / "specification.rst")
    parser.add_argument("--lpf", default=ROOT / "constraints" / "prach_top.lpf")
    args = parser.parse_args()

    try:
        clocks = read_clock_table(args.spec)
        frequencies, errors = read_frequencies(args.lpf)
    except Failure as failure:
        print(f"check_clocks: error: {failure}", file=sys.stderr)
        return 1
    errors += compare(clocks, frequencies, Path(args.lpf).name)

    if errors:
        for message in errors:
            print(f"check_clocks: error: {message}", file=sys.stderr)
        print(f"check_clocks: FAIL ({len(errors)} errors)", file=sys.stderr)
        return 1
    constrained = sum(1 for clock in clocks.values() if clock["parent"] is None)
    print(f"check_clocks: pass, {len(clocks)} clocks in the table, {constrained} of them "
          f"constrained in {Path(args.lpf).name} and {len(clocks) - constrained} derived")
    return 0


if __name__ == "__main__":
    sys.exit(main())
