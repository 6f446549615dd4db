#!/usr/bin/env python3
import glob
import gzip
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join("build", "own")
MACROS = {"fakeram7_64x256", "fakeram_256x64", "fakeram_256x128"}
MACRO_MODELS = ["sim/fakeram7_64x256.sv", "sim/fakeram_256x64.sv", "sim/fakeram_256x128.sv"]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]


class CheckError(Exception):
    pass


def library_files():
    files = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*")))
            if not found:
                raise CheckError(f"no {group} {threshold} SS Liberty under {PLATFORM}/lib/NLDM")
            files.append(found[0])
    return files


# liberty

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<open>\w+)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*;?[ \t]*(?=\n|\}|$)'
    r'|(?P<complex>\w+)\s*\([^)]*\)\s*;?'
    r'|/\*.*?\*/)', re.S)


def parse_group(text, start):
    """Parse the group body that begins after the '{' at start; return (node, end)."""
    node = {"attributes": {}, "groups": []}
    position = start
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"unparsed Liberty text near: {text[position:position + 80]!r}")
        position = match.end()
        if match.group("close"):
            return node, position
        if match.group("open"):
            child, position = parse_group(text, position)
            child["kind"] = match.group("open")
            child["args"] = [a.strip().strip('"') for a in match.group("args").split(",") if a.strip()]
            node["groups"].append(child)
        elif match.group("name"):
            node["attributes"][match.group("name")] = match.group("value").strip().strip('"')


def read_cells(names):
    """Liberty groups of the named cells, from the SS libraries of the three thresholds."""
    wanted = set(names)
    cells = {}
    header = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
    for path in library_files():
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read().replace("\\\n", " ")
        for match in header.finditer(text):
            if match.group(1) in wanted and match.group(1) not in cells:
                cells[match.group(1)], _ = parse_group(text, match.end())
    return cells


def expression(function, names):
    """Liberty boolean function as a Verilog expression."""
    tokens = re.findall(r'[A-Za-z_]\w*|[01]|[!*+^&|()\']|\S', function)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r'^[A-Za-z_]\w*$|^[01]$|^\($|^!$', token)
        if previous in ("operand", ")") and operand_start:
            out.append("&")
        if re.match(r'^[A-Za-z_]\w*$', token):
            if token not in names:
                raise CheckError(f"function {function!r} names {token}, which the cell does not have")
            out.append(token)
            previous = "operand"
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
            previous = "operand"
        elif token == "!":
            out.append("~")
            previous = "!"
        elif token in ("*", "&"):
            out.append("&")
            previous = "op"
        elif token in ("+", "|"):
            out.append("|")
            previous = "op"
        elif token == "^":
            out.append("^")
            previous = "op"
        elif token == "(":
            out.append("(")
            previous = "("
        elif token == ")":
            out.append(")")
            previous = ")"
        else:
            raise CheckError(f"unsupported operator {token!r} in function {function!r}")
    return " ".join(out)


def evaluate(verilog, values):
    """A converted function at 0/1 inputs."""
    text = verilog.replace("1'b0", "0").replace("1'b1", "1")
    text = re.sub(r"[A-Za-z_]\w*", lambda m: str(values[m.group(0)]), text)
    return eval(text) & 1


def cell_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            for name in group["args"]:
                pins[name] = group["attributes"]
    return pins


def cell_model(name, cell):
    pins = cell_pins(cell)
    inputs = sorted(p for p, a in pins.items() if a.get("direction") == "input")
    outputs = sorted(p for p, a in pins.items() if a.get("direction") == "output")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    if outputs:
        lines.append(f"  output {', '.join(outputs)};")
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")
    states = {g["kind"]: g for g in cell["groups"] if g["kind"] in ("ff", "latch", "statetable")}
    names = set(inputs)

    if cell["attributes"].get("clock_gating_integrated_cell"):
        # latch open while the clock is low, so the enable is held through the high phase
        if cell["attributes"]["clock_gating_integrated_cell"] != "latch_posedge_precontrol" \
                or set(inputs) != {"CLK", "ENA", "SE"} or outputs != ["GCLK"]:
            raise CheckError(f"no model for clock gate {name}")
        lines += ["  reg IQ;",
                  "  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;",
                  "  assign GCLK = CLK & IQ;"]
    elif "ff" in states:
        group = states["ff"]
        attributes = group["attributes"]
        unknown = set(attributes) - {"clocked_on", "next_state", "power_down_function"}
        if unknown:
            raise CheckError(f"no model for {name}: flop with {sorted(unknown)}")
        state, complement = group["args"]
        clock = attributes["clocked_on"].strip()
        edge = {"CLK": "posedge CLK", "!CLK": "negedge CLK"}.get(clock.replace(" ", ""))
        if edge is None:
            raise CheckError(f"no model for {name}: clocked on {clock}")
        lines += [f"  reg {state};",
                  f"  wire {complement} = ~{state};",
                  f"  always @({edge}) {state} <= {expression(attributes['next_state'], names)};"]
        names |= {state, complement}
    elif "latch" in states:
        group = states["latch"]
        attributes = group["attributes"]
        unknown = set(attributes) - {"enable", "data_in", "power_down_function"}
        if unknown:
            raise CheckError(f"no model for {name}: latch with {sorted(unknown)}")
        state, complement = group["args"]
        enable = expression(attributes["enable"], names)
        data = expression(attributes["data_in"], names)
        lines += [f"  reg {state};",
                  f"  wire {complement} = ~{state};",
                  f"  always @(*) if ({enable}) {state} = {data};"]
        names |= {state, complement}
    elif "statetable" in states:
        raise CheckError(f"no model for {name}: state table")

    for output in outputs:
        if output == "GCLK" and cell["attributes"].get("clock_gating_integrated_cell"):
            continue
        function = pins[output].get("function")
        if function is None:
            raise CheckError(f"no model for {name}: output {output} has no function")
        lines.append(f"  assign {output} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# verilog netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]|\S")


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.assigns = []
        self.path = None

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def parse_netlist(path):
    """The single flat module that openroad's write_verilog gives."""
    if not os.path.exists(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = NETLIST_TOKEN.findall(text)
    netlist = Netlist()
    netlist.path = path
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            context = " ".join(tokens[max(0, position - 8):position + 8])
            raise CheckError(f"{path}: unparsed text, {expected!r} expected at: {context}")
        position += 1
        return token

    def reference():
        """One net expression as a list of bit names."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += reference()
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{path}: unparsed concatenation near {separator!r}")
        if re.match(r"^\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise CheckError(f"{path}: unknown constant {token}")
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
        name = token
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            bit = take()
            if tokens[position] == ":":
                raise CheckError(f"{path}: part select of {name} is not handled")
            take("]")
            return [f"{name}[{bit}]"]
        if name in netlist.ports and netlist.ports[name][1] is not None:
            return netlist.port_bits(name)
        return [name]

    take("module")
    netlist.module = take()
    take("(")
    while tokens[position] != ")":
        token = take()
        if token != ",":
            netlist.port_order.append(token)
    take(")")
    take(";")
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = take()
                if keyword != "wire":
                    netlist.ports[name] = (keyword, width)
                if take() == ";":
                    break
            continue
        if keyword == "assign":
            left = reference()
            take("=")
            right = reference()
            take(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns += list(zip(left, right))
            continue
        cell = keyword
        name = take()
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = [] if tokens[position] == ")" else reference()
            take(")")
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances.append(Instance(cell, name, pins))
    missing = [p for p in netlist.port_order if p not in netlist.ports]
    if missing:
        raise CheckError(f"{path}: ports without a direction: {missing[:4]}")
    return netlist


def cell_types(netlist):
    return sorted({instance.cell for instance in netlist.instances})


def write_models(netlist, path, macros):
    """Models of every standard cell of the netlist; macros come from their own models."""
    used = [cell for cell in cell_types(netlist) if cell not in macros]
    cells = read_cells(used)
    connected = {instance.cell for instance in netlist.instances if instance.pins}
    parts = [f"// generated by scripts/checks/gate_netlist.py from the ASAP7 SS Liberty for {netlist.path}\n"]
    for cell in used:
        if cell in cells:
            parts.append(cell_model(cell, cells[cell]))
        elif cell not in connected:
            parts.append(f"module {cell} ();\nendmodule\n")
        else:
            raise CheckError(f"no Liberty cell {cell}, and its instances have pins")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(parts))
    return cells


def run(command, seconds, log, environment=None):
    """Run a tool with a time limit; its output goes to log and is returned."""
    os.makedirs(os.path.dirname(os.path.abspath(log)), exist_ok=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds,
                                env=dict(os.environ, **(environment or {})))
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        with open(log, "wb") as handle:
            handle.write(expired.stdout or b"")
        raise CheckError(f"{os.path.basename(command[0])} ran past its limit of {seconds} s (log {log})")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-15:])
        raise CheckError(f"{os.path.basename(command[0])} exited with {result.returncode} (log {log})\n{tail}")
    return result.stdout


def netlist_of(path):
    """A Verilog netlist, written first by openroad when a database is given."""
    if not os.path.exists(path):
        raise CheckError(f"no {path}")
    if not path.endswith(".odb"):
        return path
    netlist = os.path.join(BUILD, os.path.basename(path)[:-len(".odb")] + ".v")
    if not os.path.exists(netlist) or os.path.getmtime(netlist) < os.path.getmtime(path):
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
        run(["openroad", "-no_init", "-no_splash", "-exit", script], 600, netlist + ".log",
            {"INPUT": path, "OUTPUT": netlist})
    return netlist


def prepare(path, work):
    """Netlist and cell models in work for a simulation of path (a netlist or a database)."""
    netlist = parse_netlist(netlist_of(path))
    models = os.path.join(work, "cells.v")
    cells = write_models(netlist, models, MACROS)
    return netlist, models, cells


def at_root(*paths):
    """Paths made absolute, then the project root as the working folder, where the flow and bench files are."""
    absolute = [os.path.abspath(path) for path in paths]
    os.chdir(ROOT)
    return absolute


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: gate_netlist.py NETLIST_OR_ODB [MODELS]")
    paths = at_root(*sys.argv[1:])
    try:
        netlist = parse_netlist(netlist_of(paths[0]))
        if len(paths) == 2:
            write_models(netlist, paths[1], MACROS)
    except CheckError as error:
        sys.exit(f"gate_netlist: FAIL {error}")
    print(f"gate_netlist: {netlist.path} holds {len(netlist.instances)} instances of {len(cell_types(netlist))} cells")


if __name__ == "__main__":
    main()
