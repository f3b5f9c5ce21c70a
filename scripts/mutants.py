#!/usr/bin/env python3
"""Planted faults: draw them into tests/cases/mutants.csv, then show that each one is caught."""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "cases", "mutants.csv")
FIELDS = ["id", "file", "occurrence", "line", "operator", "status", "note"]

# TARGETS AND THEIR CHECKS
# A file pattern, the check that must fail on a fault in it, and the time it may take. The limits are
# four or more times a check's time on an idle machine, because the release runs them beside its other
# steps (the bridge testbench took 379 s alone and more than 600 s there).
TARGETS = [
    (r"rtl/core/fft_(lane|stage|twiddle)\.v", "bash tb/unit/fft_lane/run.sh directed icarus", 600),
    (r"rtl/link/lnk_train\.v", "bash tb/unit/link_train/run.sh", 900),
    (r"rtl/link/\w+\.v", "env ICARUS=0 bash tb/unit/link/run.sh", 600),
    (r"rtl/bridge/\w+\.v", "bash tb/unit/bridge/run.sh", 1800),
    (r"rtl/fpga/sdram_io\.v", "bash tb/unit/bridge/run.sh", 1800),
    (r"rtl/core/combine\.v", "bash tb/unit/combine/run.sh", 600),
    (r"rtl/core/ici\.v", "python3 tb/unit/ici/run_ici.py --out build/unit_runs/ici_tb", 600),
    # The clock check runs first, so a FREQUENCY fault is judged against the specification's table.
    (r"constraints/prach_top\.lpf", "python3 scripts/check_clocks.py && python3 scripts/check_pins.py", 120),
    (r"model/prach_model/(fft|crc|link|correction|combine|packets)\.py",
     "python3 -m pytest -q -x tests/test_model.py", 300),
]

# OPERATORS
# Each takes a line and returns the faulty line, or None where it does not apply.
# "<=" is left alone in Verilog because it is mostly an assignment.
VERILOG_SWAPS = [("==", "!="), ("!=", "=="), (" < ", " <= "), (">=", ">"), (" + ", " - "),
                 (" - ", " + "), ("&&", "||"), ("||", "&&"), (">>>", ">>"), ("1'b1", "1'b0"),
                 ("1'b0", "1'b1")]
PYTHON_SWAPS = [("==", "!="), ("<=", "<"), (">=", ">"), (" + ", " - "), (" - ", " + "),
                (" and ", " or "), (">>", "<<")]


def swap_operator(line, swaps, choice):
    options = [(a, b) for a, b in swaps if a in line]
    if not options:
        return None
    old, new = options[choice % len(options)]
    return line.replace(old, new, 1)


def literal_off_by_one(line, choice):
    numbers = list(re.finditer(r"(?<![\w'.])(\d+)(?![\w.'])", line))
    if not numbers:
        return None
    match = numbers[choice % len(numbers)]
    value = int(match.group(1)) + 1
    return line[:match.start(1)] + str(value) + line[match.end(1):]


def lpf_move_site(line, choice):
    match = re.search(r'SITE "([A-Z]+)(\d+)"', line)
    if not match:
        return None
    row = int(match.group(2))
    return line[:match.start(2)] + str(row + 1 + choice % 3) + line[match.end(2):]


def lpf_frequency(line, choice):
    match = re.search(r"FREQUENCY PORT \"\S+\" ([\d.]+) MHZ", line)
    if not match:
        return None
    value = float(match.group(1)) * (2 if choice % 2 else 0.5)
    return line[:match.start(1)] + f"{value:g}" + line[match.end(1):]


def lpf_io_type(line, choice):
    swaps = [("LVCMOS33", "LVCMOS25"), ("LVCMOS25", "LVCMOS33"), ("LVDS", "LVCMOS25")]
    for old, new in swaps:
        if f"IO_TYPE={old} " in line or line.rstrip().endswith(f"IO_TYPE={old};"):
            return line.replace(f"IO_TYPE={old}", f"IO_TYPE={new}", 1)
    return None


OPERATORS = {
    "verilog-operator": lambda line, c: swap_operator(line, VERILOG_SWAPS, c),
    "python-operator": lambda line, c: swap_operator(line, PYTHON_SWAPS, c),
    "literal-plus-one": literal_off_by_one,
    "lpf-move-site": lpf_move_site,
    "lpf-frequency": lpf_frequency,
    "lpf-io-type": lpf_io_type,
}
FAMILY = {".v": ["verilog-operator", "literal-plus-one"],
          ".py": ["python-operator", "literal-plus-one"],
          ".lpf": ["lpf-move-site", "lpf-frequency", "lpf-io-type"]}


def check_for(path):
    for pattern, command, limit in TARGETS:
        if re.fullmatch(pattern, path):
            return command, limit
    raise SystemExit(f"mutants: no check for {path}")


def code_line(path, text):
    stripped = text.strip()
    if not stripped:
        return False
    if path.endswith(".v"):
        return not stripped.startswith("//") and not stripped.startswith("`") \
            and not stripped.startswith("module") and not stripped.startswith("parameter")
    if path.endswith(".py"):
        return not stripped.startswith("#") and not stripped.startswith(("import", "from", "def ",
                                                                        "class ", '"""'))
    return not stripped.startswith("#")


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for number, row in enumerate(rows, start=2):
        if None in row or any(row.get(field) is None for field in FIELDS):
            raise SystemExit(f"mutants: {os.path.relpath(TABLE, ROOT)} line {number} does not have the {len(FIELDS)} fields")
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def apply(row, tree):
    """Return the faulty text of the row's file in tree, or raise LookupError."""
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, text in enumerate(lines) if text.strip() == row["line"]]
    occurrence = int(row["occurrence"])
    if occurrence >= len(hits):
        raise LookupError(f"line not found: {row['line']!r}")
    index = hits[occurrence]
    operator, choice = row["operator"].rsplit(":", 1)
    faulty = OPERATORS[operator](lines[index], int(choice))
    if faulty is None or faulty == lines[index]:
        raise LookupError(f"operator {row['operator']} does not apply")
    lines[index] = faulty
    return path, "\n".join(lines)


def draw(count, seed, target=None, match=None):
    rows = read_table()
    rng = random.Random(seed)
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True,
                             check=True).stdout.split()
    targets = [t for t in TARGETS if target is None or t[0] == target]
    candidates = [path for path in tracked
                  if any(re.fullmatch(pattern, path) for pattern, _, _ in targets)]
    if not candidates:
        raise SystemExit("mutants: no tracked file to draw from")
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    # The same number of rows for each check, so the constraints always get theirs.
    quota = {pattern: (count if (pattern, c, l) in targets else 0) for pattern, c, l in TARGETS}
    drawn = 0
    while drawn < count * len(targets):
        path = rng.choice(candidates)
        pattern = next(p for p, _, _ in TARGETS if re.fullmatch(p, path))
        if quota[pattern] == 0:
            continue
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().split("\n")
        index = rng.randrange(len(lines))
        if not code_line(path, lines[index]):
            continue
        if match and not re.search(match, lines[index]):
            continue
        operators = FAMILY[os.path.splitext(path)[1]]
        operator = rng.choice(operators)
        choice = rng.randrange(8)
        if OPERATORS[operator](lines[index], choice) in (None, lines[index]):
            continue
        text = lines[index].strip()
        occurrence = sum(1 for other in lines[:index] if other.strip() == text)
        rows.append({"id": str(next_id), "file": path, "occurrence": str(occurrence),
                     "line": text, "operator": f"{operator}:{choice}", "status": "drawn",
                     "note": ""})
        next_id += 1
        drawn += 1
        quota[pattern] -= 1
    write_table(rows)
    print(f"drew {drawn} rows into {os.path.relpath(TABLE, ROOT)}")


def run(only):
    rows = read_table()
    if not rows:
        raise SystemExit("mutants: the table is empty")
    families = {check_for(row["file"])[0] for row in rows if row["status"] != "equivalent"}
    if len(families) < 3 or not any(row["file"].endswith(".lpf") for row in rows):
        raise SystemExit("mutants: need faults for at least three checks, one in the constraints")

    selected = []
    for row in rows:
        if only and row["id"] not in only:
            continue
        if row["status"] == "equivalent":
            print(f"fault {row['id']}: listed as equivalent ({row['note']}), not run")
            continue
        selected.append(row)

    # Every check runs once on an unchanged copy of the tree and once for each fault in a copy with
    # that fault, all side by side and longest first. A check that fails on the unchanged copy
    # proves nothing with its faults, so the run then fails whatever the faults gave.
    checks = sorted({check_for(row["file"]) for row in selected}, key=lambda check: -check[1])
    tasks = [(None, check) for check in checks]
    tasks += sorted(((row, check_for(row["file"])) for row in selected), key=lambda task: -task[1][1])
    jobs = int(os.environ.get("MUTANT_JOBS", "6"))

    def in_copy(task):
        row, (command, limit) = task
        with tempfile.TemporaryDirectory(prefix="prach-mutant-") as tree:
            shutil.copytree(ROOT, tree, dirs_exist_ok=True,
                            ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
            os.makedirs(os.path.join(tree, "build"), exist_ok=True)
            if row is not None:
                try:
                    path, text = apply(row, tree)
                except LookupError as error:
                    return task, None, f"cannot plant ({error})"
                with open(path, "w") as handle:
                    handle.write(text)
            try:
                result = subprocess.run(command, shell=True, cwd=tree, capture_output=True,
                                        text=True, timeout=limit)
            except subprocess.TimeoutExpired:
                return task, None, f"check timed out after {limit} s"
            return task, result.returncode != 0, result.stdout[-2000:] + result.stderr[-2000:]

    caught = missed = 0
    unchanged_failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for (row, (command, limit)), failed, remark in pool.map(in_copy, tasks):
            if row is None:
                if failed is None or failed:
                    print(remark)
                    print(f"unchanged copy: '{command}' fails: FAILED")
                    unchanged_failed.append(command)
                else:
                    print(f"unchanged copy: '{command}' passes")
            elif failed is None:
                print(f"fault {row['id']}: {remark}: FAILED")
                missed += 1
            elif failed:
                caught += 1
                print(f"fault {row['id']} ({row['file']}, {row['operator']}): caught by '{command}'")
            else:
                missed += 1
                print(f"fault {row['id']} ({row['file']}, {row['operator']}): NOT caught by '{command}'")
    if unchanged_failed:
        print(f"mutants: {len(unchanged_failed)} of {len(checks)} checks fail on the unchanged tree, so no fault counts: FAILED")
        return 1
    print(f"mutants: {caught} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="action", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=1, help="rows for each check")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--target", help="draw only for files matching this pattern")
    draw_parser.add_argument("--match", help="draw only lines matching this regular expression")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if args.action == "draw":
        draw(args.count, args.seed, args.target, args.match)
    else:
        sys.exit(run(args.only))


if __name__ == "__main__":
    main()
