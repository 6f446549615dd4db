#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import BUILD, MACRO_MODELS, CheckError, at_root, prepare, run

CONTROLS = ["trk_ovf_event", "trk_ovf_cone", "res_valid", "ahb_readyout", "ahb_resp"]
HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the control outputs after reset")
    parser.add_argument("design", nargs="?", default="build/own/final.v", help="netlist or database")
    parser.add_argument("--seconds", type=int, default=600)
    arguments = parser.parse_args()
    arguments.design, = at_root(arguments.design)
    start = time.time()
    work = os.path.join(BUILD, "x_after_reset")
    try:
        netlist, models, _ = prepare(arguments.design, work)
        image = os.path.join(work, "x_after_reset.vvp")
        os.makedirs(work, exist_ok=True)
        run(["iverilog", "-g2012", "-o", image, "-s", "x_after_reset_tb", os.path.join(HERE, "x_after_reset_tb.sv"),
             models, netlist.path] + MACRO_MODELS, arguments.seconds, os.path.join(work, "compile.log"))
        output = run(["vvp", "-n", image], arguments.seconds, os.path.join(work, "simulation.log"))
    except CheckError as error:
        sys.exit(f"x_after_reset: FAIL {error}")

    if "X CHECK DONE" not in output:
        sys.exit(f"x_after_reset: FAIL the simulation did not finish (log {work}/simulation.log)")
    failures = []
    for name in CONTROLS:
        known = re.search(rf"^control {name} known for (\d+) cycles$", output, re.M)
        unknown = re.search(rf"^control {name} unknown .*$", output, re.M)
        if known:
            print(f"{name}: known on each of {known.group(1)} clk cycles after both resets")
        elif unknown:
            failures.append(unknown.group(0))
            print(f"FAIL {unknown.group(0)}")
        else:
            failures.append(f"no result for {name}")
            print(f"FAIL no result for {name} (log {work}/simulation.log)")
    print(f"x_after_reset: {netlist.path}, {time.time() - start:.0f} s")
    if failures:
        sys.exit(f"x_after_reset: FAIL on {len(failures)} of {len(CONTROLS)} control outputs")
    print("x_after_reset: PASS")


if __name__ == "__main__":
    main()
