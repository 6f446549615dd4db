#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import BUILD, MACRO_MODELS, CheckError, at_root, prepare, run

BENCH = "tb/melaleuca_ipt_tb.sv"
PATTERNS = ["16", "4"]
COUNTS = re.compile(r"^(\d+) words, (\d+) vertex strobes, (\d+) results, (\d+) OVE, (\d+) OVC checked$", re.M)


def outcome(text):
    """Pass or fail, the figures and the counts of one run of the top-level bench."""
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    counts = COUNTS.search(text)
    return passed, figures, counts.groups() if counts else None


def main():
    parser = argparse.ArgumentParser(description="workload on the netlist at link idle patterns of 1 in 16 and 1 in 4")
    parser.add_argument("design", nargs="?", default="build/own/final.v", help="netlist or database")
    parser.add_argument("--seconds", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bench", help=f"testbench, default {BENCH}")
    parser.add_argument("--cases", help="folder of the cases, default the bench's own")
    arguments = parser.parse_args()
    bench = os.path.abspath(arguments.bench) if arguments.bench else BENCH
    cases = [f"+cases={os.path.abspath(arguments.cases)}"] if arguments.cases else []
    arguments.design, = at_root(arguments.design)
    start = time.time()
    work = os.path.join(BUILD, "idle_patterns")
    try:
        netlist, models, _ = prepare(arguments.design, work)
        objects = os.path.join(work, "obj")
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "melaleuca_ipt_tb", "--Mdir", objects, "-o", "bench", "-j", str(arguments.jobs),
             bench, models, netlist.path] + MACRO_MODELS, arguments.seconds, os.path.join(work, "build.log"))
        built = time.time()
        print(f"idle_patterns: bench built on {netlist.path} in {built - start:.0f} s")
        results = {}
        for pattern in PATTERNS:
            log = os.path.join(work, f"idle{pattern}.log")
            try:
                text = run([os.path.join(objects, "bench"), "+test=workload", "+case=workload", f"+idle={pattern}"]
                           + cases + ["+period_ns=0.943"], arguments.seconds, log)
            except CheckError as error:
                text = open(log).read() if os.path.exists(log) else ""
                if "BENCH" not in text:
                    raise
            results[pattern] = outcome(text)
            passed, figures, counts = results[pattern]
            summary = ", ".join(f"{name} {value}" for name, value in sorted(figures.items())) or "no figures"
            print(f"idle 1 in {pattern}: {'BENCH PASS' if passed else 'BENCH FAIL'}, {summary}, "
                  f"counts {'/'.join(counts) if counts else 'missing'} (log {log})")
    except CheckError as error:
        sys.exit(f"idle_patterns: FAIL {error}")

    failures = []
    for pattern, (passed, figures, counts) in results.items():
        if not passed:
            failures.append(f"the run at 1 in {pattern} did not end with BENCH PASS")
        if not {"latency_cycles", "event_cycles"} <= set(figures):
            failures.append(f"the run at 1 in {pattern} printed no latency or event figure")
        if counts is None:
            failures.append(f"the run at 1 in {pattern} printed no word and result counts")
    first, second = (results[pattern] for pattern in PATTERNS)
    if first[1] != second[1]:
        failures.append(f"figures differ: {first[1]} at 1 in 16, {second[1]} at 1 in 4")
    if first[2] != second[2]:
        failures.append(f"word, vertex, result and drop counts differ: {first[2]} at 1 in 16, {second[2]} at 1 in 4")
    print(f"idle_patterns: {time.time() - start:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"idle_patterns: FAIL {failures[0]}")
    print("idle_patterns: PASS")


if __name__ == "__main__":
    main()
