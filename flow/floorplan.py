# Keep the link's logic beside its bank 6 pins and the Ethernet transmit logic beside bank 7.
ctx.createRectangularRegion("link_left", 2, 36, 40, 92)
ctx.createRectangularRegion("eth_upper_left", 2, 2, 44, 34)

# The pin owner flags of the memory check select each chip's multiplexers, which sit at its pins
# (SDRAM A along the top edge, SDRAM B on the right edge).
ctx.createRectangularRegion("sdram_a_pins", 20, 2, 70, 12)
ctx.createRectangularRegion("sdram_b_pins", 112, 40, 124, 76)

regions = (
    ("u_link.u_frame.", "link_left"),
    ("u_link.u_window.", "link_left"),
    ("u_eth.u_tx.", "eth_upper_left"),
    ("u_eth.u_regs.", "eth_upper_left"),
    ("u_eth.u_mdio.", "eth_upper_left"),
    ("u_bridge.u_check.g_chip[0].pin_owner", "sdram_a_pins"),
    ("u_bridge.u_check.g_chip[1].pin_owner", "sdram_b_pins"),
)

placed = set()
for name, cell in ctx.cells:
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF", "CCU2C", "LUT4", "TRELLIS_SLICE"):
        continue
    for prefix, region in regions:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            placed.add(prefix)
            break

# A renamed register would leave its region empty without a word.
missing = [prefix for prefix, region in regions if prefix not in placed]
if missing:
    raise RuntimeError("floorplan: no cell matches " + ", ".join(missing))
