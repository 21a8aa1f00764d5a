# Wiring of every net that the ECO did not route, the release's against the ECO's (openroad -python)
import sys

import odb


def wire_data(net):
    wire = net.getWire()
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.count())]


def special_data(net):
    shapes = []
    for swire in net.getSWires():
        boxes = []
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                boxes.append(("via", via.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              box.getWireShapeType()))
            else:
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              box.getWireShapeType()))
        shapes.append((swire.getWireType(), boxes))
    return shapes


def pins(net):
    return sorted([iterm.getName() for iterm in net.getITerms()] + [bterm.getName() for bterm in net.getBTerms()])


def block_of(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


release_path, eco_path, routed_path = sys.argv[1:4]
with open(routed_path) as routed_file:
    routed = set(line.strip() for line in routed_file if line.strip())
release = block_of(release_path)
eco = block_of(eco_path)

differences = []
compared = 0
release_names = set()
for net in release.getNets():
    name = net.getName()
    release_names.add(name)
    if name in routed:
        continue
    other = eco.findNet(name)
    if other is None:
        differences.append(f"{name}: missing in the ECO's database")
        continue
    compared += 1
    if net.isSpecial() != other.isSpecial():
        differences.append(f"{name}: special {net.isSpecial()} in the release, {other.isSpecial()} in the ECO")
    before = wire_data(net)
    after = wire_data(other)
    if before != after:
        if before is None or after is None:
            differences.append(f"{name}: wire {'added' if before is None else 'removed'}")
        else:
            first = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                         min(len(before), len(after)))
            differences.append(f"{name}: wire differs from entry {first} ({len(before)} entries in the release, "
                               f"{len(after)} in the ECO)")
    if special_data(net) != special_data(other):
        differences.append(f"{name}: special wires differ")
    # New cells join the supply nets by their rails
    if net.getSigType() not in ("POWER", "GROUND") and pins(net) != pins(other):
        differences.append(f"{name}: pins differ, so the net needs routing")

added = 0
for net in eco.getNets():
    name = net.getName()
    if name in release_names:
        continue
    added += 1
    if name not in routed and (net.getWire() is not None or len(net.getSWires()) > 0):
        differences.append(f"{name}: new net with wire that the ECO did not route")

for line in differences[:20]:
    print(f"  {line}")
if differences:
    print(f"ROUTE COMPARE FAIL: {len(differences)} differences in {compared} unchanged nets")
    sys.exit(1)
print(f"ROUTE COMPARE PASS: {compared} unchanged nets identical, {len(routed)} routed nets left out, "
      f"{added} nets new in the ECO")
