"""Held nets of the eco's scratch routing session: a net's routed wiring made special wiring.

The router reads a special wire box as a path along its centre line. A box of shape type NONE gets
an extension of half its width at both ends, so a held line end or patch stood 9 nm longer on M2
and M3 than drawn, and its true corners were hidden from the corner-spacing rule (runs/eco.rst, cause
of the corner-spacing markers). Any other shape type is read with flush ends, the box as it is
drawn, so held boxes are COREWIRE.
"""
import re

import odb

HELD_BOX = "COREWIRE"


def def_patches(path):
    """The patches that the router added to each net: rectangles off a point in the def's NETS."""
    patches = {}
    net = None
    in_nets = False
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                if line.startswith("    - "):
                    net = line.split()[1]
                match = re.search(r"(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
                if match:
                    layer, x, y, dx1, dy1, dx2, dy2 = match.groups()
                    x, y = int(x), int(y)
                    patches.setdefault(net, []).append((layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2)))
    return patches


def wire_shapes(wire):
    """Each via (with its layers and box) and each wire box of a net's wiring."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    found = []
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                found.append(("via", via, x, y, layers, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                found.append(("box", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


def hold(net, shapes, box_type=HELD_BOX):
    """Replaces the net's wiring by special wiring of the same shapes; returns the number of shapes."""
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in shapes:
        if item[0] == "via":
            odb.dbSBox_create(swire, item[1], item[2], item[3], "NONE")
        else:
            odb.dbSBox_create(swire, item[1], *item[2:6], box_type)
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    return len(shapes)
