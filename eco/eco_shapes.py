# The shapes of the ECO for its picture: the routed wires of the nets that it touched and the spare
# cells that it used, from the ECO's final database, as JSON in microns.
# Run by openroad -python with INPUT (the database), NETS (the touched nets) and OUTPUT.
import json
import os
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["INPUT"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


with open(os.environ["NETS"]) as names:
    touched = [line.strip() for line in names if line.strip()]
wires = []
for name in touched:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"eco_shapes: no net {name}")
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                wires.append(microns(shape.shape))
cells = []
groups = {}
for inst in block.getInsts():
    match = re.fullmatch(r"(spare_\d+_\d+)_\w+", inst.getName())
    if not match:
        continue
    box = microns(inst.getBBox())
    group = groups.setdefault(match.group(1), list(box))
    group[:] = [min(group[0], box[0]), min(group[1], box[1]), max(group[2], box[2]), max(group[3], box[3])]
    if any(it.isOutputSignal() and it.getNet() for it in inst.getITerms()) and "tie" not in inst.getMaster().getName():
        cells.append(box)
used = sorted({re.match(r"(spare_\d+_\d+)_", inst.getName()).group(1) for inst in block.getInsts()
               if re.fullmatch(r"spare_\d+_\d+_\d+", inst.getName())
               and any(it.isOutputSignal() and it.getNet() for it in inst.getITerms())})
if not wires or not cells:
    sys.exit("eco_shapes: no wire or no used spare cell found")
with open(os.environ["OUTPUT"], "w") as out:
    json.dump({"wires": wires, "cells": cells, "groups": [groups[name] for name in used]}, out)
print(f"eco_shapes: {len(wires)} wire segments of {len(touched)} nets, {len(cells)} spare cells in {len(used)} groups")
