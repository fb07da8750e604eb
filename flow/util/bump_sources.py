"""Writes the top's supply feed points for sign-off's IR drop check.

usage: openroad -python -exit flow/util/bump_sources.py DATABASE OUTPUT

The chip feeds the engine through a flip-chip bump array of 50 um pitch in
both axes, VDD and VSS alternating in a checkerboard and centred on the die.
A bump's pad is 25 um square and lands on every M9 strap of its own rail
that crosses it, over the whole length that the pad covers. Each such
stretch is written as a row of points a strap's width apart on the strap's
centre line, since sign-off takes a square of the strap's width around each
point. A pad over no strap of its rail feeds the nearest point of one.
"""

import sys

import odb
from openroad import Tech, Design

PITCH = 50.0
PAD = 25.0
LAYER = "M9"

database, output = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

straps = {"VDD": [], "VSS": []}
for name in straps:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"bump_sources: no net {name}")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != LAYER:
                continue
            straps[name].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not straps[name]:
        sys.exit(f"bump_sources: {name} has no {LAYER} strap")


def under_pad(rail, x, y):
    half = PAD / 2 * dbu
    points = []
    for x0, y0, x1, y1 in straps[rail]:
        if x1 < x - half or x0 > x + half or y1 < y - half or y0 > y + half:
            continue
        vertical = y1 - y0 > x1 - x0
        width = x1 - x0 if vertical else y1 - y0
        middle = (x0 + x1) / 2 if vertical else (y0 + y1) / 2
        low = max(y - half, y0) if vertical else max(x - half, x0)
        high = min(y + half, y1) if vertical else min(x + half, x1)
        count = max(1, int((high - low) // width))
        start = (low + high) / 2 - (count - 1) * width / 2
        for index in range(count):
            along = start + index * width
            points.append((middle, along) if vertical else (along, middle))
    return points or [nearest(rail, x, y)]


def nearest(rail, x, y):
    best = None
    for x0, y0, x1, y1 in straps[rail]:
        px = min(max(x, x0), x1)
        py = min(max(y, y0), y1)
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, px, py)
    return best[1], best[2]


sources = {"VDD": [], "VSS": []}
columns = int(die.dx() / dbu / PITCH + 0.5)
rows = int(die.dy() / dbu / PITCH + 0.5)
x0 = die.xMin() + (die.dx() - (columns - 1) * PITCH * dbu) / 2
y0 = die.yMin() + (die.dy() - (rows - 1) * PITCH * dbu) / 2
for row in range(rows):
    for column in range(columns):
        rail = "VDD" if (row + column) % 2 == 0 else "VSS"
        x = round(x0 + column * PITCH * dbu)
        y = round(y0 + row * PITCH * dbu)
        for px, py in under_pad(rail, x, y):
            sources[rail].append((px / dbu, py / dbu))

with open(output, "w") as handle:
    handle.write(f"# written by flow/util/bump_sources.py from the grid in dde_top/{database.split('/')[-1]}\n")
    handle.write(f"# {columns} x {rows} bumps of {PITCH:.0f} um pitch and {PAD:.0f} um pads, VDD and VSS in a checkerboard,\n")
    handle.write("# each pad a row of points a strap's width apart along every strap of its rail under it\n")
    handle.write("[power]\n")
    for rail, points in sources.items():
        text = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        handle.write(f"sources.{rail} = [{text}]\n")
print(f"bump_sources: {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points in {output}")
