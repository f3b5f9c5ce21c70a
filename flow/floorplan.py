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
