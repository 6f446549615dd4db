#!/usr/bin/env python3
import argparse
import sys


def sections(path):
    """The def as text before NETS, the NETS entries by name, the text after, and the VIAS section."""
    with open(path) as source:
        text = source.read()
    start = text.index("\nNETS ") + 1
    end = text.index("END NETS\n", start)
    body = text[start:end]
    header, rest = body.split("\n", 1)
    entries = {}
    order = []
    for chunk in rest.split("\n    - ")[0:]:
        if not chunk.strip():
            continue
        chunk = chunk if chunk.startswith("    - ") else "    - " + chunk
        name = chunk.split()[1]
        entries[name] = chunk.rstrip("\n") + "\n"
        order.append(name)
    vias_start = text.index("\nVIAS ") + 1
    vias_end = text.index("END VIAS\n", vias_start) + len("END VIAS\n")
    return text[:start], header, entries, order, text[end:], text[vias_start:vias_end]


def main():
    parser = argparse.ArgumentParser(description="wiring of the nets routed in the scratch session, put into the placed def")
    parser.add_argument("placed", help="def of the placed and filled block, changed nets without wires")
    parser.add_argument("routed", help="def written by the scratch session")
    parser.add_argument("start", help="def of the start database")
    parser.add_argument("output")
    arguments = parser.parse_args()

    before, header, entries, order, after, vias = sections(arguments.placed)
    _, _, scratch, _, _, routed_vias = sections(arguments.routed)
    # the held nets' wiring stands under SPECIALNETS there, so only the routed nets carry wires here
    routed = {name: entry for name, entry in scratch.items() if "+ ROUTED" in entry}
    _, _, start, _, _, _ = sections(arguments.start)

    # the scratch session's regular nets are the routed ones; its vias include those the router made
    missing = [name for name in routed if name not in entries]
    if missing:
        sys.exit(f"splice: {len(missing)} routed nets are not in the placed block, first {missing[0]}")
    for name, entry in routed.items():
        entries[name] = entry
    before = before.replace(vias, routed_vias)

    with open(arguments.output, "w") as output:
        output.write(before)
        output.write(header + "\n")
        for name in order:
            output.write(entries[name])
        output.write(after)

    # nets whose wiring or pins differ from the start
    changed = sorted(name for name in order if start.get(name) != entries[name])
    added = [name for name in changed if name not in start]
    removed = [name for name in start if name not in entries]
    with open(arguments.output + ".nets", "w") as report:
        for name in changed:
            report.write(f"{'changed' if name in start else 'new'} {name}\n")
        for name in removed:
            report.write(f"removed {name}\n")
    print(f"splice: {len(routed)} nets routed in the scratch session, {len(changed)} nets differ from the start "
          f"({len(added)} new), {len(removed)} start nets removed")


if __name__ == "__main__":
    main()
