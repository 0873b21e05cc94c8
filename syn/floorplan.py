# nextpnr-ecp5 pre-place hook. Fixes each link's block RAMs and multipliers in the quarter of the
# die next to its pins, links 0 and 1 on the left and 2 and 3 on the right, and leaves the logic
# to the placer, which gathers it around them.
#
# The LFE5U-85F has four block RAM rows (Y22, Y46, Y70, Y82) and three DSP rows (Y10, Y34, Y58),
# 52 sites each, with 28 block RAM columns left of X66 and 24 right of it. A link has 46 block
# RAMs (lane 28, page buffer 4, expression unit 14) and 24 multipliers. An upper link puts its
# lane in the row at Y22 and the rest in the row at Y46 with the multipliers at Y34, a lower link
# its lane at Y82 and the rest at Y70 with the multipliers at Y58. On the right a lane's last four
# block RAMs go to the inner end of the second row. The page buffer takes the end of the row
# against the link's bank. The shared units are not fixed.
#
# Logic regions were tried first. The analytic placer's strict legaliser did not finish its first
# pass with them, because a cell spread outside its region is searched for only near its spread
# position.
import re
from collections import defaultdict

MIDDLE = 66                          # block RAM columns X4-X64 left, X69-X120 right
PLAN = {                             # link: side, lane row, second row, multiplier row
    0: ("left", 22, 46, 34),
    1: ("left", 82, 70, 58),
    2: ("right", 22, 46, 34),
    3: ("right", 82, 70, 58),
}
UNITS = {"aggregation": ("DP16KD", 28), "receiver": ("DP16KD", 4), "expression": ("DP16KD", 14),
         "multipliers": ("MULT18X18D", 24)}


def floorplan_fail(message):
    raise RuntimeError("floorplan: " + message)


# The iterators of the Python API are not always iterable themselves, so they are stepped by hand.
def steps(sequence):
    try:
        iterator = iter(sequence)
    except TypeError:
        iterator = sequence
    result = []
    while True:
        try:
            result.append(next(iterator))
        except StopIteration:
            return result


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# FREE SITES BY ROW AND SIDE
# Each list runs from the die's edge towards the middle.
sites = defaultdict(list)
for bel in steps(ctx.getBels()):
    kind = str(ctx.getBelType(bel))
    if kind not in ("DP16KD", "MULT18X18D") or not ctx.checkBelAvail(bel):
        continue
    loc = ctx.getBelLocation(bel)
    side = "left" if loc.x < MIDDLE else "right"
    sites[(kind, loc.y, side)].append((loc.x, str(bel)))
for (kind, y, side), row in sites.items():
    row.sort(reverse=(side == "right"))


def take(kind, y, side, count, inner_end=False):
    row = sites[(kind, y, side)]
    if len(row) < count:
        floorplan_fail("%d free %s at Y%d on the %s, %d needed" % (len(row), kind, y, side, count))
    chosen = row[len(row) - count:] if inner_end else row[:count]
    for site in chosen:
        row.remove(site)
    return [name for x, name in chosen]


# CELLS OF EACH LINK
found = defaultdict(list)
for pair in ctx.cells:
    match = re.match(r"link\[(\d)\]\.(\w+)\.", pair.first)
    if match is None or pair.second.type not in ("DP16KD", "MULT18X18D"):
        continue
    unit = match.group(2)
    if pair.second.type == "MULT18X18D":
        unit = "multipliers"
    found[(int(match.group(1)), unit)].append(pair.first)


# The lane's blocks go in bit order with the two banks of a block side by side, so that each
# slot's logic has its block RAMs together.
def lane_order(name):
    match = re.search(r"bank\[(\d)\]\.block\[(\d+)\]", name)
    if match is None:
        floorplan_fail("lane block RAM %s is not named by bank and block" % name)
    return (int(match.group(2)), int(match.group(1)))


# PLACEMENT
for link, (side, lane_row, second_row, multiplier_row) in sorted(PLAN.items()):
    for unit, (kind, count) in UNITS.items():
        if len(found[(link, unit)]) != count:
            floorplan_fail("link %d has %d %s in its %s, %d expected"
                           % (link, len(found[(link, unit)]), kind, unit, count))

    lane = sorted(found[(link, "aggregation")], key=lane_order)
    first = min(len(sites[("DP16KD", lane_row, side)]), 28)
    lane_sites = take("DP16KD", lane_row, side, first)
    lane_sites += take("DP16KD", second_row, side, 28 - first, inner_end=True)

    page_buffer = sorted(found[(link, "receiver")], key=natural)
    expression = sorted(found[(link, "expression")], key=natural)
    multipliers = sorted(found[(link, "multipliers")], key=natural)
    cells = lane + page_buffer + expression + multipliers
    bels = lane_sites + take("DP16KD", second_row, side, 4) + take("DP16KD", second_row, side, 14) \
        + take("MULT18X18D", multiplier_row, side, 24)

    for name, bel in zip(cells, bels):
        ctx.cells[name].setAttr("BEL", bel)
    print("floorplan: link %d on the %s, lane at Y%d (%d) and Y%d (%d), page buffer and expression "
          "unit at Y%d, multipliers at Y%d" % (link, side, lane_row, first, second_row, 28 - first,
                                                 second_row, multiplier_row))
