#!/usr/bin/env python3
"""New markers of each variant against the start def; fails unless NONE adds corner-spacing markers
and the variant of eco/route.py adds none."""
import sys

folder = sys.argv[1]


def markers(name):
    with open(f"{folder}/{name}/check.rpt.lines") as lines:
        return {line.strip() for line in lines if line.strip()}


start = markers("start")
new = {}
for variant in ("NONE", "COREWIRE"):
    found = markers(variant)
    new[variant] = sorted(found - start)
    rules = {}
    for line in new[variant]:
        rule = line.split(" | ")[0]
        rules[rule] = rules.get(rule, 0) + 1
    print(f"held ends: shape type {variant}: {len(found)} markers, {len(new[variant])} not in the start def "
          f"({', '.join(f'{count} {rule}' for rule, count in sorted(rules.items())) or 'none'})")
    for line in new[variant]:
        print(f"  {line}")
print(f"held ends: the start def has {len(start)} markers")
if not any(line.startswith("Corner Spacing") for line in new["NONE"]):
    sys.exit("held ends: FAIL, shape type NONE added no corner-spacing marker")
if new["COREWIRE"]:
    sys.exit("held ends: FAIL, shape type COREWIRE added markers")
print("held ends: PASS, held boxes of type NONE hide true line ends from the router, and COREWIRE does not")
