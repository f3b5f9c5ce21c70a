#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_pins import Failure, read_text  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PORT_SECTION = "Top-level ports"
REGISTER_SECTION = "Register map"
PORT_COLUMNS = ["Port", "Direction", "Width", "Meaning"]
REGISTER_COLUMNS = ["Word", "Name", "Width", "Access", "Reset", "Meaning"]

# register decodes of each target, and the files that drive their status inputs
TARGETS = {
    0: (["host/host_regs.v"], []),
    1: (["link/lnk_regs.v"], []),
    2: (["bridge/bridge_regs.v", "host/host_cmd.v"], ["bridge/bridge.v"]),
    3: (["core/core_regs.v"], []),
    4: (["eth/eth_regs.v"], []),
    5: (["core/trace.v"], []),
}

# decode constants whose names differ from the document
RENAMED = {
    (2, "A_STATUS"): "BR_STATUS",
    (2, "LOAD_WORD"): "LOAD_DATA",
    (3, "A_STATUS"): "CORE_STATUS",
    (3, "A_ERRORS"): "CORE_ERRORS",
    (3, "A_WINDOWS"): "WINDOWS_DONE",
    (3, "A_GRIDS"): "GRIDS_DONE",
    (3, "A_DROPS"): "OCC_DROPPED",
}

READ_TARGETS = r"(?:rb_rdata|read_word|pick_\w+)"
UNDERLINE = re.compile(r"([=\-~^\"'`#*+])\1+$")


# DOCUMENT SECTIONS
def headings(lines):
    levels = []
    found = []
    for index in range(len(lines) - 1):
        title = lines[index].rstrip()
        underline = lines[index + 1].rstrip()
        if title.strip() and not title.startswith(" ") and UNDERLINE.match(underline) \
                and len(underline) >= len(title):
            if underline[0] not in levels:
                levels.append(underline[0])
            found.append((index, levels.index(underline[0]), title.strip()))
    return found


def section(lines, found, title, source):
    matches = [entry for entry in found if entry[2] == title]
    if len(matches) != 1:
        raise Failure(f"{source}: expected one section '{title}', found {len(matches)}")
    start, level, _ = matches[0]
    end = len(lines)
    for index, other_level, _ in found:
        if index > start and other_level <= level:
            end = index
            break
    return start, end


def list_tables(lines, start, end, source):
    tables = []
    index = start
    while index < end:
        if lines[index].strip() != ".. list-table::":
            index += 1
            continue
        rows = []
        cell_indent = None
        index += 1
        while index < end:
            line = lines[index]
            where = f"{source}:{index + 1}"
            stripped = line.strip()
            indent = len(line) - len(line.lstrip())
            if not stripped:
                index += 1
                continue
            if indent == 0:
                break
            if stripped.startswith(":"):
                pass
            elif stripped.startswith("* -"):
                rows.append(([stripped[3:].strip()], where))
                cell_indent = indent + 2
            elif rows and indent == cell_indent and (stripped == "-" or stripped.startswith("- ")):
                rows[-1][0].append(stripped[1:].strip())
            elif rows and cell_indent is not None and indent > cell_indent:
                rows[-1][0][-1] += " " + stripped
            else:
                raise Failure(f"{where}: cannot parse list-table line '{stripped}'")
            index += 1
        if not rows:
            raise Failure(f"{source}:{index}: list-table without rows")
        tables.append(rows)
    return tables


def table_rows(rows, columns, what):
    header, where = rows[0]
    if header != columns:
        raise Failure(f"{where}: {what} table columns must be {', '.join(columns)}, "
                      f"found {', '.join(header)}")
    for cells, where in rows[1:]:
        if len(cells) != len(columns):
            raise Failure(f"{where}: {what} row has {len(cells)} cells, expected {len(columns)}")
        yield dict(zip(columns, cells)), where


def name_list(cell, where):
    names = [part.strip() for part in cell.split(",")]
    parsed = [re.fullmatch(r"``(\w+)``", name) for name in names]
    if not all(parsed):
        raise Failure(f"{where}: cannot parse the names in '{cell}'")
    return [match.group(1) for match in parsed]


def read_document(path):
    source = Path(path).name
    lines = read_text(path, "interface document").splitlines()
    found = headings(lines)

    ports = {}
    start, end = section(lines, found, PORT_SECTION, source)
    tables = list_tables(lines, start, end, source)
    if not tables:
        raise Failure(f"{source}: the '{PORT_SECTION}' section holds no port table")
    for rows in tables:
        for row, where in table_rows(rows, PORT_COLUMNS, "port"):
            if row["Direction"] not in ("input", "output", "inout"):
                raise Failure(f"{where}: cannot parse the Direction cell '{row['Direction']}'")
            if not re.fullmatch(r"\d+", row["Width"]):
                raise Failure(f"{where}: cannot parse the Width cell '{row['Width']}'")
            for name in name_list(row["Port"], where):
                if name in ports:
                    raise Failure(f"{where}: port {name} appears twice")
                ports[name] = (row["Direction"], int(row["Width"]), where)

    registers = {}
    start, end = section(lines, found, REGISTER_SECTION, source)
    targets_seen = set()
    for position, (index, _, title) in enumerate(found):
        if not start < index < end:
            continue
        target = re.search(r"\(target (\d+)\)$", title)
        if not target:
            continue
        target = int(target.group(1))
        if target in targets_seen:
            raise Failure(f"{source}:{index + 1}: target {target} has two register sections")
        targets_seen.add(target)
        sub_end = found[position + 1][0] if position + 1 < len(found) else len(lines)
        tables = list_tables(lines, index, min(sub_end, end), source)
        if len(tables) != 1:
            raise Failure(f"{source}:{index + 1}: section '{title}' must hold exactly one register "
                          f"table, found {len(tables)}")
        for row, where in table_rows(tables[0], REGISTER_COLUMNS, "register"):
            words = expand_words(row["Word"], where)
            names = expand_names(row["Name"], where)
            if len(words) != len(names):
                raise Failure(f"{where}: {len(words)} words but {len(names)} names")
            if not re.fullmatch(r"\d+", row["Width"]):
                raise Failure(f"{where}: cannot parse the Width cell '{row['Width']}'")
            for word, name in zip(words, names):
                if (target, word) in registers:
                    raise Failure(f"{where}: word 0x{word:03X} of target {target} appears twice")
                registers[(target, word)] = (name, int(row["Width"]), where)
    missing = sorted(set(TARGETS) - targets_seen)
    if missing:
        raise Failure(f"{source}: no register section for target {', '.join(map(str, missing))}")
    return ports, registers


def expand_words(cell, where):
    span = re.fullmatch(r"0x([0-9A-Fa-f]+) to 0x([0-9A-Fa-f]+)", cell)
    if span:
        first, last = int(span.group(1), 16), int(span.group(2), 16)
        if last <= first:
            raise Failure(f"{where}: empty word range '{cell}'")
        return list(range(first, last + 1))
    words = [part.strip() for part in cell.split(",")]
    if not all(re.fullmatch(r"0x[0-9A-Fa-f]+", word) for word in words):
        raise Failure(f"{where}: cannot parse the Word cell '{cell}'")
    return [int(word, 16) for word in words]


def expand_names(cell, where):
    span = re.fullmatch(r"``(\w*?)(\d+)`` to ``(\w*?)(\d+)``", cell)
    if span:
        if span.group(1) != span.group(3) or int(span.group(4)) <= int(span.group(2)):
            raise Failure(f"{where}: cannot expand the names '{cell}'")
        return [f"{span.group(1)}{n}" for n in range(int(span.group(2)), int(span.group(4)) + 1)]
    return name_list(cell, where)


# RTL
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_top_ports(path):
    source = Path(path).name
    text = strip_comments(read_text(path, "top level"))
    header = re.search(r"\bmodule\s+prach_top\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise Failure(f"{source}: cannot find the port list of module prach_top")
    ports = {}
    direction, width = None, None
    for item in header.group(1).split(","):
        item = " ".join(item.split())
        declared = re.fullmatch(
            r"(input|output|inout)(?: (?:wire|reg))?(?: \[(\d+):(\d+)\])? (\w+)", item)
        if declared:
            direction = declared.group(1)
            width = 1 if declared.group(2) is None else \
                abs(int(declared.group(2)) - int(declared.group(3))) + 1
            name = declared.group(4)
        elif re.fullmatch(r"\w+", item) and direction:
            name = item
        else:
            raise Failure(f"{source}: cannot parse the port declaration '{item}'")
        if name in ports:
            raise Failure(f"{source}: port {name} is declared twice")
        ports[name] = (direction, width)
    if not ports:
        raise Failure(f"{source}: prach_top has no ports")
    return ports


def split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "{([":
            depth += 1
        elif char in "})]":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    parts.append(current.strip())
    return parts


class Module:
    def __init__(self, path, parents):
        self.source = Path(path).name
        self.text = strip_comments(read_text(path, "register file"))
        self.parents = [(Path(parent).name, strip_comments(read_text(parent, "parent file")))
                        for parent in parents]

    def declaration(self, name, text):
        pattern = (r"\b(input|output|inout|reg|wire|parameter|localparam)\b"
                   r"((?:\s+(?:reg|wire|signed))*)\s*(?:\[(\d+):(\d+)\])?\s*"
                   r"((?:\w+\s*(?:\[[^\]]*\])?\s*,\s*)*)" + re.escape(name) + r"\b(\s*\[)?")
        return re.search(pattern, text)

    def width(self, name, expression):
        found = self.declaration(name, self.text)
        if not found:
            raise Failure(f"{self.source}: cannot find the declaration of {name} in '{expression}'")
        if found.group(1) == "input":
            for parent_name, parent in self.parents:
                driven = re.search(r"\bwire\s*\[\d+:\d+\]\s*" + re.escape(name) +
                                   r"\s*=\s*(\{.*?\})\s*;", parent, re.S)
                if driven:
                    return self.expression_width(driven.group(1), parent_name, parent)
        if found.group(3) is None:
            return 1
        return abs(int(found.group(3)) - int(found.group(4))) + 1

    def term_width(self, term, expression, source, text):
        term = term.strip()
        constant = re.fullmatch(r"(\d+)'[bdh][0-9a-fA-F_]+", term)
        if constant:
            return int(constant.group(1))
        if re.search(r"==|!=|<=|>=|<|>", term):
            return 1
        sliced = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", term)
        if sliced:
            return abs(int(sliced.group(2)) - int(sliced.group(3))) + 1
        indexed = re.fullmatch(r"(\w+)\[(.*)\]", term)
        if indexed:
            found = self.declaration(indexed.group(1), text)
            if found and found.group(6) and found.group(3) is not None:
                return abs(int(found.group(3)) - int(found.group(4))) + 1
            if found and not found.group(6) and re.fullmatch(r"\d+", indexed.group(2)):
                return 1
            raise Failure(f"{source}: cannot work out the width of '{term}' in '{expression}'")
        if re.fullmatch(r"\w+", term):
            if text is self.text:
                return self.width(term, expression)
            found = self.declaration(term, text)
            if found and found.group(3) is not None:
                return abs(int(found.group(3)) - int(found.group(4))) + 1
            if found:
                return 1
        raise Failure(f"{source}: cannot work out the width of '{term}' in '{expression}'")

    def expression_width(self, expression, source=None, text=None):
        source = source or self.source
        text = text if text is not None else self.text
        expression = " ".join(expression.split())
        if not (expression.startswith("{") and expression.endswith("}")):
            return self.term_width(expression, expression, source, text)
        parts = split_top(expression[1:-1])
        while parts and re.fullmatch(r"\d+'[bdh]0+", parts[0]):
            parts.pop(0)
        return sum(self.term_width(part, expression, source, text) for part in parts)


def read_decodes(rtl, target):
    files, parents = TARGETS[target]
    registers = {}
    unchecked = []
    for file in files:
        module = Module(Path(rtl) / file, [Path(rtl) / parent for parent in parents])
        constants = []
        for statement in re.finditer(r"\b(?:localparam|parameter)\s*\[13:0\]([^;)]*)", module.text):
            for name, base, value in re.findall(r"(\w+)\s*=\s*14'([hd])([0-9a-fA-F_]+)",
                                                statement.group(1)):
                constants.append((name, int(value.replace("_", ""), 16 if base == "h" else 10)))
        if not constants:
            raise Failure(f"{module.source}: no register address constants ([13:0]) found")

        for constant, word in constants:
            uses = len(re.findall(r"\b" + constant + r"\b", module.text))
            if uses < 2:
                raise Failure(f"{module.source}: {constant} is declared but never decoded")
            span = re.search(r"\b" + constant + r"\[13:(\d+)\]", module.text)
            size = 1 << int(span.group(1)) if span else 1
            name = RENAMED.get((target, constant), re.sub(r"^A_", "", constant))

            aliases = [constant]
            for alias in re.findall(r"\bwire\s+(\w+)\s*=\s*\(?\s*\w+\[13:\d+\]\s*==\s*" + constant +
                                    r"\[13:\d+\]", module.text):
                aliases.append(alias)
            reads = []
            for alias in aliases:
                reads += re.findall(r"\b" + alias + r"(?:\[2:0\])?\s*:\s*" + READ_TARGETS +
                                    r"\s*<?=\s*([^;]+);", module.text)
                reads += re.findall(r"\w+\[\s*" + alias + r"\[2:0\]\s*\*\s*32\s*\+:\s*32\s*\]"
                                    r"\s*=\s*([^;]+);", module.text)
                reads += re.findall(r"\bif\s*\(\s*" + alias + r"\s*\)\s*" + READ_TARGETS +
                                    r"\s*<?=\s*([^;]+);", module.text)
            if len(reads) > 1:
                raise Failure(f"{module.source}: {constant} has {len(reads)} read decodes")
            width = module.expression_width(reads[0]) if reads else None

            for offset in range(size):
                full_name = f"{name}{offset}" if size > 1 else name
                if (target, word + offset) in registers:
                    raise Failure(f"{module.source}: word 0x{word + offset:03X} is decoded twice")
                registers[(target, word + offset)] = (full_name, width, module.source)
                if width is None:
                    unchecked.append(full_name)
    return registers, unchecked


# COMPARISON
def compare_ports(document, top, top_name):
    errors = []
    for name, (direction, width, where) in sorted(document.items()):
        if name not in top:
            errors.append(f"{where}: port {name} is not in {top_name}")
            continue
        if top[name] != (direction, width):
            errors.append(f"{where}: port {name} is {direction} of width {width}, "
                          f"{top_name} has {top[name][0]} of width {top[name][1]}")
    for name in sorted(set(top) - set(document)):
        errors.append(f"{top_name}: port {name} ({top[name][0]}, width {top[name][1]}) "
                      f"is not in the port tables")
    return errors


def compare_registers(document, decoded):
    errors = []
    by_name = {(target, name): word for (target, word), (name, _, _) in decoded.items()}
    for (target, word), (name, width, where) in sorted(document.items()):
        if (target, word) not in decoded:
            moved = by_name.get((target, name))
            hint = f", the RTL decodes it at 0x{moved:03X}" if moved is not None else ""
            errors.append(f"{where}: {name} at word 0x{word:03X} of target {target} "
                          f"is not decoded in the RTL{hint}")
            continue
        rtl_name, rtl_width, source = decoded[(target, word)]
        if rtl_name != name:
            errors.append(f"{where}: word 0x{word:03X} of target {target} is {name} in the "
                          f"document and {rtl_name} in {source}")
        if rtl_width is not None and rtl_width != width:
            errors.append(f"{where}: {name} is {width} bits wide in the document, "
                          f"{source} reads back {rtl_width}")
    for (target, word) in sorted(set(decoded) - set(document)):
        name, _, source = decoded[(target, word)]
        errors.append(f"{source}: {name} at word 0x{word:03X} of target {target} "
                      f"is not in the register tables")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Compare the port and register tables of the "
                                                 "interface document with the RTL.")
    parser.add_argument("--doc", default=ROOT / "doc" / "interface.rst")
    parser.add_argument("--top", default=ROOT / "rtl" / "fpga" / "prach_top.v")
    parser.add_argument("--rtl", default=ROOT / "rtl", help="folder holding the register files")
    args = parser.parse_args()

    try:
        ports, registers = read_document(args.doc)
        top = read_top_ports(args.top)
        decoded, unchecked = {}, []
        for target in TARGETS:
            found, skipped = read_decodes(args.rtl, target)
            decoded.update(found)
            unchecked += skipped
    except Failure as failure:
        print(f"check_interface: error: {failure}", file=sys.stderr)
        return 1

    errors = compare_ports(ports, top, Path(args.top).name) + compare_registers(registers, decoded)
    if errors:
        for message in errors:
            print(f"check_interface: error: {message}", file=sys.stderr)
        print(f"check_interface: FAIL ({len(errors)} errors)", file=sys.stderr)
        return 1
    print(f"check_interface: pass, {len(ports)} ports and {len(registers)} registers of targets "
          f"0 to 5 agree in name, address and width")
    print(f"check_interface: widths not checked for {len(unchecked)} write-only registers and "
          f"data ports, which have no read decode: {', '.join(unchecked)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
