import os

import odb
from openroad import Design, Tech

from held_wires import def_patches, hold, wire_shapes

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
threads = os.environ["NUM_CORES"]
logs = os.path.join(os.path.dirname(os.environ["OUTPUT"]), "logs")

tech = Tech()
tech.readLef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
for flavour in ("L", "R", "SL"):
    tech.readLef(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
for macro in ("fakeram7_64x256", "fakeram_256x64", "fakeram_256x128"):
    tech.readLef(os.path.join(platform, "lef", f"{macro}.lef"))
design = Design(tech)
design.readDef(os.environ["INPUT"])
block = design.getBlock()

with open(os.environ["CHANGES"]) as changes:
    rerouted = {line.split(maxsplit=1)[1].strip() for line in changes if line.startswith("rerouted ")}
rerouted = {name[1:-1] if name.startswith("{") else name for name in rerouted}

released = []

patches = def_patches(os.environ["INPUT"])

# the router reaches a cell's pins through v1 and m2 over the cell, so a net with a shape on
# m1, v1 or m2 over a new cell is routed again as well; clock nets are never routed again, since
# their new wires moved the arrival at the reference register of the port budgets
rows = {}
for inst in block.getInsts():
    if inst.getName().startswith("eco_"):
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
row_height = max(y2 - y1 for spans in rows.values() for _, _, y1, y2 in spans)
low_layers = {"M1", "V1", "M2"}


def over_new_cell(layer, x1, y1, x2, y2):
    if layer not in low_layers:
        return False
    for row in rows:
        if row - row_height < y2 and y1 < row + 2 * row_height:
            for low, high, bottom, top in rows[row]:
                if x1 < high and low < x2 and y1 < top and bottom < y2:
                    return True
    return False


# every other net keeps its wires as special wiring with the same shapes, so that the router
# leaves it as it is and routes only the changed nets (eco/held_wires.py: boxes with flush ends)
held = 0
shapes = 0
over_cells = 0
layers = tech.getDB().getTech()
for net in block.getNets():
    name = net.getName()
    wire = net.getWire()
    if net.isSpecial() or name in rerouted or wire is None:
        continue
    found = wire_shapes(wire)
    extra = [("box", layers.findLayer(layer), x1, y1, x2, y2) for layer, x1, y1, x2, y2 in patches.get(name, [])]
    conflict = False
    for item in ([] if net.getSigType() == "CLOCK" else found + extra):
        if item[0] == "via":
            if any(over_new_cell(layer, *item[5:]) for layer in item[4]):
                conflict = True
        elif over_new_cell(item[1].getName(), *item[2:]):
            conflict = True
        if conflict:
            break
    if conflict:
        odb.dbWire_destroy(wire)
        released.append(name)
        over_cells += 1
        continue
    shapes += hold(net, found + extra)
    held += 1
with open(os.environ["OUTPUT"] + ".released", "w") as output:
    for name in released:
        output.write(f"released {name}\n")
print(f"eco route: {over_cells} nets with wires over the new cells routed again too")
left = [net.getName() for net in block.getNets() if not net.isSpecial()]
print(f"eco route: {held} nets held as special wiring ({shapes} shapes), {len(left)} nets to route")
missing = rerouted - set(left)
if missing:
    raise SystemExit(f"eco route: {len(missing)} changed nets are not in the block, first {sorted(missing)[0]}")

# the route stage's layers and settings
for command in [
    f"set_thread_count {threads}",
    "set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)",
    "set_global_routing_layer_adjustment M2 0.40",
    "set_global_routing_layer_adjustment M3-$::env(MAX_ROUTING_LAYER) 0.25",
    f"global_route -congestion_report_file {logs}/6_3_route_congestion.rpt -verbose",
    f"detailed_route -output_drc {logs}/6_3_route_drc.rpt -output_maze {logs}/6_3_route_maze.log -verbose 1",
    f"write_def {os.environ['OUTPUT']}",
]:
    design.evalTclString(command)

# the route fails on any marker that the router leaves
with open(os.path.join(logs, "6_3_route_drc.rpt")) as report:
    markers = report.read().count("violation type:")
print(f"eco route: {markers} violations left by the router")
if markers:
    raise SystemExit(f"eco route: the router left {markers} violations, see {logs}/6_3_route_drc.rpt")
