# nextpnr-ecp5 pre-pack hook. The packer gives the first edge clock of every bank ECLK0 and places
# its CLKDIVF on the divider of the same index without checking that it is free, so two links on
# one side both ask for CLKDIV0. Every link's divider input is disconnected here, which leaves the
# dividers to the pre-place hook (eclk_place.py).
LINKS = 4
DIVIDER = "link[%d].receiver.phy.divider"

for link in range(LINKS):
    name = DIVIDER % link
    if name not in ctx.cells:
        raise RuntimeError("edge clock hook: no cell %s in the netlist" % name)
    if ctx.cells[name].type != "CLKDIVF":
        raise RuntimeError("edge clock hook: %s is a %s, not a CLKDIVF" % (name, ctx.cells[name].type))
    ctx.disconnectPort(name, "CLKI")
