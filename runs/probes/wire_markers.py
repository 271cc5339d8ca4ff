#!/usr/bin/env python3
# Own deck markers by rule, gap and owner

import collections
import sys

import klayout.db as db
import klayout.rdb as rdb

LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

gds, report = sys.argv[1:3]
layout = db.Layout()
layout.read(gds)
database = rdb.ReportDatabase()
database.load(report)


# Name the cells whose shapes lie at an edge's middle, in the marker's own cell
def owners(cell, layer, edge):
    centre = edge.bbox().center()
    probe = db.DBox(centre.x - 0.0005, centre.y - 0.0005, centre.x + 0.0005, centre.y + 0.0005)
    shapes = layout.cell(cell).begin_shapes_rec_touching(layer, probe)
    names = set()
    while not shapes.at_end():
        names.add(layout.cell(shapes.cell_index()).name)
        shapes.next()
    return "+".join(sorted(names)) or "none"


# Count markers by rule, cell, gap, edge lengths and owners
counts = collections.Counter()
places = {}
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    cell = database.cell_by_id(item.cell_id()).name()
    layer = layout.layer(LAYERS[rule.split(".")[0]], 0)
    for value in item.each_value():
        if value.is_edge_pair():
            pair = value.edge_pair()
            key = (rule, cell, f"{pair.distance() * 1000:.1f} nm",
                   f"{pair.first.length() * 1000:.1f}/{pair.second.length() * 1000:.1f} nm",
                   owners(cell, layer, pair.first), owners(cell, layer, pair.second))
        else:
            key = (rule, cell, "-", "-", "-", "-")
        counts[key] += 1
        places.setdefault(key, str(value))

print("count rule cell gap edges owner_first owner_second first_place")
for key, count in counts.most_common():
    print(count, *key, places[key])
