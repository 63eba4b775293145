import sys

import odb

# openroad -python -exit scripts/sram_crossings.py DATABASE
# Counts, for each SRAM of a routed level, the signal nets with wires over it on each layer. The
# SRAM blocks Metal1 to Metal4, so wires there reach its pins, and nets that pass it run higher.

database_path = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]
if not srams:
    sys.exit(f"sram_crossings: no SRAM in {database_path}")

over = {}
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia() or box.getTechLayer() is None:
                continue
            for inst in srams:
                sram = inst.getBBox()
                if box.xMin() < sram.xMax() and box.xMax() > sram.xMin() and box.yMin() < sram.yMax() and box.yMax() > sram.yMin():
                    over.setdefault((inst.getName(), box.getTechLayer().getName()), set()).add(net.getName())

for inst in srams:
    layers = sorted((layer, len(nets)) for (name, layer), nets in over.items() if name == inst.getName())
    text = ", ".join(f"{count} on {layer}" + (" (pin wires)" if layer in ("Metal1", "Metal2", "Metal3", "Metal4") else "")
                     for layer, count in layers) or "none"
    print(f"sram_crossings: {inst.getName()}: nets with wires over it: {text}")
