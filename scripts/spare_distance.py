#!/usr/bin/env python3
"""Spare cell clusters of a routed top and the farthest top cell from its nearest cluster.

Run with: openroad -python -no_splash -exit scripts/spare_distance.py LAYOUT.odb
"""

import collections
import math
import re
import sys

import odb

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    if len(sys.argv) != 2:
        print("usage: spare_distance.py LAYOUT.odb")
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    clusters = collections.defaultdict(list)
    cells = []
    mix = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()):
            continue
        box = inst.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)
        match = re.match(r"spare_(\d+)_", inst.getName())
        if match:
            clusters[int(match.group(1))].append(centre)
            mix[master.getName()] += 1
        else:
            cells.append((inst.getName(), centre))
    if not clusters:
        print("spare distance: ERROR no spare_* cells in the layout")
        return 1

    centres = {number: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for number, points in clusters.items()}
    farthest = max(((min(math.dist(centre, other) for other in centres.values()), name, centre)
                    for name, centre in cells), key=lambda item: item[0])
    spares = sum(mix.values())

    print(f"top cells (no fill, decap or tap, spares aside): {len(cells)}")
    print(f"spare cells: {spares} in {len(clusters)} clusters, {100 * spares / len(cells):.2f}% of the top cells")
    for master, count in sorted(mix.items()):
        print(f"  {master}: {count}")
    for number in sorted(centres):
        x, y = centres[number]
        print(f"  cluster {number}: {len(clusters[number])} cells at ({x:.1f}, {y:.1f}) um")
    distance, name, (x, y) = farthest
    print(f"farthest top cell from its nearest cluster: {distance:.1f} um ({name} at ({x:.1f}, {y:.1f}) um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
