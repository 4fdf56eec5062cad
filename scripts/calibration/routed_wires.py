# ----------------------------------------------------------------------------
# routed_wires.py  Routed length per layer of every net
# ----------------------------------------------------------------------------

import os
import sys
import odb

layers = [f"M{index}" for index in range(1, 10)]
cut_ohms = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
            "V6": 8.2, "V7": 8.2, "V8": 6.3, "V9": 6.3}

database = odb.dbDatabase.create()
database = odb.read_db(database, os.environ["ODB"])
block = database.getChip().getBlock()
units = block.getDefUnits()

output = open(sys.argv[1], "w")
output.write("net,kind,fanout,length," + ",".join(layers) + ",vias,via_ohms\n")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    # Clock nets are those with a clock pin among their loads.
    clock = net.getSigType() == "CLOCK"
    fanout = 0
    for iterm in net.getITerms():
        if iterm.isInputSignal() or iterm.getIoType() == "INPUT":
            fanout += 1
            if iterm.getMTerm().getName() in ("CLK", "clk"):
                clock = True
    lengths = dict.fromkeys(layers, 0.0)
    vias = 0
    via_ohms = 0.0
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                cut = next((box.getTechLayer().getName() for box in via.getBoxes()
                            if box.getTechLayer() and box.getTechLayer().getType() == "CUT"), "")
                vias += 1
                via_ohms += cut_ohms.get(cut, 0.0)
            else:
                dx = shape.xMax() - shape.xMin()
                dy = shape.yMax() - shape.yMin()
                lengths[piece.layer.getName()] += (max(dx, dy) - min(dx, dy)) / units
    total = sum(lengths.values())
    output.write(f"{net.getName()},{'clock' if clock else 'signal'},{fanout},{total:.3f},"
                 + ",".join(f"{lengths[layer]:.3f}" for layer in layers)
                 + f",{vias},{via_ohms:.1f}\n")
output.close()
