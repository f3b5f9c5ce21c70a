#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_clocks import Failure, parse_list_table, read_clock_table, read_text, section_lines  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SECTION = "Crossings"
COLUMNS = ["From", "To", "Signals", "Cell", "Method", "Bound"]
ASYNC = "async"

# FIRST STAGES OF THE CROSSING CELLS
# Registers, relative to the instance, where a crossing may enter. "sync" stages must be fed
# straight from a register of the other clock. "word" stages take a word held stable by the
# protocol, and "storage" is the RAM read port of a FIFO, neither of which needs a synchronizer.
# A stage ending in a dot stands for everything inside that instance.
FIRST_STAGES = {
    "sync2": {"forward": {"meta": "sync"}, "return": {}},
    "pulse_sync": {"forward": {"u_sync.meta": "sync"}, "return": {}},
    "handshake": {"forward": {"u_req.meta": "sync", "dst_word": "word"},
                  "return": {"u_ack.meta": "sync"}},
    "async_fifo": {"forward": {"u_wr_gray.meta": "sync", "mem_q": "storage", "u_ram.": "storage"},
                   "return": {"u_rd_gray.meta": "sync"}},
    "host_xing": {"forward": {"u_req.meta": "sync", "bus_we": "word", "bus_addr": "word",
                              "bus_wdata": "word"},
                  "return": {"u_ack.meta": "sync", "done_rdata": "word"}},
    "register": {"forward": {"": "word"}, "return": {}},
    "reset_sync": {"forward": {}, "return": {}},
}

# NETLIST CELL MODELS
COMBINATIONAL = {"LUT4", "LUT2", "CCU2C", "PFUMX", "L6MUX21", "INV", "$_TBUF_", "DELAYG", "DELAYF",
                 "MULT18X18D", "ALU54B", "TRELLIS_IO", "BB", "IB", "OB"}
# A DELAYF passes its data from A to Z whatever its tap. Its tap controls reach only CFLAG, so a
# tap moved from one clock does not put that clock on the data it delays.
OUTPUT_INPUTS = {("DELAYF", "Z"): ["A"], ("DELAYF", "CFLAG"): ["LOADN", "MOVE", "DIRECTION"]}
CLOCK_THROUGH = {"ECLKSYNCB": "ECLKI", "DCCA": "CLKI", "TRELLIS_IO": "B", "IB": "I", "BB": "B"}
IO_REGISTERS = {"IDDRX1F": ["D", "RST"], "IDDRX2F": ["D", "RST", "ALIGNWD"], "ODDRX1F": ["D0", "D1", "RST"]}
CLOCK_CONTROLS = {"ECLKSYNCB": ("ECLKI", ["STOP"]), "CLKDIVF": ("CLKI", ["RST", "ALIGNWD"])}
RAM_PORTS = {
    "DP16KD": [("CLKA", r"(DIA|ADA|CEA|OCEA|WEA|CSA|RSTA)\d*$", r"DOA\d+$", "WEA"),
               ("CLKB", r"(DIB|ADB|CEB|OCEB|WEB|CSB|RSTB)\d*$", r"DOB\d+$", "WEB")],
    "PDPW16KD": [("CLKW", r"(DI|ADW|BE|CEW|CSW)\d*$", None, "CEW"),
                 ("CLKR", r"(ADR|CER|OCER|CSR|RST)\d*$", r"DO\d+$", None)],
}


# In the 36-bit mode port A only writes, with DIB as the upper half, and port B reads all 36 bits.
WIDE_DP16KD = [("CLKA", r"(DIA|DIB|ADA|CEA|WEA|CSA)\d*$", None, "WEA"),
               ("CLKB", r"(ADB|CEB|OCEB|CSB|RSTB)\d*$", r"DO[AB]\d+$", None)]

# nextpnr packs an output or enable flip-flop of an I/O cell into an IOLOGIC named after its pad,
# or after the port bit for a pad that nextpnr inserted, and reports the arrival at the pin that
# stands for the pad input the flip-flop drove.
IOLOGIC_PINS = {"I": "TXDATA0", "T": "TSDATA0"}


def constant(bit):
    return isinstance(bit, str)


class Netlist:
    def __init__(self, path, clock_names):
        try:
            data = json.loads(read_text(path, "netlist"))
        except json.JSONDecodeError as error:
            raise Failure(f"cannot parse netlist {path}: {error}")
        tops = [module for module in data.get("modules", {}).values()
                if int(module.get("attributes", {}).get("top", "0"), 2)]
        if len(tops) != 1:
            raise Failure(f"{path}: expected one top module, found {len(tops)}")
        top = tops[0]
        self.ports = top["ports"]
        self.cells = {name: cell for name, cell in top["cells"].items() if cell["type"] != "$scopeinfo"}
        self.scopes = {name: cell["attributes"].get("module_hdlname", cell["attributes"].get("module", ""))
                       for name, cell in top["cells"].items() if cell["type"] == "$scopeinfo"}
        self.clock_names = clock_names

        # names of each bit, leaving out the ones that synthesis made up
        self.names = defaultdict(list)
        for name, net in top["netnames"].items():
            source = net.get("attributes", {}).get("src", "")
            if "$" in name or not source or "share/yosys" in source:
                continue
            for index, bit in enumerate(net["bits"]):
                if not constant(bit):
                    self.names[bit].append((name, index if len(net["bits"]) > 1 else None))

        self.driver = {}
        for name, port in top["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if not constant(bit):
                        self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if not constant(bit):
                            self.driver[bit] = (name, port)

        self.elements = {}         # sequential element: domain, output bits, sinks
        self.lock_sources = set()
        self.build_elements()

    def bit_label(self, bit):
        if self.names.get(bit):
            name, index = min(self.names[bit], key=lambda item: (len(item[0]), item[0]))
            return name if index is None else f"{name}[{index}]"
        cell, port = self.driver.get(bit, (None, None))
        return f"{cell}.{port}" if cell else f"net {bit}"

    def register_names(self, bits):
        return {name for bit in bits for name, _ in self.names.get(bit, [])}

    def clock_of(self, bit, what):
        for _ in range(16):
            if constant(bit):
                raise Failure(f"clock of {what} is a constant")
            for name, _ in self.names.get(bit, []):
                if name in self.clock_names:
                    return self.clock_names[name]
            driver = self.driver.get(bit)
            if driver is None:
                raise Failure(f"clock of {what} ({self.bit_label(bit)}) has no driver")
            cell, port = driver
            if cell == "port":
                if port in self.clock_names:
                    return self.clock_names[port]
                raise Failure(f"clock of {what} comes from port {port}, which is no clock of the table")
            kind = self.cells[cell]["type"]
            if kind not in CLOCK_THROUGH:
                raise Failure(f"clock of {what} ({self.bit_label(bit)}) is driven by {kind} {cell}, "
                              f"which is no clock of the table")
            bit = self.cells[cell]["connections"][CLOCK_THROUGH[kind]][0]
        raise Failure(f"clock of {what} could not be traced")

    def add(self, key, domain, outputs, sinks, names=None, storage=(), routed=None, inverted=False):
        self.elements[key] = {"domain": domain, "outputs": outputs, "sinks": sinks,
                              "names": names if names is not None else self.register_names(outputs),
                              "storage": list(storage), "routed": routed or (key, None),
                              "edge": "falling" if inverted else "rising"}
        for bit in outputs:
            self.output_of[bit] = key

    def build_elements(self):
        self.output_of = {}
        self.ram_storage = {}
        pads = {}
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    label = f"{name}[{index}]" if len(port["bits"]) > 1 else name
                    pads[bit] = (f"{label}$tr_io$IOL", "TXDATA0")
        for name, cell in self.cells.items():
            if cell["type"] in ("TRELLIS_IO", "BB", "OB"):
                for pin, routed_pin in IOLOGIC_PINS.items():
                    for bit in cell["connections"].get(pin, []):
                        pads[bit] = (f"{name}$IOL", routed_pin)

        for name, cell in self.cells.items():
            kind, pins, parameters = cell["type"], cell["connections"], cell["parameters"]
            if kind == "TRELLIS_FF":
                domain = self.clock_of(pins["CLK"][0], f"register {name}")
                data = [bit for port in ("DI", "M", "CE") for bit in pins.get(port, [])]
                sinks = [("data", bit) for bit in data]
                mode = "reset" if parameters.get("SRMODE", "LSR_OVER_CE") == "ASYNC" else "data"
                sinks += [(mode, bit) for bit in pins.get("LSR", [])]
                routed = None
                if cell["attributes"].get("ioff_dir") == "output":
                    routed = pads.get(pins["Q"][0])
                self.add(name, domain, pins["Q"], sinks, routed=routed,
                         inverted=parameters.get("CLKMUX") == "INV")
            elif kind in IO_REGISTERS:
                domain = self.clock_of(pins["SCLK"][0], f"I/O register {name}")
                sinks = [("data", bit) for port in IO_REGISTERS[kind] for bit in pins.get(port, [])]
                outputs = [bit for port, bits in pins.items() if re.fullmatch(r"Q\d?", port) for bit in bits]
                self.add(name, domain, outputs, sinks, names={name})
            elif kind in CLOCK_CONTROLS:
                clock_pin, controls = CLOCK_CONTROLS[kind]
                domain = self.clock_of(pins[clock_pin][0], f"clock cell {name}")
                sinks = [("data", bit) for port in controls for bit in pins.get(port, [])]
                self.add(name, domain, [], sinks, names={name})
            elif kind == "TRELLIS_DPR16X4":
                domain = self.clock_of(pins["WCK"][0], f"RAM {name}")
                sinks = [("data", bit) for port in ("DI", "WAD", "WRE") for bit in pins[port]]
                self.add(name + "/write", domain, [], sinks, names={name},
                         inverted=parameters.get("WCKMUX") == "INV")
                self.ram_storage[name] = domain
            elif kind in RAM_PORTS:
                ports = []
                layout = RAM_PORTS[kind]
                if kind == "DP16KD" and 36 in (int(parameters.get("DATA_WIDTH_A", "0"), 2),
                                               int(parameters.get("DATA_WIDTH_B", "0"), 2)):
                    layout = WIDE_DP16KD
                for clock_pin, inputs, outputs, write_enable in layout:
                    if constant(pins[clock_pin][0]):
                        continue
                    domain = self.clock_of(pins[clock_pin][0], f"RAM {name} port {clock_pin}")
                    sinks = [("data", bit) for port, bits in pins.items() if re.fullmatch(inputs, port)
                             for bit in bits]
                    out_bits = [bit for port, bits in pins.items() if outputs and re.fullmatch(outputs, port)
                                for bit in bits if not constant(bit)]
                    writes = write_enable is not None and pins[write_enable] != ["0"]
                    ports.append((clock_pin, domain, sinks, out_bits, writes))
                writers = {domain for _, domain, _, _, writes in ports if writes}
                for clock_pin, domain, sinks, out_bits, _ in ports:
                    names = self.register_names(out_bits) or {name}
                    self.add(f"{name}/{clock_pin}", domain, out_bits, sinks, names=names,
                             storage=[(writer, name) for writer in writers],
                             inverted=parameters.get(f"{clock_pin}MUX") == "INV")
            elif kind == "EHXPLLL":
                for bit in pins.get("LOCK", []):
                    self.lock_sources.add(bit)
            elif kind in COMBINATIONAL:
                if kind in ("MULT18X18D", "ALU54B") and any(
                        value not in ("NONE", "") for key, value in parameters.items()
                        if key.startswith("REG_")):
                    raise Failure(f"{kind} {name} uses its registers, which this check does not model")
            else:
                raise Failure(f"cell {name} of type {kind} is not modelled by this check")

    def inputs_of(self, cell_name, output=None):
        """Input bits that a combinational output depends on, and any RAM storage behind it."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind in ("TRELLIS_IO", "BB", "IB"):
            return [], None
        if kind == "TRELLIS_DPR16X4":
            return cell["connections"]["RAD"], cell_name
        if (kind, output) in OUTPUT_INPUTS:
            return [bit for name in OUTPUT_INPUTS[(kind, output)]
                    for bit in cell["connections"].get(name, [])], None
        return [bit for name, bits in cell["connections"].items()
                if cell["port_directions"].get(name) == "input" for bit in bits], None

    # DATA CONES
    def domains(self):
        """Clock domains that reach each bit through logic, with PLL lock outputs as ASYNC."""
        memo, open_bits = {}, set()
        for start in list(self.driver):
            if start in memo:
                continue
            stack = [start]
            while stack:
                bit = stack.pop()
                if bit in memo:
                    continue
                found, pending = self.bit_sources(bit, memo)
                if found is not None:
                    memo[bit] = found
                    open_bits.discard(bit)
                    continue
                if bit in open_bits or open_bits.intersection(pending):
                    raise Failure(f"combinational loop through {self.bit_label(bit)}")
                open_bits.add(bit)
                stack.append(bit)
                stack.extend(pending)
        self.memo = memo
        return memo

    def bit_sources(self, bit, memo):
        if constant(bit) or bit not in self.driver:
            return frozenset(), []
        if bit in self.lock_sources:
            return frozenset([ASYNC]), []
        if bit in self.output_of:
            return frozenset([self.elements[self.output_of[bit]]["domain"]]), []
        cell, port = self.driver[bit]
        if cell == "port" or self.cells[cell]["type"] not in COMBINATIONAL | {"TRELLIS_DPR16X4"}:
            return frozenset(), []
        inputs, storage = self.inputs_of(cell, port)
        pending = [other for other in inputs if not constant(other) and other not in memo]
        if pending:
            return None, pending
        found = set()
        for other in inputs:
            if not constant(other):
                found |= memo[other]
        if storage:
            found.add(self.ram_storage[storage])
        return frozenset(found), []

    def foreign_sources(self, bit, foreign):
        """Sources of the given domains behind a bit: label to (domain, through logic, launch edge)."""
        found, seen, stack = {}, set(), [(bit, False)]

        def note(label, domain, through_logic, edge=None):
            previous = found.get(label, (domain, False, edge))
            found[label] = (domain, previous[1] or through_logic, edge)

        while stack:
            bit, through_logic = stack.pop()
            if (bit, through_logic) in seen or constant(bit) or bit not in self.driver:
                continue
            seen.add((bit, through_logic))
            if not (self.memo.get(bit, frozenset()) & foreign):
                continue
            if bit in self.lock_sources:
                note(f"{self.driver[bit][0]}.LOCK", ASYNC, through_logic)
                continue
            if bit in self.output_of:
                source = self.elements[self.output_of[bit]]
                note(self.bit_label(bit), source["domain"], through_logic, source["edge"])
                continue
            cell, port = self.driver[bit]
            inputs, storage = self.inputs_of(cell, port)
            if storage and self.ram_storage[storage] in foreign:
                note(f"{storage} (RAM)", self.ram_storage[storage], True)
            stack.extend((other, True) for other in inputs)
        return found


def find_crossings(netlist):
    memo = netlist.domains()
    crossings = []
    for key, element in netlist.elements.items():
        domain = element["domain"]
        groups, edges = defaultdict(dict), defaultdict(set)
        for mode, bit in element["sinks"]:
            foreign = memo.get(bit, frozenset()) - {domain} if not constant(bit) else None
            if not foreign:
                continue
            for label, (source_domain, through_logic, edge) in netlist.foreign_sources(bit, foreign).items():
                group = groups[(mode, source_domain)]
                group[label] = group.get(label, False) or through_logic
                if edge is not None:
                    edges[(mode, source_domain)].add(edge)
        for writer, ram in element["storage"]:
            if writer != domain:
                groups[("storage", writer)][f"{ram} (RAM)"] = True
        for (mode, source_domain), sources in groups.items():
            crossings.append({"key": key, "names": element["names"], "to": domain,
                              "from": source_domain, "mode": mode, "sources": sources,
                              "routed": element["routed"], "edges": edges[(mode, source_domain)]})
    return crossings


# SPECIFICATION TABLE
def read_crossing_table(path, clocks):
    source = Path(path).name
    lines, first_number = section_lines(read_text(path, "specification"), SECTION, source)
    count = sum(1 for line in lines if line.strip() == ".. list-table::")
    if count != 1:
        raise Failure(f"{source}: the '{SECTION}' section must hold exactly one list-table, found {count}")
    rows = parse_list_table(lines, first_number, source)
    header, _ = rows[0]
    if header != COLUMNS:
        raise Failure(f"{source}: crossing table columns must be {', '.join(COLUMNS)}, "
                      f"found {', '.join(header)}")

    table = []
    for cells, where in rows[1:]:
        if len(cells) != len(COLUMNS):
            raise Failure(f"{where}: crossing row has {len(cells)} cells, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, cells))
        # A falling-edge launch is written after the source clock, and every other row launches on
        # the rising edge.
        ends, launch_edge = [], "rising"
        for column in ("From", "To"):
            pattern = r"``(\w+)``( falling)?|any" if column == "From" else r"``(\w+)``|any"
            match = re.fullmatch(pattern, row[column])
            if not match:
                raise Failure(f"{where}: cannot parse the {column} cell '{row[column]}'")
            name = match.group(1)
            if name is not None and name not in clocks and name != ASYNC:
                raise Failure(f"{where}: {name} is no clock of the clock table")
            if column == "From" and match.group(2):
                launch_edge = "falling"
            ends.append(name)
        tokens = re.findall(r"``([^`]+)``", row["Cell"])
        if not tokens or tokens[0] not in FIRST_STAGES:
            raise Failure(f"{where}: the Cell column must start with one of "
                          f"{', '.join(FIRST_STAGES)}, found '{row['Cell']}'")
        kind, instances = tokens[0], tokens[1:]
        if kind == "reset_sync":
            if ends != [None, None]:
                raise Failure(f"{where}: the reset_sync row runs from any clock to any clock")
        elif None in ends or not instances:
            raise Failure(f"{where}: a {kind} row needs both clocks and at least one instance")
        bound = re.fullmatch(r"(skew|delay) under ([\d.]+) ns|none\b.*", row["Bound"])
        if not bound:
            raise Failure(f"{where}: cannot parse the Bound cell '{row['Bound']}'")
        table.append({"from": ends[0], "to": ends[1], "kind": kind, "instances": instances,
                      "bound": bound.group(1),
                      "limit": float(bound.group(2)) if bound.group(2) else None, "where": where,
                      "edge": launch_edge,
                      "label": f"{ends[0] or 'any'}{' falling' if launch_edge == 'falling' else ''} -> "
                               f"{ends[1] or 'any'} {kind} {', '.join(instances)}"})
    return table


def display_name(crossing):
    """The deepest user name of a register, which is the one its own module gave it."""
    names = [name for name in crossing["names"] if "_TRELLIS_" not in name] or sorted(crossing["names"])
    return max(names, key=lambda name: (name.count("."), name)) if names else crossing["key"]


def period(clocks, name):
    return 1000.0 / clocks[name]["megahertz"]


# COMPARISON
def register_pattern(text):
    """A listed register path, in which * stands for any run of characters."""
    return re.compile("".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", text)) + "$")


def match(crossing, table):
    """The table row, stage name and stage type that a crossing enters through, or None."""
    for row in table:
        for direction, ends in (("forward", (row["from"], row["to"])), ("return", (row["to"], row["from"]))):
            if (crossing["from"], crossing["to"]) != ends:
                continue
            for instance in row["instances"]:
                for stage, stage_type in FIRST_STAGES[row["kind"]][direction].items():
                    if row["kind"] == "register":
                        pattern = register_pattern(instance)
                        for name in sorted(crossing["names"]):
                            if pattern.match(name):
                                return row, name, stage_type
                    elif stage.endswith("."):
                        inside = f"{instance}.{stage}"
                        if any(name.startswith(inside) for name in crossing["names"] | {crossing["key"]}):
                            return row, inside[:-1], stage_type
                    elif f"{instance}.{stage}" in crossing["names"]:
                        return row, f"{instance}.{stage}", stage_type
    return None


def compare(netlist, crossings, table, clocks):
    errors = []
    used = defaultdict(int)
    resets = [row for row in table if row["kind"] == "reset_sync"]
    reset_scopes = tuple(f"{scope}." for scope, module in netlist.scopes.items() if module == "reset_sync")

    for row in table:
        if row["kind"] in ("reset_sync", "register"):
            continue
        for instance in row["instances"]:
            module = netlist.scopes.get(instance)
            if module is None:
                errors.append(f"{row['where']}: instance {instance} is not in the netlist")
            elif module != row["kind"]:
                errors.append(f"{row['where']}: {instance} is a {module}, not a {row['kind']}")
        if row["bound"] is not None:
            shorter = min(period(clocks, row["from"]), period(clocks, row["to"]))
            if row["limit"] > shorter + 0.005:
                errors.append(f"{row['where']}: bound {row['limit']} ns is longer than the shorter "
                              f"period of {row['from']} and {row['to']} ({shorter:.2f} ns)")

    for crossing in sorted(crossings, key=lambda item: (item["from"], item["to"], item["key"])):
        target = display_name(crossing)
        sources = ", ".join(sorted(crossing["sources"])[:3]) + (" ..." if len(crossing["sources"]) > 3 else "")
        what = f"{crossing['from']} -> {crossing['to']} into {target} from {sources}"
        if crossing["mode"] == "reset":
            if not any(name.startswith(reset_scopes) for name in crossing["names"] | {crossing["key"]}):
                errors.append(f"asynchronous reset {what} is not released through a reset_sync")
            elif not resets:
                errors.append(f"reset {what}: the table has no reset_sync row")
            else:
                used[resets[0]["where"]] += 1
            continue
        found = match(crossing, table)
        if found is None:
            listed = [instance for row in table for instance in row["instances"]
                      if any(name.startswith(instance + ".") for name in crossing["names"] | {crossing["key"]})]
            if listed:
                errors.append(f"crossing {what} enters {listed[0]} but not through its first stage")
            else:
                errors.append(f"crossing {what} is not in the table")
            continue
        row, stage, stage_type = found
        used[row["where"]] += 1
        for edge in sorted(crossing["edges"] - {row["edge"]}):
            errors.append(f"crossing {what} is launched on the {edge} edge, the row gives {row['edge']}")
        if stage_type == "sync" and any(crossing["sources"].values()):
            errors.append(f"crossing {what} reaches synchronizer {stage} through logic")

    for row in table:
        if not used[row["where"]]:
            errors.append(f"{row['where']}: no crossing of the netlist matches the row {row['label']}")
    return errors, used


# ROUTED BOUNDS
EDGES = {"posedge": "rising", "negedge": "falling"}


def event_clock(event, clocks):
    """The clock and edge of a nextpnr clock event, with an edge of None for <async>."""
    if event == "<async>":
        return ASYNC, None
    match = re.fullmatch(r"(posedge|negedge) (\S+)", event)
    if not match:
        raise Failure(f"cannot parse the clock event '{event}' of the routed report")
    name = match.group(2).replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    for clock, entry in clocks.items():
        if name in (clock, entry["target"]):
            return clock, EDGES[match.group(1)]
    return name, EDGES[match.group(1)]


def read_arrivals(path, clocks):
    """Latest arrival at each cell, by launch clock, then by pin and launch edge."""
    try:
        report = json.loads(read_text(path, "routed report"))
    except json.JSONDecodeError as error:
        raise Failure(f"cannot parse routed report {path}: {error}")
    if "detailed_net_timings" not in report:
        raise Failure(f"{path} has no detailed_net_timings (nextpnr --detailed-timing-report)")
    arrivals = defaultdict(dict)
    for net in report["detailed_net_timings"]:
        launch, edge = event_clock(net["event"], clocks)
        for endpoint in net["endpoints"]:
            delay = endpoint["delay"][-1] if isinstance(endpoint["delay"], list) else endpoint["delay"]
            found = arrivals[(endpoint["cell"], launch)]
            key = (endpoint["port"], edge)
            found[key] = max(found.get(key, delay), delay)
    return arrivals


def launch_arrivals(crossing, arrivals):
    """Latest arrival of one crossing endpoint for each edge of its source clock."""
    cell, pin = crossing["routed"]
    edges = {}
    for (port, edge), delay in arrivals.get((cell, crossing["from"]), {}).items():
        if pin in (None, port):
            edges[edge] = max(edges.get(edge, delay), delay)
    return edges


def routed_bounds(crossings, table, clocks, arrivals):
    lines, failed = [], 0
    for row in table:
        if row["kind"] == "reset_sync":
            continue
        groups = defaultdict(list)
        for crossing in crossings:
            if crossing["mode"] == "reset":
                continue
            found = match(crossing, table)
            if not found or found[0] is not row or found[2] == "storage":
                continue
            groups[found[1]].append((crossing["key"], launch_arrivals(crossing, arrivals)))
        for stage, endpoints in sorted(groups.items()):
            # A launch on the other edge keeps its arrival but loses half a cycle of the budget, so it
            # fails whatever its delay.
            wrong = [(key, edge) for key, edges in endpoints for edge in edges if edge not in (None, row["edge"])]
            if wrong:
                bits = len({key for key, _ in wrong})
                lines.append(f"  {stage}: {bits} of {len(endpoints)} bits launched on the {wrong[0][1]} "
                             f"{row['from']} edge ({wrong[0][0]}), the row gives {row['edge']}: FAIL")
                failed += 1
            missing = [key for key, edges in endpoints if not edges]
            if missing and row["bound"] is None:
                lines.append(f"  {stage}: not timed by nextpnr ({len(missing)} of {len(endpoints)} bits), no bound")
                continue
            if missing:
                lines.append(f"  {stage}: no routed arrival for {len(missing)} of {len(endpoints)} bits "
                             f"({missing[0]}): FAIL")
                failed += 1
                continue
            delays = [max(edges.values()) for _, edges in endpoints]
            skew = max(delays) - min(delays)
            count = f"{len(delays)} bits" if len(delays) > 1 else "1 bit"
            figures = f"{count}, arrival {min(delays):.2f} to {max(delays):.2f} ns, skew {skew:.2f} ns"
            if row["edge"] == "falling" and not wrong:
                figures += " from the falling edge"
            if row["bound"] is None:
                lines.append(f"  {stage}: {figures} (no bound)")
                continue
            value = skew if row["bound"] == "skew" else max(delays)
            verdict = "PASS" if value <= row["limit"] else "FAIL"
            failed += verdict == "FAIL"
            lines.append(f"  {stage}: {figures} against {row['bound']} under {row['limit']:.2f} ns {verdict}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description="Find the clock crossings of the synthesized netlist and "
                                                 "compare them with the specification's crossing table.")
    parser.add_argument("--netlist", default=ROOT / "build" / "synth" / "prach_top.json")
    parser.add_argument("--spec", default=ROOT / "doc" / "specification.rst")
    parser.add_argument("--report", help="nextpnr --report file with --detailed-timing-report, "
                                         "to bound every crossing in the routed delays")
    parser.add_argument("--list", action="store_true", help="print every crossing found")
    args = parser.parse_args()

    try:
        clocks = read_clock_table(args.spec)
        clock_names = {name: name for name in clocks}
        clock_names.update({entry["target"]: name for name, entry in clocks.items()})
        table = read_crossing_table(args.spec, clocks)
        netlist = Netlist(args.netlist, clock_names)
        crossings = find_crossings(netlist)
        errors, used = compare(netlist, crossings, table, clocks)
        bound_lines, bound_failed = [], 0
        if args.report:
            bound_lines, bound_failed = routed_bounds(crossings, table, clocks, read_arrivals(args.report, clocks))
    except Failure as failure:
        print(f"check_crossings: error: {failure}", file=sys.stderr)
        return 1

    if args.list:
        for crossing in sorted(crossings, key=lambda item: (item["from"], item["to"], item["key"])):
            print(f"{crossing['from']:>13} -> {crossing['to']:13} {crossing['mode']:7} "
                  f"{display_name(crossing)} "
                  f"<- {', '.join(sorted(crossing['sources'])[:4])}")
    for row in table:
        print(f"{used[row['where']]:6d} endpoints  {row['label']}")
    if args.report:
        print(f"routed bounds from {args.report}:")
        for line in bound_lines:
            print(line)

    failed = len(errors) + bound_failed
    for message in errors:
        print(f"check_crossings: error: {message}", file=sys.stderr)
    if failed:
        print(f"check_crossings: FAIL ({len(errors)} table errors, {bound_failed} routed checks failed)", file=sys.stderr)
        return 1
    print(f"check_crossings: pass, {len(crossings)} crossing endpoints in the netlist, all through "
          f"the {len(table)} rows of the table" + (", every bound met" if args.report else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
