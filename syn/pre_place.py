# nextpnr-ecp5 takes one pre-place hook, so this one runs the edge clock placement and then the
# floorplan, from the top of the repository as the flow does.
for hook in ("syn/eclk_place.py", "syn/floorplan.py"):
    with open(hook) as source:
        exec(compile(source.read(), hook, "exec"))
