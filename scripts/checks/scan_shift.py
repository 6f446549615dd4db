#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import BUILD, MACRO_MODELS, CheckError, at_root, cell_pins, evaluate, expression, prepare, run

CHAINS = 16
MARGIN = 64
HERE = os.path.dirname(os.path.abspath(__file__))


def directions(cell, direction):
    return sorted(p for p, a in cell_pins(cell).items() if a.get("direction") == direction)


def shift_inversion(cell, output):
    """1 when a scan flop's output is the complement of SI after a shift edge, from its Liberty."""
    flop = [g for g in cell["groups"] if g["kind"] == "ff"][0]
    state, complement = flop["args"]
    names = set(directions(cell, "input")) | {state, complement}
    next_state = expression(flop["attributes"]["next_state"], names)
    function = expression(cell_pins(cell)[output]["function"], names)
    levels = []
    for value in (0, 1):
        values = {name: 0 for name in names}
        values.update(SE=1, SI=value)
        stored = evaluate(next_state, values)
        values.update({state: stored, complement: 1 - stored})
        levels.append(evaluate(function, values))
    if levels not in ([0, 1], [1, 0]):
        raise CheckError(f"the output {output} of a scan flop does not follow SI in shift")
    return levels[0]


def cell_roles(cells):
    """Buffers, inverters and scan flops by their Liberty functions, with the inversion of each."""
    roles = {}
    for name, cell in cells.items():
        inputs = directions(cell, "input")
        outputs = directions(cell, "output")
        if len(outputs) != 1 or "function" not in cell_pins(cell)[outputs[0]]:
            continue
        if "SI" in inputs and "SE" in inputs:
            roles[name] = ("flop", outputs[0], shift_inversion(cell, outputs[0]))
        elif len(inputs) == 1:
            function = expression(cell_pins(cell)[outputs[0]]["function"], set(inputs))
            levels = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
            if levels in ([0, 1], [1, 0]):
                roles[name] = ("pass", outputs[0], levels[0])
    return roles


def trace_chains(netlist, cells):
    roles = cell_roles(cells)
    loads = {}
    for index, instance in enumerate(netlist.instances):
        role = roles.get(instance.cell)
        if role is None:
            continue
        for pin, bits in instance.pins.items():
            if len(bits) != 1:
                continue
            if role[0] == "flop" and pin == "SI":
                loads.setdefault(bits[0], []).append(index)
            if role[0] == "pass" and pin != role[1]:
                loads.setdefault(bits[0], []).append(index)
    for left, right in netlist.assigns:
        loads.setdefault(right, []).append(left)

    def reach(net, chain):
        """Scan inputs and the scan output behind one net, through buffers and inverters."""
        found, end, queue, seen = [], None, [(net, 0)], set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net == f"scan_out[{chain}]":
                end = inversions
            for load in loads.get(net, []):
                if isinstance(load, str):
                    queue.append((load, inversions))
                    continue
                instance = netlist.instances[load]
                kind, output, inverts = roles[instance.cell]
                if kind == "flop":
                    found.append((load, inversions))
                else:
                    queue.append((instance.pins[output][0], inversions + inverts))
        return found, end

    chains = {}
    member = {}
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops, inversions = [], 0
        while True:
            found, end = reach(net, chain)
            if end is not None and not found:
                inversions += end
                break
            if len(found) != 1 or end is not None:
                where = netlist.instances[flops[-1]].name if flops else f"scan_in[{chain}]"
                raise CheckError(f"chain {chain} breaks after {where}: {len(found)} scan inputs"
                                 f"{' and scan_out' if end is not None else ''} behind it")
            load, path_inversions = found[0]
            if load in member:
                raise CheckError(f"chain {chain} runs into {netlist.instances[load].name}, already on chain {member[load]}")
            member[load] = chain
            flops.append(load)
            instance = netlist.instances[load]
            output = roles[instance.cell][1]
            inversions += path_inversions + roles[instance.cell][2]
            if not instance.pins.get(output):
                raise CheckError(f"chain {chain}: {instance.name} has no {output} net")
            net = instance.pins[output][0]
        chains[chain] = (flops, inversions)
    everyone = [i for i, instance in enumerate(netlist.instances) if roles.get(instance.cell, ("",))[0] == "flop"]
    stray = [netlist.instances[i].name for i in everyone if i not in member]
    if stray:
        raise CheckError(f"{len(stray)} scan flops on no chain, such as {stray[0]}")
    return chains, len(everyone)


def measured_delay(applied, observed):
    """The first delay, and its polarity, at which every later bit at scan_out follows the applied bits."""
    for delay in range(1, len(observed) - MARGIN // 2):
        for flip in (0, 1):
            if all(observed[c] == str(int(applied[c - delay]) ^ flip) for c in range(delay, len(observed))):
                return delay, flip
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("design", nargs="?", default="build/own/final.v", help="netlist or database")
    parser.add_argument("--seconds", type=int, default=900)
    arguments = parser.parse_args()
    arguments.design, = at_root(arguments.design)
    start = time.time()
    work = os.path.join(BUILD, "scan_shift")
    try:
        netlist, models, cells = prepare(arguments.design, work)
        chains, flop_count = trace_chains(netlist, cells)
        longest = max(len(flops) for flops, _ in chains.values())
        cycles = longest + MARGIN
        print(f"scan_shift: {flop_count} scan flops in {netlist.path}, longest chain {longest}, {cycles} shift cycles at 5.0 ns")

        image = os.path.join(work, "scan_shift.vvp")
        os.makedirs(work, exist_ok=True)
        run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", os.path.join(HERE, "scan_shift_tb.sv"),
             models, netlist.path] + MACRO_MODELS, arguments.seconds, os.path.join(work, "compile.log"))
        output = run(["vvp", "-n", image, f"+cycles={cycles}", "+seed=7"], arguments.seconds,
                     os.path.join(work, "simulation.log"))
    except CheckError as error:
        sys.exit(f"scan_shift: FAIL {error}")

    applied, observed = {}, {}
    for line in output.splitlines():
        found = re.match(r"^chain (\d+) (in|out) ([01xz]+)$", line)
        if found:
            side = applied if found.group(2) == "in" else observed
            side[int(found.group(1))] = found.group(3)
    if f"SHIFT DONE {cycles} cycles" not in output or sorted(applied) != list(range(CHAINS)) \
            or sorted(observed) != list(range(CHAINS)):
        sys.exit(f"scan_shift: FAIL the simulation did not report every chain (log {work}/simulation.log)")

    failures = 0
    for chain in range(CHAINS):
        flops, inversions = chains[chain]
        expected = (len(flops), inversions % 2)
        measured = measured_delay(applied[chain], observed[chain])
        checked = cycles - len(flops)
        if measured == expected:
            print(f"chain {chain:2d}: {len(flops):4d} registers, {inversions:4d} inversions, "
                  f"pattern out after {measured[0]} cycles{' inverted' if measured[1] else ''}, {checked} bits matched")
            continue
        failures += 1
        unknown = observed[chain][len(flops):].count("x") + observed[chain][len(flops):].count("z")
        seen = f"out after {measured[0]} cycles{' inverted' if measured[1] else ''}" if measured else "never out"
        print(f"FAIL chain {chain}: {len(flops)} registers and {inversions} inversions in the netlist, "
              f"pattern {seen}, {unknown} unknown bits at scan_out")
    total = sum(len(flops) for flops, _ in chains.values())
    print(f"scan_shift: {total} registers on {CHAINS} chains of {flop_count} scan flops, {time.time() - start:.0f} s")
    if failures:
        sys.exit(f"scan_shift: FAIL on {failures} of {CHAINS} chains")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
