# nextpnr pre-place script: each delay engine in its own half of the die
#
# Left to HeAP, the two engines spread over most of the die, interleaved with
# each other and the filters, and the router could not clear the overuse in
# between (run 18). Engine 1 keeps the top half with EBR row 22 and the
# multiplier rows 10 and 34, and engine 0 the bottom half with EBR row 70
# and multiplier row 58, which is where HeAP put most of their RAMs anyway.
# Other units may still place inside either region.

REGIONS = {
    "u_core.g_engine[1].": ("engine1", 24, 2, 97, 46),
    "u_core.g_engine[0].": ("engine0", 24, 47, 97, 94),
}

for name, x0, y0, x1, y1 in REGIONS.values():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

constrained = {name: 0 for name, *_ in REGIONS.values()}
for cell_name, cell in ctx.cells:
    for prefix, (name, *_) in REGIONS.items():
        if cell_name.startswith(prefix):
            ctx.constrainCellToRegion(cell_name, name)
            constrained[name] += 1

# a renamed hierarchy would silently leave an engine free
for name, count in constrained.items():
    if count == 0:
        raise RuntimeError(f"regions: no cell of {name} found")
    print(f"regions: {count} cells in {name}")
