# Keep the link's logic beside its bank 6 pins and the Ethernet transmit logic beside bank 7.
ctx.createRectangularRegion("link_left", 2, 36, 40, 92)
ctx.createRectangularRegion("eth_upper_left", 2, 2, 44, 34)

regions = (
    ("u_link.u_frame.", "link_left"),
    ("u_link.u_window.", "link_left"),
    ("u_eth.u_tx.", "eth_upper_left"),
    ("u_eth.u_regs.", "eth_upper_left"),
    ("u_eth.u_mdio.", "eth_upper_left"),
)

for name, cell in ctx.cells:
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF", "CCU2C", "LUT4", "TRELLIS_SLICE"):
        continue
    for prefix, region in regions:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            break

# Hold each SDRAM DQ hand-over flip-flop near the pads it feeds. Its path into the I/O cells
# crosses from clk_mem to clk_mem_rd, which nextpnr reports but does not constrain, so only
# placement bounds it. The region is 13 by 13 tiles around the mean position of the pads, clipped
# to the logic beside the top edge (SDRAM A) or the right edge (SDRAM B).
import re

pads = {}
for name, cell in ctx.cells:
    if cell.type not in ("IOLOGIC", "SIOLOGIC"):
        continue
    x, y = map(int, re.match(r"X(\d+)/Y(\d+)", cell.attrs["BEL"]).groups())
    for port_name, port in cell.ports:
        if port_name not in ("TXDATA0", "TSDATA0") or port.net is None:
            continue
        driver = port.net.driver.cell
        if driver is not None and driver.type == "TRELLIS_FF" and driver.name.startswith(("u_sda_io.", "u_sdb_io.")):
            pads.setdefault(driver.name, []).append((x, y))

for index, (name, locations) in enumerate(sorted(pads.items())):
    x = round(sum(loc[0] for loc in locations) / len(locations))
    y = round(sum(loc[1] for loc in locations) / len(locations))
    region = f"sdram_stage_{index}"
    if y == 0:
        ctx.createRectangularRegion(region, max(x - 6, 2), 2, min(x + 6, 124), 14)
    else:
        ctx.createRectangularRegion(region, x - 14, max(y - 6, 2), x - 2, y + 6)
    ctx.constrainCellToRegion(name, region)

# The stage registers launch on the falling clk_mem edge, so the controller's last write data and
# enable registers reach them in half a cycle. Those registers (and a LUT between, if any) go into
# the region of the stage they feed.
# pybind's cell map iterator cannot stand in a comprehension, so the map is copied in a loop.
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell


def driver_of(cell, port_name):
    for name, port in cell.ports:
        if name == port_name and port.net is not None:
            return port.net.driver.cell
    return None


for index, name in enumerate(sorted(pads)):
    work = [driver_of(cells[name], port) for port in ("M", "DI")]
    lut_seen = False
    while work:
        driver = work.pop()
        if driver is None:
            continue
        if driver.type == "TRELLIS_FF":
            ctx.constrainCellToRegion(driver.name, f"sdram_stage_{index}")
        elif driver.type == "TRELLIS_COMB" and not lut_seen:
            lut_seen = True
            ctx.constrainCellToRegion(driver.name, f"sdram_stage_{index}")
            work += [driver_of(driver, port) for port in ("A", "B", "C", "D")]
