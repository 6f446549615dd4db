"""Scratch route of a window of nets on a routed def, every other net held as special wiring.

The held nets are made special by eco/held_wires.py, as eco/route.py makes them, but with their
wire boxes of the shape type that SHAPE names. The nets whose pins' box centres lie in the middle
ninth of the die are unrouted and routed again. Writes OUT/placed.def (the window's nets without
wires) and OUT/scratch.def.
"""
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from held_wires import def_patches, hold, wire_shapes  # noqa: E402

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
tech = Tech()
tech.readLef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
for flavour in ("L", "R", "SL"):
    tech.readLef(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
design = Design(tech)
design.readDef(os.environ["INPUT"])
block = design.getBlock()
out = os.environ["OUT"]
shape_type = os.environ["SHAPE"]

patches = def_patches(os.environ["INPUT"])
die = block.getDieArea()
x1, x2 = die.xMin() + die.dx() // 3, die.xMin() + 2 * die.dx() // 3
y1, y2 = die.yMin() + die.dy() // 3, die.yMin() + 2 * die.dy() // 3
window = set()
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    box = net.getTermBBox()
    if x1 < (box.xMin() + box.xMax()) // 2 < x2 and y1 < (box.yMin() + box.yMax()) // 2 < y2:
        window.add(net.getName())
for net in block.getNets():
    if net.getName() in window:
        odb.dbWire_destroy(net.getWire())
design.evalTclString(f"write_def {out}/placed.def")

layers = tech.getDB().getTech()
held = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in window or net.getWire() is None:
        continue
    found = wire_shapes(net.getWire())
    found += [("box", layers.findLayer(layer), *box) for layer, *box in patches.get(net.getName(), [])]
    hold(net, found, shape_type)
    held += 1
print(f"held ends: {len(window)} nets routed again, {held} held with wire boxes of shape type {shape_type}")
for command in ["set_thread_count 4", "set_routing_layers -signal M2-M7", "global_route",
                f"detailed_route -output_drc {out}/route_drc.rpt -verbose 0", f"write_def {out}/scratch.def"]:
    design.evalTclString(command)
with open(f"{out}/route_drc.rpt") as report:
    print(f"held ends: the router left {report.read().count('violation type:')} violations")
