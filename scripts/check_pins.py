#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# PLAN RULES
BANK_RULES = [
    (r"clk_osc$", {0, 1}),
    (r"rst_btn_n$|led\[", {4}),
    (r"lnk_", {6}),
    (r"sda_", {0, 1}),
    (r"sdb_|usb_", {2, 3}),
    (r"eth_", {7}),
]
CLOCK_RULES = {
    "clk_osc": (r"URC_GPLL\dT_IN$", "a URC PLL input"),
    "usb_clkout": (r"LRC_GPLL\dT_IN$", "an LRC PLL input"),
    "eth_refclk": (r"ULC_GPLL\dT_IN$", "a ULC PLL input"),
    "eth_rxc": (r"PCLKT\d_\d$", "a PCLK input"),
    "lnk_clk_p": (r"PCLKT6_0$", "the PCLKT6_0 input"),
}
FREQUENCIES = {"clk_osc": 30.72, "lnk_clk_p": 245.76, "usb_clkout": 60.0, "eth_refclk": 125.0, "eth_rxc": 125.0}
FORWARDED_CLOCK = "lnk_clk_p"
SDRAM_PREFIXES = ("sda_", "sdb_")
LVDS_BANKS = {2, 3, 6, 7}
LVDS_SIDES = {"left"}

VCCIO = [
    (r"LVDS$|.*25[A-Z]*$|SSTL25.*", 2.5),
    (r".*33[A-Z]*$|LVTTL33", 3.3),
    (r".*18[A-Z]*$|SSTL18.*", 1.8),
    (r".*15[A-Z]*$|SSTL15.*", 1.5),
    (r".*135[A-Z]*$", 1.35),
    (r".*12[A-Z]*$", 1.2),
]
IOBUF_VALUES = {
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "PULLMODE": {"UP", "DOWN", "NONE", "KEEPER"},
    "DIFFRESISTOR": {"100"},
}
PLAN_COLUMNS = ["port", "ball", "bank", "side", "pio", "io_type", "drive", "slew",
                "pull", "termination", "pair", "function", "note"]
PLAN_ATTRS = {"drive": "DRIVE", "slew": "SLEWRATE", "pull": "PULLMODE", "termination": "DIFFRESISTOR"}


class Failure(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {what} {path}: {error.strerror}")


# DATABASE
class Database:
    def __init__(self, root):
        family = Path(root) / "ECP5"
        iodb = family / DEVICE / "iodb.json"
        try:
            data = json.loads(read_text(iodb, "Trellis I/O database"))
            package = data["packages"][PACKAGE]
            metadata = data["pio_metadata"]
        except (ValueError, KeyError) as error:
            raise Failure(f"{iodb} has no usable {PACKAGE} pin data ({error})")

        sites = {(m["row"], m["col"], m["pio"]): m for m in metadata}
        self.max_row = max(m["row"] for m in metadata)
        self.max_col = max(m["col"] for m in metadata)
        self.balls = {}
        for ball, location in package.items():
            key = (location["row"], location["col"], location["pio"])
            if key not in sites:
                raise Failure(f"{iodb}: ball {ball} has no PIO metadata")
            site = sites[key]
            self.balls[ball] = {
                "row": key[0], "col": key[1], "pio": key[2], "bank": site["bank"],
                "function": site.get("function", ""), "side": self.side_of(key[0], key[1]),
            }
        self.by_site = {(b["row"], b["col"], b["pio"]): name for name, b in self.balls.items()}
        self.differential_inputs = self.read_differential_inputs(family / "tiledata")

    def side_of(self, row, col):
        if col == 0:
            return "left"
        if col == self.max_col:
            return "right"
        if row == 0:
            return "top"
        return "bottom"

    def read_differential_inputs(self, tiledata):
        # PIO letters per side whose tiles offer an LVDS input and the 100 ohm resistor
        prefixes = {"left": "PICL", "right": "PICR", "top": "PIOT", "bottom": "PICB"}
        if not tiledata.is_dir():
            raise Failure(f"cannot read Trellis tile data {tiledata}")
        result = {}
        for side, prefix in prefixes.items():
            lvds, resistor = set(), set()
            for bits in sorted(tiledata.glob(prefix + "*/bits.db")):
                block = None
                for line in bits.read_text().splitlines():
                    if line.startswith(".config_enum"):
                        name = line.split()[1]
                        block = name
                        match = re.match(r"PIO([A-D])\.DIFFRESISTOR$", name)
                        if match:
                            resistor.add(match.group(1))
                    elif not line.strip():
                        block = None
                    elif block and block.endswith(".BASE_TYPE") and line.split()[0] == "INPUT_LVDS":
                        lvds.add(block[3])
            result[side] = lvds & resistor
        if not result["left"]:
            raise Failure(f"Trellis tile data {tiledata} lists no left-side LVDS input")
        return result

    def complement(self, ball):
        site = self.balls[ball]
        other = {"A": "B", "C": "D"}.get(site["pio"])
        return self.by_site.get((site["row"], site["col"], other)) if other else None


# PORTS
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def evaluate(expression, parameters, source):
    names = re.findall(r"[A-Za-z_]\w*", expression)
    if not re.fullmatch(r"[\w\s+\-*/()]+", expression) or re.search(r"\d'", expression):
        raise Failure(f"{source}: cannot evaluate range expression '{expression}'")
    for name in names:
        if name not in parameters:
            raise Failure(f"{source}: unknown parameter '{name}' in range '{expression}'")
    value = eval(expression.replace("/", "//"), {"__builtins__": {}}, dict(parameters))
    return int(value)


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_declarations(text, parameters, source):
    ports = {}
    direction = None
    width = (None, None)
    for item in [part.strip() for part in text.split(",") if part.strip()]:
        match = re.fullmatch(
            r"(?:(input|output|inout)\s+)?(?:(?:wire|reg|logic|tri|signed|unsigned)\s+)*"
            r"(?:\[([^\]:]+):([^\]]+)\]\s*)?([A-Za-z_]\w*)", item)
        if not match:
            raise Failure(f"{source}: cannot parse port declaration '{item}'")
        if match.group(1):
            direction = match.group(1)
            width = (None, None)
            if match.group(2):
                width = (evaluate(match.group(2), parameters, source),
                         evaluate(match.group(3), parameters, source))
        elif match.group(2):
            raise Failure(f"{source}: range without a direction in '{item}'")
        if direction is None:
            raise Failure(f"{source}: port '{item}' has no direction")
        for bit in expand(match.group(4), *width):
            ports[bit] = direction
    return ports


def read_parameters(text, source):
    parameters = {}
    for name, value in re.findall(r"\b(?:parameter|localparam)\s+(?:integer\s+)?([A-Za-z_]\w*)\s*=\s*([^,;)]+)", text):
        parameters[name] = evaluate(value.strip(), parameters, source)
    return parameters


def read_verilog_ports(path, module):
    text = strip_comments(read_text(path, "top-level Verilog"))
    starts = [m for m in re.finditer(r"\bmodule\s+([A-Za-z_]\w*)", text)]
    chosen = [m for m in starts if m.group(1) == module] or starts[:1]
    if not chosen:
        raise Failure(f"{path}: no module found")
    body = text[chosen[0].end():]
    body = body[:body.find("endmodule")] if "endmodule" in body else body
    parameters = read_parameters(body, path)

    position = 0
    if body.lstrip().startswith("#"):
        position = match_paren(body, body.index("("), path) + 1
    opening = body.find("(", position)
    if opening < 0 or body[position:opening].strip():
        raise Failure(f"{path}: cannot find the port list of module {chosen[0].group(1)}")
    closing = match_paren(body, opening, path)
    header = body[opening + 1:closing]

    if re.search(r"\b(input|output|inout)\b", header):
        return parse_declarations(header, parameters, path)

    names = [name.strip() for name in header.split(",") if name.strip()]
    ports = {}
    for statement in re.findall(r"\b((?:input|output|inout)\b[^;]*);", body[closing:]):
        ports.update(parse_declarations(statement, parameters, path))
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    for name in names:
        if name not in declared:
            raise Failure(f"{path}: port {name} has no direction declaration")
    return {bit: d for bit, d in ports.items() if re.sub(r"\[\d+\]$", "", bit) in names}


def match_paren(text, opening, source):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise Failure(f"{source}: unbalanced parentheses in the module header")


def read_port_list(path):
    text = read_text(path, "port list")
    if re.search(r"\bmodule\b", text):
        return read_verilog_ports(path, "prach_top")
    return parse_declarations(",".join(
        line.split("#")[0] for line in text.splitlines() if line.split("#")[0].strip()), {}, path)


# LPF
def read_lpf(path):
    locates, iobufs, frequencies = {}, {}, {}
    errors = []
    name = r'"([^"]+)"'
    for number, raw in enumerate(read_text(path, "LPF").splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        match = re.fullmatch(r"LOCATE\s+COMP\s+" + name + r"\s+SITE\s+" + name + r"\s*;", line)
        if match:
            locates.setdefault(match.group(1), []).append((match.group(2), where))
            continue
        match = re.fullmatch(r"IOBUF\s+PORT\s+" + name + r"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)\s*;", line)
        if match:
            attrs = dict(pair.split("=") for pair in match.group(2).split())
            iobufs.setdefault(match.group(1), []).append((attrs, where))
            continue
        match = re.fullmatch(r"FREQUENCY\s+PORT\s+" + name + r"\s+([0-9.]+)\s*MHZ\s*;", line)
        if match:
            frequencies.setdefault(match.group(1), []).append((float(match.group(2)), where))
            continue
        errors.append(f"{where}: unparsed LPF line '{raw.strip()}'")
    return locates, iobufs, frequencies, errors


# PLAN
def read_plan(path):
    text = read_text(path, "pin plan")
    reader = csv.DictReader(text.splitlines())
    if reader.fieldnames != PLAN_COLUMNS:
        raise Failure(f"{path}: columns must be {','.join(PLAN_COLUMNS)}")
    rows = []
    for number, row in enumerate(reader, 2):
        if None in row or any(value is None for value in row.values()):
            raise Failure(f"{path}:{number}: wrong number of fields")
        row["where"] = f"{path}:{number}"
        rows.append(row)
    return rows


def is_complement(row):
    return row["io_type"] == "LVDS" and re.search(r"_n(\[\d+\])?$", row["port"]) is not None


def describe(ball, attrs):
    return " ".join([ball] + [f"{key}={value}" for key, value in sorted(attrs.items())])


def vccio(io_type):
    for pattern, volts in VCCIO:
        if re.fullmatch(pattern, io_type):
            return volts
    return None


class Checker:
    def __init__(self, database, ports):
        self.db = database
        self.ports = ports
        self.errors = []

    def error(self, message):
        self.errors.append(message)

    def check_placement(self, source, pins, complements):
        # pins maps port to (ball, attrs), complements maps an _n port to its ball
        db = self.db
        for port, (ball, attrs) in pins.items():
            negative = re.sub(r"_p(\[\d+\])?$", r"_n\1", port)
            if attrs.get("IO_TYPE") == "LVDS" and ball in db.balls and negative not in complements:
                complements[negative] = db.complement(ball)
        used = {}
        for port, (ball, _) in pins.items():
            used.setdefault(ball, []).append(port)
        for port, ball in complements.items():
            if ball:
                used.setdefault(ball, []).append(port)
        for ball, owners in sorted(used.items()):
            if len(owners) > 1:
                self.error(f"{source}: ball {ball} is used twice ({', '.join(sorted(owners))})")

        bank_volts = {}
        for port, (ball, attrs) in sorted(pins.items()):
            if ball not in db.balls:
                self.error(f"{source}: {port} on ball {ball}, which is not a {PACKAGE} I/O ball")
                continue
            site = db.balls[ball]
            bank, function = site["bank"], site["function"]
            io_type = attrs.get("IO_TYPE", "")

            for pattern, banks in BANK_RULES:
                if re.match(pattern, port) and bank not in banks:
                    allowed = ", ".join(str(b) for b in sorted(banks))
                    self.error(f"{source}: {port} on ball {ball} is in bank {bank}, not in its planned banks ({allowed})")

            volts = vccio(io_type)
            if volts is None:
                self.error(f"{source}: {port} has IO_TYPE '{io_type}' with no known VCCIO")
            else:
                bank_volts.setdefault(bank, {}).setdefault(volts, []).append(port)
            if "DRIVE" in attrs and volts != 3.3:
                self.error(f"{source}: {port} sets DRIVE on a {io_type} pin, which Trellis supports only at 3.3 V")

            if port in CLOCK_RULES:
                pattern, text = CLOCK_RULES[port]
                if not re.match(pattern, function):
                    shown = function or "no clock function"
                    self.error(f"{source}: clock {port} on ball {ball} ({shown}) is not on {text}")

            if port.startswith(SDRAM_PREFIXES) and io_type != "LVCMOS33":
                self.error(f"{source}: SDRAM pin {port} has IO_TYPE {io_type}, not LVCMOS33")

            if io_type == "LVDS":
                self.check_lvds(source, port, ball, attrs, complements)

        for bank, by_volts in sorted(bank_volts.items()):
            if len(by_volts) > 1:
                parts = " and ".join(f"{v} V ({by_volts[v][0]})" for v in sorted(by_volts))
                self.error(f"{source}: bank {bank} mixes VCCIO {parts}")
            elif 3.3 not in by_volts and any(p.startswith(SDRAM_PREFIXES) for v in by_volts.values() for p in v):
                self.error(f"{source}: bank {bank} holds SDRAM pins but is not a 3.3 V bank")

        for port in complements:
            if port in self.ports:
                self.error(f"{source}: {port} is a top-level port, but nextpnr-ecp5 places the complement of "
                           f"a differential input itself and cannot place it as a port of its own")

    def check_lvds(self, source, port, ball, attrs, complements):
        site = self.db.balls[ball]
        if self.ports.get(port) != "input":
            self.error(f"{source}: LVDS pin {port} is not a top-level input")
        if site["side"] not in LVDS_SIDES or site["bank"] not in LVDS_BANKS:
            self.error(f"{source}: LVDS pin {port} on ball {ball} is on the {site['side']} side "
                       f"(bank {site['bank']}), LVDS is allowed on the left side only")
        if site["pio"] not in self.db.differential_inputs.get(site["side"], set()):
            self.error(f"{source}: LVDS pin {port} on ball {ball} is PIO {site['pio']}, which has no "
                       f"LVDS input with termination in the Trellis database")
        elif port != FORWARDED_CLOCK and site["pio"] != "A":
            self.error(f"{source}: LVDS pin {port} on ball {ball} is PIO {site['pio']}, not the A pin of a true LVDS pair")
        if attrs.get("DIFFRESISTOR") != "100":
            self.error(f"{source}: LVDS pin {port} has no 100 ohm termination (DIFFRESISTOR=100)")
        complement = self.db.complement(ball)
        negative = re.sub(r"_p(\[\d+\])?$", r"_n\1", port)
        if complement is None:
            self.error(f"{source}: LVDS pin {port} on ball {ball} has no bonded complement ball")
        elif complements.get(negative) != complement:
            self.error(f"{source}: {negative} is planned on ball {complements.get(negative)}, "
                       f"but the complement of {ball} is {complement}")


def main():
    parser = argparse.ArgumentParser(description="Check the pin plan and LPF of prach_top against the Trellis database.")
    parser.add_argument("--lpf", default=ROOT / "constraints" / "prach_top.lpf")
    parser.add_argument("--plan", default=ROOT / "constraints" / "pins.csv")
    parser.add_argument("--top", default=ROOT / "rtl" / "fpga" / "prach_top.v")
    parser.add_argument("--ports", help="port list used when the top-level Verilog does not exist")
    args = parser.parse_args()
    database_root = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")

    try:
        database = Database(database_root)
        if Path(args.top).is_file():
            ports = read_verilog_ports(args.top, "prach_top")
            port_source = args.top
        elif args.ports:
            ports = read_port_list(args.ports)
            port_source = args.ports
        else:
            raise Failure(f"{args.top} does not exist and no --ports file was given")
        if not ports:
            raise Failure(f"{port_source}: no ports found")
        plan = read_plan(args.plan)
        locates, iobufs, frequencies, lpf_errors = read_lpf(args.lpf)
    except Failure as failure:
        print(f"check_pins: error: {failure}", file=sys.stderr)
        return 1

    checker = Checker(database, ports)
    for message in lpf_errors:
        checker.error(message)
    lpf_name, plan_name = Path(args.lpf).name, Path(args.plan).name

    # LPF against the ports
    lpf_pins = {}
    for port in sorted(ports):
        found = locates.get(port, [])
        buffers = iobufs.get(port, [])
        if len(found) != 1:
            checker.error(f"{lpf_name}: port {port} has {len(found)} LOCATE lines, expected exactly one")
        if len(buffers) != 1:
            checker.error(f"{lpf_name}: port {port} has {len(buffers)} IOBUF lines, expected exactly one")
        elif "IO_TYPE" not in buffers[0][0]:
            checker.error(f"{buffers[0][1]}: IOBUF of {port} has no IO_TYPE")
        if found and buffers:
            lpf_pins[port] = (found[0][0], buffers[0][0])
    for port in sorted(set(locates) | set(iobufs) | set(frequencies)):
        if port not in ports:
            checker.error(f"{lpf_name}: constrains {port}, which is not a top-level port")
    for port, entries in iobufs.items():
        for attrs, where in entries:
            for key, value in attrs.items():
                if key == "IO_TYPE":
                    continue
                if key not in IOBUF_VALUES:
                    checker.error(f"{where}: unsupported IOBUF setting {key}")
                elif value not in IOBUF_VALUES[key]:
                    checker.error(f"{where}: {key}={value} is not one of {', '.join(sorted(IOBUF_VALUES[key]))}")
    for port, megahertz in FREQUENCIES.items():
        entries = frequencies.get(port, [])
        if port in ports and len(entries) != 1:
            checker.error(f"{lpf_name}: clock input {port} has {len(entries)} FREQUENCY lines, expected exactly one")
        for value, where in entries:
            if abs(value - megahertz) > 1e-6:
                checker.error(f"{where}: {port} is constrained to {value} MHz, the clock plan gives {megahertz} MHz")

    # plan against the database and the ports
    plan_pins, plan_complements, seen = {}, {}, set()
    for row in plan:
        port, ball, where = row["port"], row["ball"], row["where"]
        if port in seen:
            checker.error(f"{where}: port {port} appears twice in the pin plan")
        seen.add(port)
        site = database.balls.get(ball)
        if site is None:
            checker.error(f"{where}: {port} on ball {ball}, which is not a {PACKAGE} I/O ball")
        else:
            for column, actual in (("bank", str(site["bank"])), ("side", site["side"]),
                                   ("pio", site["pio"]), ("function", site["function"])):
                if row[column] != actual:
                    checker.error(f"{where}: {port} on ball {ball} gives {column} '{row[column]}', "
                                  f"the database gives '{actual}'")
        if is_complement(row):
            plan_complements[port] = ball
            continue
        attrs = {"IO_TYPE": row["io_type"]}
        attrs.update({key: row[column] for column, key in PLAN_ATTRS.items() if row[column]})
        plan_pins[port] = (ball, attrs)
        if row["io_type"] == "LVDS" and site and row["pair"] != (database.complement(ball) or ""):
            checker.error(f"{where}: {port} gives pair '{row['pair']}', the complement of {ball} is "
                          f"'{database.complement(ball)}'")
        if port not in ports:
            checker.error(f"{where}: {port} is in the pin plan but is not a top-level port")
    for port in sorted(ports):
        if port not in plan_pins:
            checker.error(f"{plan_name}: port {port} has no row in the pin plan")

    # plan against the LPF
    for port, (ball, attrs) in sorted(plan_pins.items()):
        if port in lpf_pins and lpf_pins[port] != (ball, attrs):
            checker.error(f"{lpf_name}: {port} is {describe(*lpf_pins[port])} in the LPF "
                          f"but {describe(ball, attrs)} in the pin plan")

    checker.check_placement(plan_name, plan_pins, dict(plan_complements))
    checker.check_placement(lpf_name, lpf_pins, dict(plan_complements))

    if checker.errors:
        for message in dict.fromkeys(checker.errors):
            print(f"check_pins: error: {message}", file=sys.stderr)
        print(f"check_pins: FAIL ({len(set(checker.errors))} errors)", file=sys.stderr)
        return 1
    banks = sorted({database.balls[ball]["bank"] for ball, _ in lpf_pins.values()})
    print(f"check_pins: pass, {len(lpf_pins)} ports and {len(plan_complements)} complement balls "
          f"in banks {', '.join(map(str, banks))} of {DEVICE} {PACKAGE} (ports from {port_source})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
