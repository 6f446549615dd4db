#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import BUILD, CheckError, at_root, run

CLOCKS = ["clk", "hclk"]
TREE_FANOUT = 64
HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser(description="insertion delay and port register skew of the built clock tree at SS")
    parser.add_argument("database", nargs="?", default="build/flow/final.odb")
    parser.add_argument("--seconds", type=int, default=1200)
    arguments = parser.parse_args()
    arguments.database, = at_root(arguments.database)
    start = time.time()
    if not os.path.exists(arguments.database):
        sys.exit(f"clock_tree: FAIL no {arguments.database}")
    log = os.path.join(BUILD, "clock_tree", "openroad.log")
    environment = {"INPUT": arguments.database, "NUM_CORES": "4",
                   "MIN_ROUTING_LAYER": "M2", "MAX_ROUTING_LAYER": "M7"}
    try:
        output = run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "clock_tree.tcl")],
                     arguments.seconds, log, environment)
    except CheckError as error:
        sys.exit(f"clock_tree: FAIL {error}")

    failures = []
    for line in output.splitlines():
        if line.startswith("clock_tree: "):
            print(line)
    for clock in CLOCKS:
        network = re.search(rf"^network {clock} cells (\d+) on_port (\d+) largest_fanout (\d+) net (\S+)$", output, re.M)
        if not network:
            sys.exit(f"clock_tree: FAIL no clock network reported for {clock} (log {log})")
        cells, on_port, largest, net = int(network.group(1)), int(network.group(2)), int(network.group(3)), network.group(4)
        print(f"{clock}: {cells} buffers, inverters and clock gates, largest clock net {net} with {largest} sinks")
        if on_port:
            failures.append(f"no clock tree in the database: the {clock} port drives {on_port} registers or clock gates directly")
        elif largest > TREE_FANOUT:
            failures.append(f"no clock tree in the database: {net} drives {largest} clock sinks")

    figures = {}
    for clock in CLOCKS:
        for group, name in (("registers", "insertion"), ("port_registers", "port")):
            found = re.search(rf"^arrival {clock} {group} count (\d+) min (\S+) mean (\S+) max (\S+)$", output, re.M)
            if not found:
                sys.exit(f"clock_tree: FAIL no clock arrivals for the {clock} {group} (log {log})")
            low, mean, high = (float(found.group(i)) for i in (2, 3, 4))
            if name == "insertion":
                figures[f"{clock}_insertion_min_ps"] = low
                figures[f"{clock}_insertion_mean_ps"] = mean
                figures[f"{clock}_insertion_max_ps"] = high
                figures[f"{clock}_registers"] = int(found.group(1))
                register_mean = mean
            else:
                figures[f"{clock}_port_registers"] = int(found.group(1))
                figures[f"{clock}_port_skew_ps"] = high - low
                figures[f"{clock}_port_offset_ps"] = max(high - register_mean, register_mean - low)
        macros = re.search(rf"^arrival {clock} macros count (\d+) min (\S+) mean (\S+) max (\S+)$", output, re.M)
        if macros:
            figures[f"{clock}_macro_insertion_min_ps"] = float(macros.group(2))
            figures[f"{clock}_macro_insertion_max_ps"] = float(macros.group(4))
    for name, value in figures.items():
        print(f"FIGURE {name} {value:.1f}" if isinstance(value, float) else f"FIGURE {name} {value}")
    print(f"clock_tree: rising-edge arrivals at SS with propagated clocks, midway between early and late, "
          f"{time.time() - start:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"clock_tree: FAIL {failures[0]}")
    print("clock_tree: PASS")


if __name__ == "__main__":
    main()
