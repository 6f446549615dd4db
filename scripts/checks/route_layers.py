#!/usr/bin/env python3
import os
import subprocess
import sys

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# pin access drops from m2 to the cell pins on m1
PIN_LAYER = "M1"


def wire_lengths(path):
    """Signal wire length and via count on each layer, from the routed wires of the database."""
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    lengths = {}
    vias = {}
    routed = 0
    decoder = odb.dbWireDecoder()
    starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder.begin(wire)
        layer, point = None, None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in starts:
                layer, point = decoder.getLayer().getName(), None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                here = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if point is not None:
                    length = (abs(here[0] - point[0]) + abs(here[1] - point[1])) / um
                    lengths[layer] = lengths.get(layer, 0.0) + length
                point = here
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                key = f"{bottom}-{top}"
                vias[key] = vias.get(key, 0) + 1
                layer = top if layer == bottom else bottom
            elif opcode == odb.dbWireDecoder.RECT:
                lengths.setdefault(layer, 0.0)
    return routed, lengths, vias


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: route_layers.py DATABASE")
    path = sys.argv[1]
    if not os.path.exists(path):
        sys.exit(f"route_layers: FAIL no {path}")
    try:
        import odb  # noqa: F401
    except ImportError:
        result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__), path])
        sys.exit(result.returncode)

    routed, lengths, vias = wire_lengths(path)
    if not routed:
        sys.exit(f"route_layers: FAIL no routing in the database {path}")
    print(f"route_layers: {routed} routed signal and clock nets in {path}")
    for layer, length in sorted(lengths.items()):
        print(f"FIGURE wire_length_{layer}_um {length:.0f}")
    for pair, count in sorted(vias.items()):
        print(f"vias {pair}: {count}")
    failures = [f"{length:.1f} um of signal wire on {layer}, only {' '.join(SIGNAL_LAYERS)} allowed"
                for layer, length in lengths.items() if layer not in SIGNAL_LAYERS and layer != PIN_LAYER]
    stray_vias = [pair for pair in vias if not all(side in SIGNAL_LAYERS + [PIN_LAYER] for side in pair.split("-"))]
    failures += [f"{vias[pair]} signal vias {pair}" for pair in stray_vias]
    if lengths.get(PIN_LAYER, 0.0) > 0:
        print(f"note: {lengths[PIN_LAYER]:.1f} um of signal wire on {PIN_LAYER}, taken as pin access")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"route_layers: FAIL signal wires outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    print("route_layers: PASS")


if __name__ == "__main__":
    main()
