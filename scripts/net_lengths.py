# Routed length of each signal net on each layer, and its via count, from a routed
# database. Run with: openroad -python -no_init scripts/net_lengths.py DB OUT
# Writes one line a net of 50 um and more: name, vias, LAYER=um for each layer.
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
written = 0
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path, shape = odb.dbWirePath(), odb.dbWirePathShape()
        length, vias = {}, 0
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    vias += 1
                    continue
                layer = shape.layer.getName()
                length[layer] = length.get(layer, 0) + max(shape.shape.getDX(), shape.shape.getDY()) / 1000
        if sum(length.values()) < 50:
            continue
        out.write(f"{net.getName()} {vias} " + " ".join(f"{k}={v:.2f}" for k, v in sorted(length.items())) + "\n")
        written += 1
print(f"net_lengths.py: {written} nets written")
if written == 0:
    sys.exit("net_lengths.py: no routed net found")
