#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import BUILD, MACRO_MODELS, ROOT, CheckError, at_root, prepare, run

sys.path.insert(0, os.path.join(ROOT, "model"))
import melaleuca_model as model

BENCH = "tb/melaleuca_ipt_tb.sv"
CASES = "tests/cases"
CASE = "saturation"
RESULT = r"empty (\d) cone (\d) pass (\d) sum ([0-9a-f]+) order ([0-9a-f]+)"
MISMATCH = re.compile(r"error: case %s: word (\d+): expected RES %s, got %s$" % (CASE, RESULT, RESULT))
COUNTS = re.compile(r"^\d+ words, \d+ vertex strobes, \d+ results, \d+ OVE, \d+ OVC checked$", re.M)


# both threshold tests over the model's sums, whichever test the imported model makes

class Exclusive(model.Block):
    inclusive = False

    def cone_result(self, buffer, cone, z, zvar):
        empty, _, total, order = super().cone_result(buffer, cone, z, zvar)
        axis_phi, axis_tanl = buffer.axes[cone]
        tracks = buffer.tracks[cone]
        keys = [self.track_key(word, slot % 2, axis_phi, axis_tanl, z, zvar) for slot, word in enumerate(tracks)]
        entries = model.sort_keys(keys + [0] * (self.cone_tracks - len(keys)))
        exact = 0
        passes = 0
        for rank, (key, _) in enumerate(entries[:3]):
            exact += model.key_likelihood(key) if key >> 19 else 0
            value = model.saturate(exact)
            threshold = self.shadow_thresholds[rank]
            if not empty and (value >= threshold if self.inclusive else value > threshold):
                passes |= 1 << rank
        return empty, passes, total, order


class Inclusive(Exclusive):
    inclusive = True


def results(kind, lines):
    cone_tracks = 10
    for line in lines:
        parts = line.split()
        if parts[:2] == ["#", "cone_tracks"]:
            cone_tracks = int(parts[2])
    block = kind(cone_tracks)
    try:
        for line in lines:
            block.command(line)
        block.finish()
    except model.ModelError as error:
        raise CheckError(f"the model stops on the {CASE} stimulus: {error}")
    return block.expect_lines()


def by_word(lines):
    found = {}
    for line in lines:
        parts = line.split()
        if parts[0] == "RES":
            found[int(parts[1])] = (int(parts[2]), int(parts[3]), int(parts[4]), int(parts[5], 16), int(parts[6], 16))
    return found


def threshold_items(cases):
    folder = os.path.join(cases, CASE)
    try:
        with open(os.path.join(folder, "stim.txt")) as stim:
            lines = stim.read().splitlines()
        with open(os.path.join(folder, "expect.txt")) as expect:
            wanted = [line.strip() for line in expect if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise CheckError(f"cannot read the {CASE} case: {error}")
    exclusive = results(Exclusive, lines)
    if exclusive != wanted:
        raise CheckError(f"{folder}/expect.txt is not the exclusive test's result of its stimulus")
    exclusive = by_word(exclusive)
    inclusive = by_word(results(Inclusive, lines))
    items = {word: (exclusive[word], inclusive[word]) for word in exclusive if exclusive[word] != inclusive[word]}
    if not items:
        raise CheckError(f"the {CASE} case holds no result that the two threshold tests tell apart")
    return items


def result_of(fields):
    return (int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4], 16))


def judge(text, expect, items):
    """Failures of one run against the expected outcome, and the mismatches found."""
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1].strip() if lines else ""
    errors = [line for line in lines if "] error: " in line]
    mismatches = {}
    others = []
    for line in errors:
        match = MISMATCH.search(line)
        if match:
            fields = match.groups()
            mismatches[int(fields[0])] = (result_of(fields[1:6]), result_of(fields[6:11]), line)
        else:
            others.append(line)
    failures = []
    if expect == "pass":
        if last != "BENCH PASS" or "BENCH FAIL" in text:
            failures.append(f"the run ended with {last!r}, not BENCH PASS")
        return failures, mismatches
    if not last.startswith("BENCH FAIL") or "stopped" in last or not COUNTS.search(text):
        failures.append(f"the run did not end in a completed BENCH FAIL (last line {last!r})")
    for line in others:
        failures.append(f"an error that is no result mismatch: {line}")
    for word, (wanted, got, line) in sorted(mismatches.items()):
        if word not in items:
            failures.append(f"a mismatch away from the threshold items: {line}")
        elif (wanted, got) != items[word]:
            failures.append(f"a mismatch at word {word} that the inclusive test does not give: {line}")
    for word in sorted(set(items) - set(mismatches)):
        failures.append(f"no mismatch at the threshold item of word {word}")
    return failures, mismatches


def main():
    parser = argparse.ArgumentParser(description="saturation case on a netlist, which must pass or fail at the "
                                                 "threshold items")
    parser.add_argument("design", nargs="?", default="build/own/final.v", help="netlist or database")
    parser.add_argument("--expect", choices=("pass", "fail"), required=True)
    parser.add_argument("--bench", help=f"testbench, default {BENCH}")
    parser.add_argument("--cases", help=f"folder of the cases, default {CASES}")
    parser.add_argument("--seconds", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    bench = os.path.abspath(arguments.bench) if arguments.bench else BENCH
    cases = os.path.abspath(arguments.cases) if arguments.cases else CASES
    arguments.design, = at_root(arguments.design)
    start = time.time()
    work = os.path.join(BUILD, "eco_thresholds")
    try:
        items = threshold_items(cases)
        print(f"eco_thresholds: {len(items)} results of {cases}/{CASE} differ between the exclusive and "
              f"inclusive tests, at words {', '.join(str(word) for word in sorted(items))}")
        netlist, models, _ = prepare(arguments.design, work)
        objects = os.path.join(work, "obj")
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "melaleuca_ipt_tb", "--Mdir", objects, "-o", "bench", "-j", str(arguments.jobs),
             bench, models, netlist.path] + MACRO_MODELS, arguments.seconds, os.path.join(work, "build.log"))
        print(f"eco_thresholds: {bench} built on {netlist.path} in {time.time() - start:.0f} s")
        command = [os.path.join(objects, "bench"), f"+case={CASE}", f"+cases={cases}", "+period_ns=0.943"]
        log = os.path.join(work, f"{CASE}.log")
        print(f"eco_thresholds: ran {' '.join(command)} (log {log})")
        try:
            text = run(command, arguments.seconds, log)
        except CheckError:
            text = open(log).read() if os.path.exists(log) else ""
            if "BENCH" not in text:
                raise
    except CheckError as error:
        sys.exit(f"eco_thresholds: FAIL {error}")

    failures, mismatches = judge(text, arguments.expect, items)
    print(f"eco_thresholds: {len(mismatches)} result mismatches, {len(items)} threshold items")
    for word in sorted(mismatches):
        print(mismatches[word][2].split("] ", 1)[-1])
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"eco_thresholds: FAIL with --expect {arguments.expect}: {failures[0]}")
    print(f"eco_thresholds: PASS, the run gave the expected {arguments.expect}")


if __name__ == "__main__":
    main()
