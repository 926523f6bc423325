"""Where the detailed router's markers of one iteration lie, and of which kind.

Run with OpenROAD's Python on the routed block and one of the router's marker
reports (make route-markers ITERATION=1 reads the second iteration's; the
router writes none after the first):

    openroad -python -exit scripts/route_markers.py BLOCK.odb REPORT

It prints the markers by kind and layer, by region of the core (beside a
memory macro, beside the keep-out, beside the east or the other edges, and the
rest), each with its count per 1,000 um2 of the region, and the 20 um tiles
with the most markers with their cell density. It is a report and judges
nothing, but a line that it cannot read, an empty report or a missing file
stops it with an error.
"""
import collections
import re
import sys

import odb

TILE = 20.0
BESIDE_MACRO = 5.0
BESIDE_KEEPOUT = 5.0
BESIDE_EDGE = 10.0

HEADER = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
BOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def fail(message):
    print(f"ROUTE MARKERS FAIL {message}")
    sys.exit(1)


def read_markers(path):
    markers = []
    kind = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        found = HEADER.match(line)
        if found:
            kind = found[1]
            continue
        if SOURCES.match(line):
            continue
        found = BOX.match(line)
        if found and kind is not None:
            x1, y1, x2, y2 = (float(value) for value in found.groups()[:4])
            markers.append((kind, found[5], (x1 + x2) / 2, (y1 + y2) / 2))
            kind = None
            continue
        fail(f"{path}:{number}: cannot read '{line}'")
    if not markers:
        fail(f"{path} holds no marker")
    return markers


def distance_to_box(x, y, box):
    x1, y1, x2, y2 = box
    dx = max(x1 - x, 0.0, x - x2)
    dy = max(y1 - y, 0.0, y - y2)
    return max(dx, dy)


def main():
    if len(sys.argv) != 3:
        fail("usage: route_markers.py BLOCK.odb REPORT")
    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        fail(f"cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def microns(rect):
        return (rect.xMin() / unit, rect.yMin() / unit, rect.xMax() / unit, rect.yMax() / unit)

    core = microns(block.getCoreArea())
    macros = [microns(inst.getBBox()) for inst in block.getInsts() if inst.isBlock()]
    keepouts = [microns(blockage.getBBox()) for blockage in block.getBlockages()]
    if not macros:
        fail("the block holds no macro")

    def region(x, y):
        if any(distance_to_box(x, y, box) <= BESIDE_MACRO for box in macros):
            return "beside a macro"
        if any(distance_to_box(x, y, box) <= BESIDE_KEEPOUT for box in keepouts):
            return "beside the keep-out"
        if core[2] - x <= BESIDE_EDGE:
            return "beside the east edge"
        if min(x - core[0], y - core[1], core[3] - y) <= BESIDE_EDGE:
            return "beside another edge"
        return "rest of the core"

    # the area of each region, on a 1 um grid
    area = collections.Counter()
    step = 1.0
    y = core[1] + step / 2
    while y < core[3]:
        x = core[0] + step / 2
        while x < core[2]:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
                area[region(x, y)] += step * step
            x += step
        y += step

    # cell area by tile
    cell_area = collections.Counter()
    for inst in block.getInsts():
        if inst.isBlock() or inst.getMaster().isFiller():
            continue
        box = microns(inst.getBBox())
        tile = (int((box[0] - core[0]) // TILE), int((box[1] - core[1]) // TILE))
        cell_area[tile] += (box[2] - box[0]) * (box[3] - box[1])

    markers = read_markers(sys.argv[2])
    by_kind = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
    by_region = collections.Counter(region(x, y) for _, _, x, y in markers)
    by_tile = collections.Counter((int((x - core[0]) // TILE), int((y - core[1]) // TILE)) for _, _, x, y in markers)

    print(f"{len(markers)} markers in {sys.argv[2]}")
    print("by kind and layer:")
    for (kind, layer), count in by_kind.most_common(15):
        print(f"  {count:7d}  {kind} on {layer}")
    print("by region (markers per 1,000 um2 of the region's free core):")
    for name in ("beside a macro", "beside the keep-out", "beside the east edge", "beside another edge", "rest of the core"):
        size = area[name]
        density = 1000 * by_region[name] / size if size else 0.0
        print(f"  {by_region[name]:7d}  {name:22s} {size:9.0f} um2  {density:6.1f}")
    print(f"tiles of {TILE:.0f} um with the most markers (cell density of the tile):")
    for (column, row), count in by_tile.most_common(12):
        x = core[0] + column * TILE
        y = core[1] + row * TILE
        density = cell_area[(column, row)] / (TILE * TILE)
        print(f"  {count:7d}  x {x:6.1f} to {x + TILE:6.1f}, y {y:6.1f} to {y + TILE:6.1f}  {density:5.1%}")


main()
