#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE_SUFFIXES = {".v", ".vh", ".sv", ".svh"}

# ECP5 cells named in the coding rules, on top of what Yosys lists
KNOWN_PRIMITIVES = {
    "DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B", "EHXPLLL", "IDDRX2F", "IDDRX1F", "ODDRX1F",
    "ODDRX2F", "ECLKSYNCB", "CLKDIVF", "DCCA", "DCSC", "DELAYF", "DELAYG", "LUT4", "PFUMX",
    "L6MUX21", "CCU2C", "BB", "IB", "OB", "OSCG", "GSR", "SGSR", "USRMCLK", "EXTREFB", "DCUA",
}
KNOWN_PREFIXES = {"TRELLIS_", "FD1S3", "IFS1P3", "OFS1P3"}

# Attribute names that only FPGA tools act on. Every syn_ name is a Synplify directive.
DIRECTIVES = {
    "ram_style", "ramstyle", "rom_style", "romstyle", "ram_block", "rom_block", "logic_block",
    "use_dsp", "use_dsp48", "mult_style", "shreg_extract", "srl_style", "iob", "loc", "bel",
    "io_type", "lattice_ram", "black_box_pad_pin",
}
DIRECTIVE_PREFIXES = ("syn_",)


class Failure(Exception):
    pass


def yosys_ecp5_dir():
    datdir = os.environ.get("YOSYS_DATDIR")
    if not datdir:
        try:
            datdir = subprocess.run(["yosys-config", "--datdir"], check=True, capture_output=True,
                                    text=True).stdout.strip()
        except (OSError, subprocess.CalledProcessError) as error:
            raise Failure(f"cannot run yosys-config --datdir ({error})")
    return Path(datdir) / "ecp5"


def read_cell_library(directory):
    """Module names in cells_bb.v and cells_sim.v, following their includes."""
    names = set()
    pending = [directory / "cells_bb.v", directory / "cells_sim.v"]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        try:
            text = path.read_text()
        except OSError as error:
            raise Failure(f"cannot read the Yosys ECP5 cell library {path}: {error.strerror}")
        names.update(re.findall(r"^\s*module\s+\\?([A-Za-z_$][\w$]*)", text, flags=re.M))
        pending.extend(directory / name for name in re.findall(r'`include\s+"([^"]+)"', text))
    if not names:
        raise Failure(f"no modules found in the Yosys ECP5 cell library under {directory}")
    return names


def primitive_prefixes(names):
    prefixes = set(KNOWN_PREFIXES)
    for name in names:
        match = re.match(r"([A-Z][A-Z0-9]{2,}_)[A-Z0-9_]+$", name)
        if match and sum(other.startswith(match.group(1)) for other in names) > 1:
            prefixes.add(match.group(1))
    return prefixes


def split_source(text):
    """Return (code with comments and strings blanked, comments, strings), keeping line positions."""
    code, comments, strings = [], [], []
    pattern = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"', re.S)
    position = 0
    for match in pattern.finditer(text):
        code.append(text[position:match.start()])
        token = match.group(0)
        line = text.count("\n", 0, match.start()) + 1
        (strings if token.startswith('"') else comments).append((line, token))
        code.append(re.sub(r"[^\n]", " ", token))
        position = match.end()
    code.append(text[position:])
    return "".join(code), comments, strings


def directive_names(attribute_text):
    names = []
    for item in attribute_text.split(","):
        name = item.split("=")[0].strip().lower()
        if name:
            names.append(name)
    return names


def is_directive(name):
    return name in DIRECTIVES or name.startswith(DIRECTIVE_PREFIXES)


def lint_file(path, primitives, prefixes):
    problems = []
    text = path.read_text(errors="replace")
    code, comments, strings = split_source(text)

    def line_of(offset):
        return code.count("\n", 0, offset) + 1

    def is_primitive(name):
        return name in primitives or name.startswith(tuple(prefixes))

    # PRIMITIVES IN CODE
    for match in re.finditer(r"\\(\S+)|(?<![\w$])([A-Za-z_][\w$]*)", code):
        name = match.group(1) or match.group(2)
        if not is_primitive(name):
            continue
        after = code[match.end():]
        instance = re.match(r"\s*(#|[A-Za-z_\\][\w$]*\s*(\[[^\]]*\]\s*)?\()", after)
        verb = "instantiates" if instance else "names"
        problems.append(f"{path}:{line_of(match.start())}: {verb} FPGA primitive {name}")

    # PRIMITIVES IN STRINGS
    for line, token in strings:
        for name in re.findall(r"[A-Za-z_][\w$]*", token):
            if is_primitive(name):
                problems.append(f"{path}:{line}: names FPGA primitive {name} in a string")

    # ATTRIBUTES
    for match in re.finditer(r"\(\*(?!\s*\))(.*?)\*\)", code, flags=re.S):
        for name in directive_names(match.group(1)):
            if is_directive(name):
                problems.append(f"{path}:{line_of(match.start())}: attribute {name} is an FPGA synthesis directive")

    # METACOMMENTS
    for line, token in comments:
        for name in re.findall(r"\bsynthesis\s+(?:attribute\s+)?([A-Za-z_]\w*)", token):
            if is_directive(name.lower()):
                problems.append(f"{path}:{line}: comment directive {name} is an FPGA synthesis directive")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Fail if the core names an FPGA primitive or synthesis directive.")
    parser.add_argument("--root", default=ROOT / "rtl" / "core", help="core source folder")
    args = parser.parse_args()
    root = Path(args.root)

    try:
        library = read_cell_library(yosys_ecp5_dir())
        primitives = library | KNOWN_PRIMITIVES
        prefixes = primitive_prefixes(primitives)
        if not root.is_dir():
            raise Failure(f"{root} does not exist, and an empty core is not a pass")
        sources = sorted(p for p in root.rglob("*") if p.is_file() and p.suffix in SOURCE_SUFFIXES)
        if not sources:
            raise Failure(f"{root} holds no Verilog source, and an empty core is not a pass")
    except Failure as failure:
        print(f"lint_core: error: {failure}", file=sys.stderr)
        return 1

    problems = []
    for path in sources:
        problems.extend(lint_file(path, primitives, prefixes))
    if problems:
        for problem in problems:
            print(f"lint_core: error: {problem}", file=sys.stderr)
        print(f"lint_core: FAIL ({len(problems)} problems in {len(sources)} files)", file=sys.stderr)
        return 1
    print(f"lint_core: pass, {len(sources)} files under {root}, "
          f"{len(primitives)} ECP5 primitive names and prefixes {', '.join(sorted(prefixes))} checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
