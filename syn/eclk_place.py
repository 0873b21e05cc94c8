# nextpnr-ecp5 pre-place hook. Puts each link's edge clock on the ECLK index that the pinout gives
# its bank (upper banks 7 and 2 on ECLK0 and CLKDIV0, lower banks 6 and 3 on ECLK1 and CLKDIV1),
# then connects, places and routes the link's CLKDIVF, whose input the pre-pack hook
# (eclk_unhook.py) disconnected.
from collections import deque

LINKS = 4
SYNC = "link[%d].receiver.phy.edge_sync"
DIVIDER = "link[%d].receiver.phy.divider"
INDEX_OF_BANK = {7: 0, 2: 0, 6: 1, 3: 1}
LEFT_BANKS = (6, 7)
DIVIDED_MHZ = 125.0


def fail(message):
    raise RuntimeError("edge clock hook: " + message)


def cell(name, kind):
    if name not in ctx.cells:
        fail("no cell %s in the netlist" % name)
    if ctx.cells[name].type != kind:
        fail("%s is a %s, not a %s" % (name, ctx.cells[name].type, kind))
    return ctx.cells[name]


def basename(wire):
    return str(wire).split("/")[-1]


# The iterators of the Python API are not iterable themselves, so they are stepped by hand.
def each(sequence):
    iterator = iter(sequence)
    result = []
    while True:
        try:
            result.append(next(iterator))
        except StopIteration:
            return result


# BELS BY NAME
bels = {}
for bel in ctx.getBels():
    bels[str(bel)] = bel


def find_bel(side_left, suffix):
    found = []
    for name, bel in bels.items():
        x = name.split("/")[0]
        if name.endswith("/" + suffix) and (x == "X0") == side_left:
            found.append(name)
    if len(found) != 1:
        fail("expected one %s BEL on the %s side, found %s" % (suffix, "left" if side_left else "right", found))
    return found[0]


def find_buffer_bel(bank, index):
    target = "G_BANK%dECLK%d" % (bank, index)
    found = []
    for name, bel in bels.items():
        if ctx.getBelType(bel) != "TRELLIS_ECLKBUF":
            continue
        if basename(ctx.getBelPinWire(bel, "ECLKO")) == target:
            found.append(name)
    if len(found) != 1:
        fail("expected one edge clock buffer driving %s, found %s" % (target, found))
    return found[0]


# DEDICATED ROUTE
# Walk uphill from a user's clock pin to the bank's edge clock, as the packer does for the
# IOLOGIC clock pins, and lock the pips.
def route_from_edge_clock(net, user_wire, targets):
    backtrace = {}
    queue = deque([user_wire])
    seen = {str(user_wire)}
    reached = None
    while queue:
        wire = queue.popleft()
        if basename(wire) in targets:
            reached = wire
            break
        if not ctx.checkWireAvail(wire):
            continue
        for pip in ctx.getPipsUphill(wire):
            source = ctx.getPipSrcWire(pip)
            if str(source) in seen:
                continue
            seen.add(str(source))
            backtrace[str(source)] = pip
            queue.append(source)
    if reached is None:
        fail("no edge clock route from %s to %s" % (user_wire, sorted(targets)))
    cursor = reached
    while str(cursor) in backtrace:
        pip = backtrace[str(cursor)]
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
        cursor = ctx.getPipDstWire(pip)


# EACH LINK
for link in range(LINKS):
    sync = cell(SYNC % link, "ECLKSYNCB")
    divider = cell(DIVIDER % link, "CLKDIVF")

    source = sync.ports["ECLKO"].net
    if source is None:
        fail("%s drives no edge clock" % sync.name)
    promoted = [pair.first for pair in each(ctx.nets) if pair.first.startswith(source.name + "$eclk")]
    if len(promoted) != 1:
        fail("edge clock %s was promoted %d times" % (source.name, len(promoted)))
    eclk = promoted[0]
    bank, packed_index = (int(part) for part in eclk.rsplit("$eclk", 1)[1].split("_"))
    if bank not in INDEX_OF_BANK:
        fail("link %d is in bank %d, which carries no link" % (link, bank))
    index = INDEX_OF_BANK[bank]
    left = bank in LEFT_BANKS

    users = [(user.cell.name, user.port) for user in each(ctx.nets[eclk].users)]
    ctx.ripupNet(eclk)

    ctx.cells[eclk + "$buffer"].setAttr("BEL", find_buffer_bel(bank, index))
    sync.setAttr("BEL", find_bel(left, "ECLKSYNC%d_BK%d" % (index, bank)))
    divider.setAttr("BEL", find_bel(left, "CLKDIV%d" % index))
    ctx.connectPort(eclk, divider.name, "CLKI")
    users.append((divider.name, "CLKI"))

    targets = {"BNK_ECLK%d" % index, "G_BANK%dECLK%d" % (bank, index)}
    for name, port in users:
        bel = bels[str(ctx.cells[name].attrs["BEL"])]
        route_from_edge_clock(ctx.nets[eclk], ctx.getBelPinWire(bel, port), targets)

    divided = divider.ports["CDIVX"].net
    if divided is None:
        fail("%s drives no clock" % divider.name)
    # The packer derived no period for the divider, whose input it did not see, so the
    # divided clock and the global buffer after it are given one here.
    ctx.addClock(divided.name, DIVIDED_MHZ)
    for user in each(divided.users):
        if user.cell.type == "DCCA":
            ctx.addClock(user.cell.ports["CLKO"].net.name, DIVIDED_MHZ)
    print("edge clock hook: link %d in bank %d on ECLK%d (packed on ECLK%d), divider %s"
          % (link, bank, index, packed_index, divider.attrs["BEL"]))
