# Keep the link's fabric logic beside its bank 6 pins on the left edge.
link_region = "link_left"
ctx.createRectangularRegion(link_region, 2, 36, 40, 92)

for name, cell in ctx.cells:
    if name.startswith("u_link.u_frame.") or name.startswith("u_link.u_window."):
        if cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "CCU2C", "LUT4", "TRELLIS_SLICE"):
            ctx.constrainCellToRegion(name, link_region)
