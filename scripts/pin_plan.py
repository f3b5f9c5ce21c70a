#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_io_cells  # noqa: E402
from check_pins import (DEVICE, PACKAGE, Database, Failure, match_paren, read_lpf, read_text,  # noqa: E402
                        read_verilog_ports, strip_comments, vccio)

ROOT = Path(__file__).resolve().parent.parent
FPGA_RTL = ROOT / "rtl" / "fpga"

# INTERFACES AND UNITS
UNITS = [
    (r"clk_osc$", "board oscillator", "clock plan"),
    (r"rst_btn_n$", "reset button", "resets"),
    (r"led\[", "status LEDs", "top level"),
    (r"lnk_", "sample link", "sample link receiver"),
    (r"sda_", "SDRAM A", "speed bridge"),
    (r"sdb_", "SDRAM B", "speed bridge"),
    (r"usb_clkout$", "USB FIFO", "clock plan"),
    (r"usb_", "USB FIFO", "host bridge"),
    (r"eth_refclk$", "PHY reference clock", "clock plan"),
    (r"eth_", "RGMII and PHY management", "Ethernet output"),
]

# Cells that sit between a pad and the fabric, with the ports that face the pad
PAD_CELLS = {"DELAYG": ("A", "Z"), "DELAYF": ("A", "Z"), "ECLKSYNCB": ("ECLKI",), "EHXPLLL": ("CLKI",)}

# RGMII receive capture that the delay mode statement rests on
RGMII_CLOCK = "eth_rxc"
RGMII_CLOCK_FUNCTION = r"PCLKT\d_\d$"
RGMII_RECEIVE = r"eth_(rxd\[\d+\]|rx_ctl)$"
RGMII_DELAY = "DELAYF USER_DEFINED 39 taps"     # 39 is what nextpnr-ecp5 writes for SCLK_CENTERED
RGMII_TRANSMIT_CLOCK = ("eth_txc", "``clk_eth_tx90``")

REGISTER_WORDS = [("out", "output"), ("oe", "enable"), ("in", "input")]
DDR_WORDS = {"oddr": "DDR output", "iddr": "DDR input"}


def unit_of(port):
    for pattern, interface, unit in UNITS:
        if re.match(pattern, port):
            return interface, unit
    return None


def base_name(expression):
    return re.sub(r"\s*\[[^\]]*\]$", "", expression.strip())


# RTL SCAN
def module_body(path, module):
    text = strip_comments(read_text(path, "Verilog"))
    match = re.search(rf"\bmodule\s+{module}\b", text)
    if not match:
        raise Failure(f"{path}: no module {module}")
    body = text[match.end():]
    end = re.search(r"\bendmodule\b", body)
    return body[:end.start()] if end else body


def connections(text, source):
    result = {}
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(text, position)
        if not match:
            return result
        closing = match_paren(text, match.end() - 1, source)
        result[match.group(1)] = text[match.end():closing].strip()
        position = closing + 1


def instances(body, cell, source):
    for match in re.finditer(rf"(?<![\w.`]){cell}\s*", body):
        position = match.end()
        parameters = {}
        if body.startswith("#", position):
            opening = body.index("(", position)
            closing = match_paren(body, opening, source)
            parameters = connections(body[opening + 1:closing], source)
            position = closing + 1
        name = re.compile(r"\s*(\w+)\s*\(").match(body, position)
        if not name:
            continue
        closing = match_paren(body, name.end() - 1, source)
        yield match.start(), name.group(1), parameters, connections(body[name.end():closing], source)


def header_ports(body, source):
    position = 0
    if body.lstrip().startswith("#"):
        position = match_paren(body, body.index("("), source) + 1
    opening = body.index("(", position)
    header = body[opening + 1:match_paren(body, opening, source)]
    ports, direction = {}, None
    for item in header.split(","):
        match = re.search(r"\b(input|output|inout)\b", item)
        if match:
            direction = match.group(1)
        names = re.findall(r"\b([A-Za-z_]\w*)\s*$", item)
        if direction and names:
            ports[names[0]] = direction
    return ports


def parameter_defaults(body):
    return {name: value.strip().strip('"') for name, value in
            re.findall(r'\b(?:localparam|parameter)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*("[^"]*"|[^,;)\s]+)', body)}


def resolve(value, parameters):
    value = value.strip()
    if value.startswith('"'):
        return value.strip('"')
    return parameters.get(value, value)


def generate_active(body, position, parameters, source):
    # Only generate blocks can still be open at an instance, so only their conditions are judged.
    frames = []
    tokens = r'\bif\s*\(([^()]*)\)\s*begin\b|\bend\s+else\s+begin\b|\bbegin\b|\bend\b'
    for match in re.finditer(tokens, body[:position]):
        token = match.group(0)
        if token.startswith("if"):
            frames.append((match.group(1), True))
        elif token.startswith("end") and "else" in token:
            if frames and frames[-1]:
                frames[-1] = (frames[-1][0], False)
        elif token == "begin":
            frames.append(None)
        elif frames:
            frames.pop()
    for frame in frames:
        if frame is None:
            continue
        condition, wanted = frame
        match = re.fullmatch(r'\s*(\w+)\s*(==|!=)\s*"?([\w.]+)"?\s*', condition)
        if not match or match.group(1) not in parameters:
            raise Failure(f"{source}: cannot evaluate generate condition '{condition}'")
        equal = str(parameters[match.group(1)]) == match.group(3)
        if (equal == (match.group(2) == "==")) != wanted:
            return False
    return True


def describe_cell(cell, parameters, instance):
    if cell in ("DELAYG", "DELAYF"):
        mode = parameters.get("DEL_MODE", "USER_DEFINED")
        reset = " at reset" if cell == "DELAYF" else ""
        if mode == "USER_DEFINED":
            taps = re.sub(r"^\d*'[dD]", "", parameters.get('DEL_VALUE', '0'))
            return f"{cell} {mode} {taps} taps{reset}"
        return f"{cell} {mode}"
    return f"{cell} ``{instance}``"


def pad_cells(top_path, top_ports):
    found = {}
    top = module_body(top_path, "prach_top")
    top_parameters = parameter_defaults(top)
    scans = [(top_path, top, top_parameters, None)]
    for path in sorted(FPGA_RTL.glob("*.v")):
        module = path.stem
        if module == "prach_top":
            continue
        for _, instance, overrides, wiring in instances(top, module, top_path):
            body = module_body(path, module)
            parameters = parameter_defaults(body)
            parameters.update({name: resolve(value, top_parameters) for name, value in overrides.items()})
            scans.append((path, body, parameters, (instance, wiring)))

    for path, body, parameters, parent in scans:
        ports = header_ports(body, path) if parent else top_ports
        for cell, facing in PAD_CELLS.items():
            for position, name, settings, wiring in instances(body, cell, path):
                if not generate_active(body, position, parameters, path):
                    continue
                settings = {key: resolve(value, parameters) for key, value in settings.items()}
                for pin in facing:
                    signal = base_name(wiring.get(pin, ""))
                    if signal not in ports and not any(re.sub(r"\[\d+\]$", "", p) == signal for p in ports):
                        continue
                    if parent:
                        instance, outer = parent
                        signal = base_name(outer.get(signal, ""))
                        where = f"{instance}.{name}"
                    else:
                        where = name
                    text = describe_cell(cell, settings, where)
                    for port in top_ports:
                        if re.sub(r"\[\d+\]$", "", port) == signal and text not in found.setdefault(port, []):
                            found[port].append(text)
    return found


def io_registers():
    result = {}
    for pins in check_io_cells.INTERFACES.values():
        for port, needs, clock in pins:
            words = [word for key, word in REGISTER_WORDS if key in needs]
            parts = []
            if words:
                joined = words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]
                parts.append(f"{joined} register{'s' if len(words) > 1 else ''}")
            parts += [DDR_WORDS[key] for key in sorted(DDR_WORDS) if key in needs]
            result[port] = f"{', '.join(parts)} on ``{clock}``"
    return result


# PLAN
def settings_text(attrs, frequency):
    words = []
    for key, value in attrs.items():
        if key == "IO_TYPE":
            continue
        if key == "DRIVE":
            words.append(f"{value} mA")
        elif key == "SLEWRATE":
            words.append(f"{value.lower()} slew")
        elif key == "PULLMODE":
            words.append({"UP": "pull-up", "DOWN": "pull-down", "NONE": "no pull",
                          "KEEPER": "bus keeper"}.get(value, f"PULLMODE={value}"))
        elif key == "DIFFRESISTOR":
            words.append(f"{value} ohm termination")
        else:
            words.append(f"{key}={value}")
    if frequency is not None:
        words.append(f"FREQUENCY {frequency:g} MHz")
    return ", ".join(words)


def build_plan(lpf_path, top_path, database):
    errors = []
    ports = read_verilog_ports(top_path, "prach_top")
    if not ports:
        raise Failure(f"{top_path}: no ports found")
    locates, iobufs, frequencies, lpf_errors = read_lpf(lpf_path)
    errors += lpf_errors
    cells = pad_cells(top_path, ports)
    registers = io_registers()
    lpf_name = Path(lpf_path).name

    for port in sorted(set(locates) | set(iobufs) | set(frequencies)):
        if port not in ports:
            errors.append(f"{lpf_name}: constrains {port}, which is not a top-level port")

    rows, used = [], {}
    order = [port for port in locates if port in ports] + sorted(port for port in ports if port not in locates)
    for port in order:
        found, buffers = locates.get(port, []), iobufs.get(port, [])
        if len(found) != 1:
            errors.append(f"{lpf_name}: port {port} has {len(found)} LOCATE lines, expected exactly one")
        if len(buffers) != 1:
            errors.append(f"{lpf_name}: port {port} has {len(buffers)} IOBUF lines, expected exactly one")
        elif "IO_TYPE" not in buffers[0][0]:
            errors.append(f"{buffers[0][1]}: IOBUF of {port} has no IO_TYPE")
        owner = unit_of(port)
        if owner is None:
            errors.append(f"{port}: no interface or unit is known for this port")
        if owner is None or len(found) != 1 or len(buffers) != 1 or "IO_TYPE" not in buffers[0][0]:
            continue
        ball, attrs = found[0][0], buffers[0][0]
        site = database.balls.get(ball)
        if site is None:
            errors.append(f"{found[0][1]}: {port} on ball {ball}, which is not a {PACKAGE} I/O ball")
            continue

        pair = ""
        if attrs["IO_TYPE"] == "LVDS":
            complement = database.complement(ball)
            negative = re.sub(r"_p(\[\d+\])?$", r"_n\1", port)
            if complement is None:
                errors.append(f"{lpf_name}: LVDS port {port} on ball {ball} has no complement ball")
            else:
                pair = f"{complement} (``{negative}``)"
                used.setdefault(complement, []).append((negative, attrs["IO_TYPE"], site["bank"]))
        used.setdefault(ball, []).append((port, attrs["IO_TYPE"], site["bank"]))

        frequency = frequencies.get(port, [(None, None)])[0][0]
        cell = list(cells.get(port, []))
        base = re.sub(r"\[\d+\]$", "", port)
        if base in registers:
            cell.append(registers[base])
        rows.append({
            "port": port, "direction": ports[port], "ball": ball, "bank": site["bank"],
            "io_type": attrs["IO_TYPE"], "settings": settings_text(attrs, frequency), "pair": pair,
            "function": site["function"], "cell": ", ".join(cell), "interface": owner[0], "unit": owner[1],
        })

    for ball, owners in sorted(used.items()):
        if len(owners) > 1:
            errors.append(f"{lpf_name}: ball {ball} is used twice ({', '.join(sorted(o[0] for o in owners))})")

    banks = {}
    for ball, site in database.balls.items():
        bank = banks.setdefault(site["bank"], {"sides": set(), "bonded": 0, "used": 0, "volts": {},
                                               "interfaces": []})
        bank["sides"].add(site["side"])
        bank["bonded"] += 1
    for row in rows:
        bank = banks[row["bank"]]
        if row["interface"] not in bank["interfaces"]:
            bank["interfaces"].append(row["interface"])
    for ball, owners in used.items():
        for port, io_type, number in owners:
            banks[number]["used"] += 1
            volts = vccio(io_type)
            if volts is None:
                errors.append(f"{lpf_name}: {port} has IO_TYPE '{io_type}' with no known VCCIO")
            else:
                banks[number]["volts"].setdefault(volts, []).append(port)
    for number, bank in sorted(banks.items()):
        if len(bank["volts"]) > 1:
            parts = " and ".join(f"{v:g} V ({sorted(bank['volts'][v])[0]})" for v in sorted(bank["volts"]))
            errors.append(f"{lpf_name}: bank {number} mixes VCCIO {parts}")
    errors += rgmii_errors(rows)
    return rows, banks, ports, errors


# RGMII DELAY MODE
def rgmii_errors(rows):
    errors = []
    by_port = {row["port"]: row for row in rows}
    clock = by_port.get(RGMII_CLOCK)
    if clock is None:
        errors.append(f"RGMII receive: no row for {RGMII_CLOCK}")
    elif not re.match(RGMII_CLOCK_FUNCTION, clock["function"]):
        errors.append(f"RGMII receive: {RGMII_CLOCK} on ball {clock['ball']} is not a PCLK input, "
                      f"so the {RGMII_DELAY} capture and the RGMII-RXID mode do not hold")
    receive = [row for row in rows if re.match(RGMII_RECEIVE, row["port"])]
    if not receive:
        errors.append("RGMII receive: no eth_rxd or eth_rx_ctl rows")
    for row in receive:
        if not row["cell"].startswith(RGMII_DELAY):
            errors.append(f"RGMII receive: {row['port']} has no {RGMII_DELAY} in front of its DDR input, "
                          "so the RGMII-RXID mode does not hold")
    port, clock_name = RGMII_TRANSMIT_CLOCK
    transmit = by_port.get(port)
    if transmit is None or not transmit["cell"].endswith(f"on {clock_name}"):
        errors.append(f"RGMII transmit: {port} is not a DDR output on {clock_name}, "
                      "so the RGMII-RXID mode does not hold")
    return errors


def rgmii_lines(rows):
    clock = next((row for row in rows if row["port"] == RGMII_CLOCK), None)
    if clock is None:
        return []
    count = sum(1 for row in rows if re.match(RGMII_RECEIVE, row["port"]))
    cell, mode, taps = RGMII_DELAY.split(" ", 2)
    text = (
        "The RGMII pins expect a PHY in RGMII-RXID mode, which delays RXC itself and adds no delay to "
        f"TXC. ``{RGMII_CLOCK}`` enters on {clock['ball']} ({clock['function']}) and reaches the IDDRX1F "
        f"cells through the primary clock network. Each of the {count} receive data and control pins "
        f"passes a {cell} in {mode} mode that starts at {taps}, the delay that nextpnr-ecp5 sets for "
        "SCLK_CENTERED, which balances that insertion delay for data centred on RXC at the pins. "
        "``ETH_RX_DELAY`` moves it on the board. A PHY with its receive delay off changes the data on "
        "the RXC edges, and the "
        f"capture fails. ``{RGMII_TRANSMIT_CLOCK[0]}`` leaves from {RGMII_TRANSMIT_CLOCK[1]}, 2 ns into "
        "each nibble, so a PHY that adds its own transmit delay samples on the next change. The timing "
        "budget is derived in the specification, \"Interface budgets\"."
    )
    return ["RGMII PHY mode", "--------------", ""] + textwrap.wrap(text, 99) + [""]


# PAGE
def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        for index, value in enumerate(row):
            lines.append((("   * - " if index == 0 else "     - ") + str(value)).rstrip())
    return lines


def render(rows, banks, ports):
    complements = sum(1 for row in rows if row["pair"])
    title = "Pin and bank plan"
    lines = [
        ".. Generated by scripts/pin_plan.py, do not edit.",
        "",
        title,
        "=" * len(title),
        "",
        f"``prach_top`` has {len(ports)} top-level ports on the {DEVICE} in {PACKAGE}. Each LVDS input",
        "also takes the complement ball of its pair, which nextpnr-ecp5 places itself, so the design",
        f"uses {len(rows) + complements} balls. This page is generated by ``scripts/pin_plan.py`` from",
        "``constraints/prach_top.lpf``, the port list and pad cells of ``rtl/fpga``, the I/O cell",
        "registers listed in ``scripts/check_io_cells.py`` and the Trellis database of the device.",
        "Change those files and run ``python3 scripts/pin_plan.py`` again. ``make lint`` runs it with",
        "``--check``, which fails while this page is stale, while a port lacks its LOCATE or IOBUF",
        "line, while a bank holds pins of two VCCIO levels and while the RGMII pins and cells no longer",
        "fit the PHY mode stated below.",
        "",
        "The reasons behind the ball choices are given in ``doc/units/pins.rst``, and the clocks that",
        "enter on these pins in ``doc/clock_reset.rst``.",
        "",
        "Banks",
        "-----",
        "",
        "LVDS inputs count as 2.5 V. Balls used include the complement balls.",
        "",
    ]
    bank_rows = []
    for number, bank in sorted(banks.items()):
        volts = bank["volts"]
        bank_rows.append([
            str(number), ", ".join(sorted(bank["sides"])),
            " or ".join(f"{v:g} V" for v in sorted(volts)) if volts else "not used",
            ", ".join(bank["interfaces"]) if bank["interfaces"] else "none",
            f"{bank['used']} / {bank['bonded']}",
        ])
    lines += table(["Bank", "Side", "VCCIO", "Interfaces", "Balls used / bonded"], bank_rows)
    lines += [""] + rgmii_lines(rows)
    lines += [
        "Pins",
        "----",
        "",
        "Ports are listed in the order of the LPF. The ball function is the one the Trellis database",
        "gives for the ball. The I/O cell column names the pad cells that the RTL instantiates and the",
        "registers that ``scripts/check_io_cells.py`` requires in the I/O cell, with their clock.",
        "",
    ]
    pin_rows = [[f"``{row['port']}``", row["direction"], row["ball"], str(row["bank"]), row["io_type"],
                 row["settings"], row["pair"], row["function"], row["cell"], row["unit"]] for row in rows]
    lines += table(["Port", "Direction", "Ball", "Bank", "I/O type", "Settings", "Pair", "Ball function",
                    "I/O cell", "Unit"], pin_rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write or check the pin and bank plan page of prach_top.")
    parser.add_argument("--lpf", default=ROOT / "constraints" / "prach_top.lpf")
    parser.add_argument("--top", default=ROOT / "rtl" / "fpga" / "prach_top.v")
    parser.add_argument("--doc", default=ROOT / "doc" / "pin_plan.rst")
    parser.add_argument("--check", action="store_true", help="fail if the page differs instead of writing it")
    args = parser.parse_args()
    database_root = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")

    try:
        database = Database(database_root)
        rows, banks, ports, errors = build_plan(args.lpf, args.top, database)
        page = render(rows, banks, ports)
        current = read_text(args.doc, "pin plan page") if args.check else None
    except Failure as failure:
        print(f"pin_plan: error: {failure}", file=sys.stderr)
        return 1

    if args.check and current != page:
        difference = list(difflib.unified_diff(current.splitlines(), page.splitlines(), "committed",
                                               "generated", n=0, lineterm=""))
        errors.append(f"{args.doc} is stale, run python3 scripts/pin_plan.py to write it again")
        errors += [f"  {line}" for line in difference[2:12]]
    if errors:
        for message in errors:
            print(f"pin_plan: error: {message}", file=sys.stderr)
        count = sum(1 for message in errors if not message.startswith("  "))
        print(f"pin_plan: FAIL ({count} error{'' if count == 1 else 's'})", file=sys.stderr)
        return 1

    if not args.check:
        Path(args.doc).write_text(page)
    shown = os.path.relpath(args.doc, ROOT) if Path(args.doc).resolve().is_relative_to(ROOT) else args.doc
    used = sum(bank["used"] for bank in banks.values())
    verb = "is current" if args.check else "written"
    print(f"pin_plan: pass, {shown} {verb}, {len(rows)} ports on {used} balls "
          f"in {sum(1 for b in banks.values() if b['used'])} banks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
