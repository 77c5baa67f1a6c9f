# Run with: openroad -python -no_init compare_wires.py BEFORE.odb AFTER.odb CHANGED [REROUTED]
# CHANGED lists the nets that the ECO changed, REROUTED the nets that its route took up
# besides, one name a line. Every other net must keep exactly its wire and special wire.
import hashlib
import os
import sys

import odb


def read_names(path):
    with open(path) as names:
        return {line.strip() for line in names if line.strip()}


def shape_key(layer, box):
    return (layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())


def wire_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path, shape = odb.dbWirePath(), odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if shape.shape.isVia():
                    via = shape.shape.getTechVia() or shape.shape.getVia()
                    shapes.append(shape_key("via " + via.getName(), box))
                else:
                    shapes.append(shape_key(shape.layer.getName(), box))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append(shape_key("svia " + via.getName(), box))
            else:
                shapes.append(shape_key("s " + box.getTechLayer().getName(), box))
    return sorted(shapes)


def net_hashes(path):
    db = odb.dbDatabase.create()
    if not os.path.isfile(path) or odb.read_db(db, path) is None:
        sys.exit(f"compare_wires.py: FAIL cannot read {path}")
    block = db.getChip().getBlock()
    hashes, counts = {}, {}
    for net in block.getNets():
        shapes = wire_shapes(net)
        hashes[net.getName()] = hashlib.sha1(repr(shapes).encode()).hexdigest()
        counts[net.getName()] = len(shapes)
    return hashes, counts


if len(sys.argv) not in (4, 5):
    sys.exit("compare_wires.py: FAIL usage: BEFORE.odb AFTER.odb CHANGED [REROUTED]")
before, before_counts = net_hashes(sys.argv[1])
after, after_counts = net_hashes(sys.argv[2])
changed = read_names(sys.argv[3])
rerouted = read_names(sys.argv[4]) - changed if len(sys.argv) == 5 else set()
if not changed:
    sys.exit(f"compare_wires.py: FAIL no changed net in {sys.argv[3]}")

failures = []
for name in sorted(changed | rerouted):
    if name not in after:
        failures.append(f"{name} is listed but not in {sys.argv[2]}")
    elif after_counts[name] == 0:
        failures.append(f"{name} is listed but has no wire after the ECO")
held = sorted(set(before) - changed - rerouted)
moved = [name for name in held if after.get(name) != before[name]]
for name in moved:
    if name not in after:
        failures.append(f"{name} was removed")
    else:
        failures.append(f"{name} changed: {before_counts[name]} shapes before, {after_counts[name]} after")
added = sorted(set(after) - set(before) - changed - rerouted)
for name in added:
    failures.append(f"{name} is new and not listed")
same_changed = [name for name in sorted(changed & set(before)) if after.get(name) == before[name]]

print(f"compare_wires.py: {len(before)} nets before, {len(after)} after; "
      f"{len(changed)} changed, {len(rerouted)} rerouted besides, {len(held)} held")
print(f"compare_wires.py: {len(held) - len(moved)} of {len(held)} held nets keep every shape")
for name in same_changed:
    print(f"compare_wires.py: note: changed net {name} kept its wire")
for line in failures[:40]:
    print(f"compare_wires.py: FAIL {line}")
if len(failures) > 40:
    print(f"compare_wires.py: FAIL and {len(failures) - 40} more")
if failures:
    sys.exit(1)
print("compare_wires.py: PASS only the listed nets' wires changed")
