#!/usr/bin/env python3
"""Check that every listed pin of the external interfaces is registered in its I/O cell."""
import argparse
import json
import re
import sys

# PINS PER INTERFACE
# Each entry: top-level port, the registers that must sit in its I/O cell, and the clock they take.
#   out, oe, in   SDR output, output enable and input registers
#   oddr, iddr    DDR output and input cells (ODDRX1F, IDDRX1F, IDDRX2F)
SDRAM_COMMAND = ["cke", "cs_n", "ras_n", "cas_n", "we_n", "ba", "a", "dqm"]

INTERFACES = {
    "SDRAM A": [("sda_clk", {"oddr"}, "clk_mem")]
    + [(f"sda_{name}", {"out"}, "clk_mem") for name in SDRAM_COMMAND]
    + [("sda_dq", {"out", "oe", "iddr"}, "clk_mem")],
    "SDRAM B": [("sdb_clk", {"oddr"}, "clk_mem")]
    + [(f"sdb_{name}", {"out"}, "clk_mem") for name in SDRAM_COMMAND]
    + [("sdb_dq", {"out", "oe", "iddr"}, "clk_mem")],
    "USB FIFO": [
        ("usb_d", {"out", "oe", "in"}, "clk_host"),
        ("usb_rd_n", {"out"}, "clk_host"),
        ("usb_wr_n", {"out"}, "clk_host"),
        ("usb_oe_n", {"out"}, "clk_host"),
        ("usb_rxf_n", {"in"}, "clk_host"),
        ("usb_txe_n", {"in"}, "clk_host"),
    ],
    "RGMII": [
        ("eth_txd", {"oddr"}, "clk_eth_tx"),
        ("eth_tx_ctl", {"oddr"}, "clk_eth_tx"),
        ("eth_txc", {"oddr"}, "clk_eth_tx90"),
        ("eth_rxd", {"iddr"}, "eth_rxc"),
        ("eth_rx_ctl", {"iddr"}, "eth_rxc"),
    ],
    "LVDS link": [("lnk_d_p", {"iddr"}, "clk_link")],
}

IOLOGIC_TYPES = {"IOLOGIC", "SIOLOGIC"}
DDR_MODES = {"IDDRX1_ODDRX1", "IDDRXN", "ODDRXN"}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        modules = data.get("modules", {})
        tops = [m for m in modules.values() if int(str(m.get("attributes", {}).get("top", "0")), 2)]
        if len(tops) != 1:
            raise ValueError(f"{path}: expected one top module, found {len(tops)}")
        top = tops[0]
        self.ports = top.get("ports", {})
        self.cells = top.get("cells", {})
        if not any(cell["type"] == "TRELLIS_IO" for cell in self.cells.values()):
            raise ValueError(f"{path}: no TRELLIS_IO cell, not a packed or routed nextpnr-ecp5 netlist")

        self.names = {}
        for name, net in top.get("netnames", {}).items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or name.startswith("$glbnet$")):
                    self.names[bit] = name

        self.drivers = {}
        self.users = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def pad_cell(self, bit):
        for name, port in self.users.get(bit, []) + [self.drivers.get(bit, (None, None))]:
            if name and port == "B" and self.cells[name]["type"] == "TRELLIS_IO":
                return name
        return None

    def iologic(self, io):
        for port in ("IOLDO", "IOLTO", "O"):
            bit = self.net(io, port)
            for name, _ in self.users.get(bit, []) + [self.drivers.get(bit, (None, None))]:
                if name and self.cells[name]["type"] in IOLOGIC_TYPES:
                    return name
        candidate = io + "$IOL"
        return candidate if candidate in self.cells else None

    def describe(self, bit):
        """Name the cell that drives a net, for the failure message."""
        if bit is None:
            return "nothing"
        name, _ = self.drivers.get(bit, (None, None))
        if name is None:
            return "no driver"
        kind = self.cells[name]["type"]
        return f"fabric flip-flop {name}" if kind == "TRELLIS_FF" else f"{kind} {name}"


def check_pin(netlist, port, index, bit, needs, clock):
    """Return a list of faults of one pin bit."""
    label = f"{port}[{index}]" if len(netlist.ports[port]["bits"]) > 1 else port
    io = netlist.pad_cell(bit)
    if io is None:
        return [f"{label}: no TRELLIS_IO on the pad"]
    io_params = netlist.cells[io]["parameters"]
    iol = netlist.iologic(io)
    params = netlist.cells[iol]["parameters"] if iol else {}
    mode = params.get("MODE", "NONE")
    faults = []

    if "out" in needs and not (io_params.get("DATAMUX_OREG") == "IOLDO" and params.get("OUTREG.OUTREGMODE") == "FF"):
        faults.append(f"{label}: output register is not in the I/O cell, pad driven by "
                      f"{netlist.describe(netlist.net(io, 'I'))}")
    if "oe" in needs and not (io_params.get("TRIMUX_TSREG") == "IOLTO" and params.get("TSREG.OUTREGMODE") == "FF"):
        faults.append(f"{label}: enable register is not in the I/O cell, enable driven by "
                      f"{netlist.describe(netlist.net(io, 'T'))}")
    if "oddr" in needs and not (io_params.get("DATAMUX_ODDR") == "IOLDO" and mode in DDR_MODES
                                and iol and netlist.net(iol, "TXDATA0") is not None):
        faults.append(f"{label}: no DDR output cell, pad driven by {netlist.describe(netlist.net(io, 'I'))}")

    pad_in = netlist.net(io, "O")
    taken = iol is not None and pad_in is not None and netlist.net(iol, "PADDI") == pad_in
    if "in" in needs and not (taken and params.get("FF.INREGMODE") == "FF" and netlist.net(iol, "INFF") is not None):
        fabric = [name for name, _ in netlist.users.get(pad_in, []) if netlist.cells[name]["type"] == "TRELLIS_FF"]
        where = f"taken by fabric flip-flop {fabric[0]}" if fabric else "not registered in the I/O cell"
        faults.append(f"{label}: input register {where}")
    # A DDR input counts when either sample leaves the cell, because the SDRAM DQ use only the
    # falling one (RXDATA1).
    received = iol is not None and any(netlist.net(iol, pin) is not None for pin in ("RXDATA0", "RXDATA1"))
    if "iddr" in needs and not (taken and mode in DDR_MODES and received):
        faults.append(f"{label}: no DDR input cell")

    if iol and not faults:
        clock_net = netlist.names.get(netlist.net(iol, "CLK"), "")
        if not re.search(rf"(^|[$.]){re.escape(clock)}($|[$\[])", clock_net):
            faults.append(f"{label}: I/O cell clock is {clock_net or 'missing'}, expected {clock}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="packed (nextpnr-ecp5 --pack-only --write) or routed netlist JSON")
    parser.add_argument("--only", action="append", help="check only this interface (repeatable)")
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_io_cells: {error}: FAIL")
        return 1

    unknown = sorted(set(args.only or []) - set(INTERFACES))
    if unknown:
        print(f"check_io_cells: no interface named {', '.join(unknown)}: FAIL")
        return 1

    failed = 0
    for interface, pins in INTERFACES.items():
        if args.only and interface not in args.only:
            continue
        faults, count = [], 0
        for port, needs, clock in pins:
            if port not in netlist.ports:
                faults.append(f"{port}: not a port of the netlist")
                continue
            for index, bit in enumerate(netlist.ports[port]["bits"]):
                count += 1
                faults += check_pin(netlist, port, index, bit, needs, clock)
        verdict = "FAIL" if faults else "PASS"
        print(f"{interface:10s} {count:3d} pins, {len(faults)} faults {verdict}")
        for fault in faults:
            print(f"  {fault}")
        failed += bool(faults)

    print(f"io cells: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
