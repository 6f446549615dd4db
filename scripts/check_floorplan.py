#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
import tempfile

CORE_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT_RATIO = 1.25
SITE_UM = 0.054
ROW_UM = 0.270
# the fixed outline of doc/specification.rst, Floorplan, and the locked goal on die_area_um2
DIE_UM = (202.824, 162.270)
DIE_AREA_MAX_UM2 = 33000.0
HALO_UM = 2.0
NARROW_SLOT_UM = 14.0
CHANNEL_UM = 20.0
REGION_DENSITY = 0.60
LANE_BOUNDARY_UM = 60.0
CHAINS = 16

# name, horizontal place (west edge, east edge or x in core coordinates), row, orientation
MACROS = [
    ("u_buf_a/u_ram", "west", "top", "MY"),
    ("u_buf_b/u_ram", "west", "bottom", "R180"),
    ("u_lane0/u_bs_table/u_ram", 58.0, "top", "MY"),
    ("u_lane1/u_bs_table/u_ram", 58.0, "bottom", "R180"),
    ("u_lane0/u_lr_table/u_ram", 122.0, "top", "R0"),
    ("u_lane1/u_lr_table/u_ram", "east", "bottom", "R0"),
]

PIN_SIDES = [
    (r"^(clk|rst_n|trk_.*)$", "west"),
    (r"^vtx_.*$", "north"),
    (r"^res_.*$", "east"),
    (r"^(hclk|hresetn|ahb_.*)$", "south"),
    (r"^scan_.*$", "south"),
]


def extract(db_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    tech = db.getTech()

    def box(rect):
        return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]

    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def clock_port(iterm):
        net = iterm.getNet()
        while net is not None:
            for bterm in net.getBTerms():
                return bterm.getName()
            source = driver(net)
            if source is None:
                return ""
            inst = source.getInst()
            following = inst.findITerm("CLK") or inst.findITerm("A")
            if following is None:
                return ""
            net = following.getNet()
        return ""

    def source_flops(flop, depth):
        found = []
        nets = [flop.findITerm("D").getNet()]
        seen = set()
        for _ in range(depth):
            following = []
            for net in nets:
                if net is None or net.getId() in seen:
                    continue
                seen.add(net.getId())
                source = driver(net)
                if source is None:
                    continue
                inst = source.getInst()
                if inst.findITerm("SI") is not None:
                    found.append(inst.getName())
                    continue
                if inst.getMaster().isBlock():
                    continue
                following += [i.getNet() for i in inst.getITerms() if i.isInputSignal()]
            nets = following
        return found

    m4 = tech.findLayer("M4")
    tracks = block.findTrackGrid(m4).getGridY()
    facts = {
        "dbu": block.getDbUnitsPerMicron(),
        "die": box(block.getDieArea()),
        "core": box(block.getCoreArea()),
        "m4_tracks": [tracks[0], tracks[1] - tracks[0]],
        "rows": [box(row.getBBox()) for row in block.getRows()],
        "blockages": [box(b.getBBox()) for b in block.getBlockages() if not b.isSoft()],
        "macros": {},
        "cells": [],
        "flops": {},
        "ports": {},
        "chains": {},
    }
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName().replace("\\", "")
        if master.isBlock():
            pins = [box(i.getBBox()) for i in inst.getITerms() if i.getSigType() == "SIGNAL"]
            facts["macros"][name] = {
                "master": master.getName(),
                "orient": inst.getOrient(),
                "box": box(inst.getBBox()),
                "fixed": inst.isFixed(),
                "pins": pins,
            }
            continue
        facts["cells"].append([master.getName(), master.getType(), inst.getPlacementStatus()] + box(inst.getBBox()))
        if inst.findITerm("SI") is not None:
            facts["flops"][name] = {
                "clock": clock_port(inst.findITerm("CLK")),
                "sources": [s.replace("\\", "") for s in source_flops(inst, 4)],
            }
    for bterm in block.getBTerms():
        shapes = []
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                shapes.append([shape.getTechLayer().getName()] + box(shape))
        facts["ports"][bterm.getName()] = {"sig": bterm.getSigType(), "shapes": shapes}

    # a chain may pass buffers and inverters that repair put on its nets
    def scan_loads(net):
        found, ends, nets, seen = [], [], [net], set()
        while nets:
            net = nets.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            ends += [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if iterm.getMTerm().getName() == "SI":
                    found.append(inst)
                elif re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()):
                    nets += [o.getNet() for o in inst.getITerms() if o.isOutputSignal()]
        return found, ends

    for chain in range(CHAINS):
        order = []
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        while len(order) <= len(facts["flops"]):
            loads, ends = scan_loads(net)
            if f"scan_out[{chain}]" in ends:
                order.append("scan_out")
                break
            if len(loads) != 1:
                order.append(f"broken: {len(loads)} scan inputs after {net.getName()}")
                break
            order.append(loads[0].getName().replace("\\", ""))
            net = loads[0].findITerm("QN").getNet()
        facts["chains"][str(chain)] = order

    with open(out_path, "w") as handle:
        json.dump(facts, handle)


def facts_of(db_path):
    with tempfile.TemporaryDirectory() as folder:
        out_path = os.path.join(folder, "facts.json")
        result = subprocess.run(
            ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--extract", db_path, out_path],
            capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(out_path):
            sys.exit(f"check_floorplan: cannot read {db_path}\n{result.stdout}{result.stderr}")
        with open(out_path) as handle:
            return json.load(handle)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def grow(rect, amount):
    return [rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount]


def is_core_cell(cell):
    return cell[1] in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_SPACER", "CORE_ANTENNACELL") and not cell[0].startswith("TAPCELL")


def check_floorplan(facts, failures):
    um = facts["dbu"]
    core = facts["core"]
    width = (core[2] - core[0]) / um
    height = (core[3] - core[1]) / um
    cell_area = sum((c[5] - c[3]) * (c[6] - c[4]) for c in facts["cells"] if is_core_cell(c)) / um / um
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"].values()) / um / um
    utilization = (cell_area + macro_area) / (width * height)
    die = facts["die"]
    die_width = (die[2] - die[0]) / um
    die_height = (die[3] - die[1]) / um
    die_area = die_width * die_height
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um = {die_area:.1f} um2, "
          f"{die_width / die_height:.4f}:1 wide to tall; core {width:.3f} x {height:.3f} um, "
          f"{width / height:.4f}:1, utilization {100 * utilization:.1f}%")
    if abs(die_width - DIE_UM[0]) > 0.0005 or abs(die_height - DIE_UM[1]) > 0.0005:
        failures.append(f"die {die_width:.3f} x {die_height:.3f} um, the fixed outline is {DIE_UM[0]} x {DIE_UM[1]} um")
    if die_area > DIE_AREA_MAX_UM2:
        failures.append(f"die area {die_area:.1f} um2 above {DIE_AREA_MAX_UM2:.0f}")
    # 1.25:1 within one site across and one row up or down
    if abs(die_width - ASPECT_RATIO * die_height) > SITE_UM + ASPECT_RATIO * ROW_UM:
        failures.append(f"die aspect {die_width / die_height:.4f}, {ASPECT_RATIO} within one site and one row expected")
    if abs(utilization - CORE_UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {100 * utilization:.1f}% at the floorplan, "
                        f"{100 * CORE_UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f} expected")


def region_of(edges, x, y):
    if x < edges["link_right"] and edges["link_bottom"] < y < edges["link_top"]:
        return "link"
    if y < edges["lane_boundary"]:
        return "lane1"
    if x >= edges["back_left"]:
        return "back_end"
    return "lane0"


def check_placed(facts, failures):
    um = facts["dbu"]
    core = facts["core"]
    die = facts["die"]
    macros = facts["macros"]
    site = round(0.054 * um)

    # macros
    if sorted(macros) != sorted(name for name, *_ in MACROS):
        failures.append(f"macros {sorted(macros)} differ from the floorplan's six")
        return
    origin, step = facts["m4_tracks"]
    for name, place, row, orient in MACROS:
        macro = macros[name]
        left, bottom, right, top = macro["box"]
        if macro["orient"] != orient:
            failures.append(f"{name} is {macro['orient']}, {orient} expected")
        if not macro["fixed"]:
            failures.append(f"{name} is not fixed")
        if place == "west":
            target = core[0]
        elif place == "east":
            target = core[2] - (right - left)
        else:
            target = core[0] + place * um
        if abs(left - target) > site:
            failures.append(f"{name} at x {(left - core[0]) / um:.3f} um in the core, not at its place")
        gap = core[3] - top if row == "top" else bottom - core[1]
        if not 0 <= gap < step:
            failures.append(f"{name} is {gap / um:.3f} um from the {row} of the core")
        if left < core[0] or bottom < core[1] or right > core[2] or top > core[3]:
            failures.append(f"{name} lies outside the core")
        off_track = [pin for pin in macro["pins"] if ((pin[1] + pin[3]) // 2 - origin) % step]
        if off_track:
            failures.append(f"{name} has {len(off_track)} signal pins off the M4 tracks")

    # halos, narrow slots and channels
    halos = {name: grow(macro["box"], HALO_UM * um) for name, macro in macros.items()}
    for name, halo in halos.items():
        inside = [c for c in facts["cells"] if c[2] != "NONE" and overlap(c[3:7], halo)]
        if inside:
            failures.append(f"{len(inside)} cells lie in the halo of {name}, such as a {inside[0][0]}")
        rows = [row for row in facts["rows"] if overlap(row, halo)]
        if rows:
            failures.append(f"{len(rows)} rows enter the halo of {name}")
    edges = [[core[0] - 1, core[1], core[0], core[3]], [core[2], core[1], core[2] + 1, core[3]],
             [core[0], core[1] - 1, core[2], core[1]], [core[0], core[3], core[2], core[3] + 1]]
    limit = NARROW_SLOT_UM * um
    for first in halos.values():
        for second in list(halos.values()) + edges:
            slots = []
            low, high = max(first[1], second[1]), min(first[3], second[3])
            if high > low and 0 < second[0] - first[2] < limit:
                slots.append([first[2], low, second[0], high])
            if high > low and 0 < first[0] - second[2] < limit:
                slots.append([second[2], low, first[0], high])
            low, high = max(first[0], second[0]), min(first[2], second[2])
            if high > low and 0 < second[1] - first[3] < limit:
                slots.append([low, first[3], high, second[1]])
            if high > low and 0 < first[1] - second[3] < limit:
                slots.append([low, second[3], high, first[1]])
            for slot in slots:
                inside = [c for c in facts["cells"] if c[2] != "NONE" and overlap(c[3:7], slot)]
                if inside:
                    failures.append(f"{len(inside)} cells in a slot narrower than {NARROW_SLOT_UM} um at {[v / um for v in slot]}")
    for name, macro in macros.items():
        left, bottom, right, top = macro["box"]
        east = macro["pins"][0][0] > (left + right) / 2
        reach = core[2] - right if east else left - core[0]
        for other_name, other in macros.items():
            o = other["box"]
            if other_name == name or o[3] <= bottom or o[1] >= top:
                continue
            if east and o[0] >= right:
                reach = min(reach, o[0] - right)
            if not east and o[2] <= left:
                reach = min(reach, left - o[2])
        print(f"channel: {name} {'east' if east else 'west'} {reach / um:.2f} um")
        if reach < CHANNEL_UM * um:
            failures.append(f"{name} has a channel of {reach / um:.2f} um at its pin edge, {CHANNEL_UM} um needed")

    # region densities
    buf_a, buf_b = macros["u_buf_a/u_ram"]["box"], macros["u_buf_b/u_ram"]["box"]
    region_edges = {
        "link_right": macros["u_lane0/u_bs_table/u_ram"]["box"][0],
        "link_bottom": buf_b[3], "link_top": buf_a[1],
        "lane_boundary": core[1] + LANE_BOUNDARY_UM * um,
        "back_left": macros["u_lane0/u_lr_table/u_ram"]["box"][2],
    }
    free = {"link": 0.0, "lane0": 0.0, "lane1": 0.0, "back_end": 0.0}
    used = dict(free)
    cuts = [region_edges["link_right"], region_edges["back_left"]]
    for row in facts["rows"]:
        points = [row[0]] + sorted(c for c in cuts if row[0] < c < row[2]) + [row[2]]
        y = (row[1] + row[3]) / 2
        for left, right in zip(points, points[1:]):
            free[region_of(region_edges, (left + right) / 2, y)] += (right - left) * (row[3] - row[1]) / um / um
    for blockage in facts["blockages"]:
        region = region_of(region_edges, (blockage[0] + blockage[2]) / 2, (blockage[1] + blockage[3]) / 2)
        free[region] -= (blockage[2] - blockage[0]) * (blockage[3] - blockage[1]) / um / um
    for cell in facts["cells"]:
        if cell[2] == "NONE" or cell[1] == "CORE_SPACER":
            continue
        region = region_of(region_edges, (cell[3] + cell[5]) / 2, (cell[4] + cell[6]) / 2)
        used[region] += (cell[5] - cell[3]) * (cell[6] - cell[4]) / um / um
    for region in free:
        density = used[region] / free[region] if free[region] > 0 else 1.0
        print(f"region: {region} {100 * density:.1f}% of {free[region]:.0f} um2")
        if density > REGION_DENSITY:
            failures.append(f"region {region} at {100 * density:.1f}%, {100 * REGION_DENSITY:.0f}% at most")

    # pins
    spans = {
        "trk": (1, buf_b[3], buf_a[1]),
        "vtx": (0, macros["u_lane0/u_bs_table/u_ram"]["box"][2], macros["u_lane0/u_lr_table/u_ram"]["box"][0]),
        "res": (1, macros["u_lane1/u_lr_table/u_ram"]["box"][3], core[3]),
        "ahb": (0, macros["u_lane1/u_bs_table/u_ram"]["box"][2], macros["u_lane1/u_lr_table/u_ram"]["box"][0]),
        "scan": (0, buf_b[2], macros["u_lane1/u_bs_table/u_ram"]["box"][0]),
    }
    for port, data in facts["ports"].items():
        if data["sig"] in ("POWER", "GROUND"):
            layers = {shape[0] for shape in data["shapes"]}
            if layers != {"M9"}:
                failures.append(f"supply pins of {port} on {sorted(layers)}, M9 expected")
            continue
        if len(data["shapes"]) != 1:
            failures.append(f"port {port} has {len(data['shapes'])} pin shapes")
            continue
        layer, left, bottom, right, top = data["shapes"][0]
        side = {left <= die[0]: "west", right >= die[2]: "east", bottom <= die[1]: "south", top >= die[3]: "north"}.get(True)
        expected = next((s for pattern, s in PIN_SIDES if re.match(pattern, port)), None)
        if side != expected:
            failures.append(f"port {port} on the {side} edge, {expected} expected")
        if layer not in (("M4",) if side in ("west", "east") else ("M5",)):
            failures.append(f"port {port} on {layer}")
        prefix = port.split("_")[0]
        if prefix in spans:
            axis, low, high = spans[prefix]
            centre = (left + right) / 2 if axis == 0 else (bottom + top) / 2
            if not low < centre < high:
                failures.append(f"port {port} lies outside its span beside the macros")

    # within a bus the bits follow their index along the edge: x rises on the
    # north and south edges, y on the west and east edges
    buses = {}
    for port, data in facts["ports"].items():
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        if match and data["sig"] not in ("POWER", "GROUND") and len(data["shapes"]) == 1:
            layer, left, bottom, right, top = data["shapes"][0]
            along = (bottom + top) / 2 if layer == "M4" else (left + right) / 2
            buses.setdefault(match.group(1), []).append((int(match.group(2)), along))
    out_of_order = []
    for bus, bits in sorted(buses.items()):
        places = [along for _, along in sorted(bits)]
        if any(b <= a for a, b in zip(places, places[1:])):
            out_of_order.append(bus)
    print(f"pins: {len(buses)} buses, {len(buses) - len(out_of_order)} with their bits in index order")
    for bus in out_of_order:
        failures.append(f"bus {bus} does not have its bits in index order along its edge")


def check_scan(facts, failures):
    flops = facts["flops"]
    seen = {}
    for chain in range(CHAINS):
        order = facts["chains"][str(chain)]
        if not order or order[-1] != "scan_out":
            failures.append(f"chain {chain} does not reach scan_out[{chain}]: {order[-1:] or 'empty'}")
            continue
        members = order[:-1]
        if not members:
            failures.append(f"chain {chain} is empty")
            continue
        clocks = {flops[name]["clock"] for name in members}
        expected = "hclk" if chain == CHAINS - 1 else "clk"
        if clocks != {expected}:
            failures.append(f"chain {chain} holds registers of {sorted(clocks)}, {expected} alone expected")
        last = members[-1]
        if any(flops[source]["clock"] != flops[last]["clock"] for source in flops[last]["sources"]):
            failures.append(f"chain {chain} ends on {last}, which samples the other clock")
        for name in members:
            seen[name] = seen.get(name, 0) + 1
        print(f"chain: {chain} {expected} {len(members)} registers")
    missing = [name for name in flops if seen.get(name) != 1]
    if missing:
        failures.append(f"{len(missing)} scan registers on no chain or on several, such as {missing[0]}")
    plain = [c[0] for c in facts["cells"] if re.match(r"^(DFF|DHL|DLL)", c[0])]
    if plain:
        failures.append(f"{len(plain)} registers without scan, such as a {plain[0]}")


def check_settings(failures):
    settings = {}
    with open("flow/config.mk") as handle:
        for line in handle:
            found = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M7":
        failures.append(f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, M2 to M7 expected")
    with open("flow/parasitics.tcl") as handle:
        layers = re.search(r"set_routing_layers -signal (\S+)", handle.read())
    if not layers or layers.group(1) != "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)":
        failures.append("the flow does not take its signal layers from MIN_ROUTING_LAYER and MAX_ROUTING_LAYER")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--extract":
        extract(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py FLOORPLAN_ODB PLACED_ODB")
    failures = []
    check_floorplan(facts_of(sys.argv[1]), failures)
    placed = facts_of(sys.argv[2])
    check_placed(placed, failures)
    check_scan(placed, failures)
    check_settings(failures)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
