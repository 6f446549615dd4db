#!/usr/bin/env python3
import os
import re
import subprocess
import sys

SLVT_LIMIT = 0.25
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def count(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"vt_share: FAIL {path} holds no block")
    counts = {}
    physical = 0
    macros = 0
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            continue
        if PHYSICAL.match(master.getName()) or master.getType() in PHYSICAL_TYPES:
            physical += 1
            continue
        found = re.match(r"^.*_ASAP7_75t_(L|R|SL|SRAM)$", master.getName())
        if not found:
            sys.exit(f"vt_share: FAIL cell {master.getName()} has no threshold suffix")
        flavour = FLAVOURS[found.group(1)]
        counts[flavour] = counts.get(flavour, 0) + 1
    return counts, physical, macros


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_share.py DATABASE")
    path = sys.argv[1]
    if not os.path.exists(path):
        sys.exit(f"vt_share: FAIL no {path}")
    try:
        import odb  # noqa: F401
    except ImportError:
        result = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__), path])
        sys.exit(result.returncode)

    counts, physical, macros = count(path)
    cells = sum(counts.values())
    if cells == 0:
        sys.exit(f"vt_share: FAIL no standard cells in {path}")
    # taps and fill are left out, since they would lower the share
    print(f"vt_share: {cells} standard cells in {path}, besides {physical} taps and fill and {macros} macros")
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if flavour in counts:
            print(f"FIGURE {flavour.lower()}_cells {counts[flavour]}")
            print(f"FIGURE {flavour.lower()}_cells_pct {100 * counts[flavour] / cells:.1f}")
    share = counts.get("SLVT", 0) / cells
    if share > SLVT_LIMIT:
        sys.exit(f"vt_share: FAIL SLVT {100 * share:.1f}% of cells, at most {100 * SLVT_LIMIT:.0f}%")
    print("vt_share: PASS")


if __name__ == "__main__":
    main()
