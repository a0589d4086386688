#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = (
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
)
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ("clk", "hclk")
TOLERANCE = 0.001

KINDS = {
    "flop": "Flip-flops",
    "tree": "Clock-tree buffers and inverters",
    "gate": "Clock gates",
    "sram": "SRAMs",
    "delay": "Delay cells off the clock network",
    "logic": "Other logic",
    "other": "Fill, decap, antenna and tie cells",
}
CLOCKS = {
    "group": "MAC group gate",
    "ram": "SRAM gate",
    "inferred": "Gate from synthesis",
    "clk": "Ungated clk tree",
    "hclk": "hclk tree",
}
GROUP_GATE = "*u_group.u_gate.u_cell"
RAM_GATE = "*u_ram*.u_gate.u_cell"
SHARED_LOGIC = "shared logic"
SHARED_TREE = "shared clock tree"
PORTS_ONLY = "output ports only"
UNLOADED = "no load"
OTHER_CELLS = "fill, decap, antenna, tie"
UNNAMED = "unnamed registers"
ENABLE = re.compile(r"\$_[A-Z]*FF[A-Z]*E_")

ATTRIBUTION = (
    "Every named instance belongs to the unit that the first component of its name gives. An unnamed "
    "logic or delay cell belongs to the unit of the registers, SRAMs and clock gates whose inputs its "
    "output cone reaches, found by tracing back through logic from every data, scan, reset and enable "
    "pin and every SRAM input. A cell whose cone reaches several units is shared logic, and one whose "
    "cone reaches only output ports, or nothing, is listed as such. An unnamed clock-tree buffer belongs "
    "in the same way to the units of the registers, SRAMs and gates that it clocks, and an unnamed clock "
    "gate to the unit of its registers. Fill, decap, antenna and tie cells form one row whatever their names."
)

BANKS = (
    "A bank is a register name without its bit index, with the indices of generated blocks folded. "
    "A flop counts as with enable when its name from synthesis marks an enable ($_DFFE_ and the like)."
)


class Failure(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def read_liberty(path, cells):
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read Liberty {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    # Some kit libraries end a simple attribute at the line end without a semicolon.
    text = re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1 ;", text, flags=re.M)
    tokens = LIBERTY_TOKEN.findall(text)
    try:
        groups(tokens, cells, path)
    except (IndexError, ValueError):
        raise Failure(f"{path}: cannot read the library, a group or statement is left open")


def groups(tokens, cells, path):
    stack = []
    cell = pin = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell":
                cell = None
            elif group == "pin":
                pin = None
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise Failure(f"{path}: statement cut short at the end")
        follower = tokens[index + 1]
        if follower == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            value = unquote(" ".join(tokens[index + 2 : end]))
            attribute(word, value, cell, pin)
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue
        if follower != "(":
            raise Failure(f"{path}: cannot read the statement at '{word} {follower}'")
        close = tokens.index(")", index + 2)
        arguments = [unquote(t) for t in tokens[index + 2 : close] if t != ","]
        after = tokens[close + 1] if close + 1 < len(tokens) else ";"
        if after != "{":
            index = close + (2 if after == ";" else 1)
            continue
        depth = len(stack)
        if word == "cell" and depth == 1:
            cell = {"pins": {}, "state": False, "flop": False, "icg": False}
            cells[arguments[0]] = cell
            group = "cell"
        elif word in ("pin", "bus") and cell is not None and depth == 2:
            pin = {"direction": None, "clock": False, "function": None, "gate_role": None}
            cell["pins"][arguments[0]] = pin
            group = "pin"
        else:
            if cell is not None and word in ("ff", "ff_bank"):
                cell["flop"] = True
            if cell is not None and word in ("ff", "ff_bank", "latch", "latch_bank", "statetable"):
                cell["state"] = True
            group = "group " + word
        stack.append(group)
        index = close + 2
    if stack:
        raise Failure(f"{path}: file ends inside a group")


def attribute(name, value, cell, pin):
    if pin is not None:
        if name == "direction":
            pin["direction"] = value
        elif name == "clock":
            pin["clock"] = value == "true"
        elif name == "function":
            pin["function"] = value
        elif name in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"):
            if value == "true":
                pin["gate_role"] = name
    elif cell is not None and name == "clock_gating_integrated_cell":
        cell["icg"] = True


def liberty_paths(signoff):
    script = signoff / "power" / "power.tcl"
    try:
        text = script.read_text()
    except OSError:
        raise Failure(f"no power script {script} to read the libraries from (give --liberty)")
    found = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    if not found:
        raise Failure(f"{script} names no libraries (give --liberty)")
    return [Path(p) for p in re.findall(r'"([^"]+)"', found.group(1))]


# CELL KINDS

def is_buffer(cell):
    inputs = [n for n, p in cell["pins"].items() if p["direction"] == "input"]
    outputs = [p for p in cell["pins"].values() if p["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["state"]:
        return False
    function = re.sub(r"[\s()]", "", outputs[0]["function"] or "")
    return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


def kind_of(name, library):
    cell = library.get(name)
    if cell is None:
        raise Failure(f"cell {name} is in no Liberty read")
    if re.match(r"sg13g2_(fill|decap|antenna|tiehi|tielo)", name):
        return "other"
    if cell["icg"] and re.match(r"sg13g2_s?lgcp_", name):
        return "gate"
    if cell["flop"] and re.match(r"sg13g2_\w*df", name):
        return "flop"
    if name.startswith("RM_IHPSG13_"):
        return "sram"
    outputs = [p for p in cell["pins"].values() if p["direction"] == "output"]
    if cell["state"] or not outputs or any(p["function"] is None for p in outputs):
        raise Failure(f"cell {name} is of no known kind")
    if name.startswith("sg13g2_dlygate"):
        return "delay"
    return "logic"


# VERILOG

VERILOG_TOKEN = re.compile(
    r"(?P<escaped>\\\S+)|(?P<word>[A-Za-z_][\w$]*)|(?P<number>\d+'[sS]?[bBoOdDhH][\w?]+|\d+)"
    r"|(?P<mark>[()\[\]{}.,;:=])|(?P<bad>\S)"
)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


def read_verilog(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.lastgroup == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise Failure(f"{path}:{line}: cannot read '{match.group()}'")
        tokens.append(match.group())
    netlist = Netlist()
    modules = ended = 0
    statement = []
    for token in tokens:
        if token == "endmodule":
            ended += 1
            continue
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        try:
            if head == "module":
                modules += 1
                if modules > 1:
                    raise Failure(f"{path} holds more than one module, so it is not flat")
            elif head in ("input", "output", "inout", "wire"):
                declare(netlist, statement, path)
            elif head == "assign":
                join(netlist, statement, path)
            else:
                instance(netlist, statement, path)
        except (IndexError, ValueError):
            raise Failure(f"{path}: cannot read the statement '{' '.join(statement[:6])} ...'")
        statement = []
    if statement:
        raise Failure(f"{path} ends inside the statement '{' '.join(statement[:6])} ...'")
    if modules != 1 or ended != 1:
        raise Failure(f"{path} holds no whole module")
    return netlist


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def declare(netlist, statement, path):
    rest = statement[1:]
    msb = lsb = None
    if rest[:1] == ["["]:
        if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
            raise Failure(f"{path}: cannot read the range in '{' '.join(statement)}'")
        msb, lsb = int(rest[1]), int(rest[3])
        rest = rest[5:]
    for token in rest:
        if token == ",":
            continue
        name = name_of(token)
        if msb is None:
            bits = [name]
        else:
            step = -1 if msb >= lsb else 1
            bits = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            netlist.widths[name] = bits
        if statement[0] != "wire":
            for bit in bits:
                netlist.ports[bit] = statement[0]


def expression(tokens, netlist, path):
    """Bits of one connection, constants as None."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d", token):
            width = int(token.split("'")[0]) if "'" in token else 1
            bits += [None] * width
            index += 1
            continue
        name = name_of(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            close = tokens.index("]", index)
            select = tokens[index + 1 : close]
            index = close + 1
            if len(select) == 1:
                bits.append(f"{name}[{select[0]}]")
            elif len(select) == 3 and select[1] == ":":
                msb, lsb = int(select[0]), int(select[2])
                step = -1 if msb >= lsb else 1
                bits += [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            else:
                raise Failure(f"{path}: cannot read the select of {name}")
        elif name in netlist.widths:
            bits += netlist.widths[name]
        else:
            bits.append(name)
    return bits


def join(netlist, statement, path):
    if "=" not in statement:
        raise Failure(f"{path}: cannot read '{' '.join(statement)}'")
    equal = statement.index("=")
    left = expression(statement[1:equal], netlist, path)
    right = expression(statement[equal + 1 :], netlist, path)
    if len(left) != len(right):
        raise Failure(f"{path}: widths differ in '{' '.join(statement)}'")
    for target, source in zip(left, right):
        if target is None:
            raise Failure(f"{path}: constant on the left of '{' '.join(statement)}'")
        if source is not None and netlist.canonical(source) != netlist.canonical(target):
            netlist.alias[netlist.canonical(source)] = netlist.canonical(target)


def instance(netlist, statement, path):
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise Failure(f"{path}: cannot read the statement '{' '.join(statement[:6])} ...'")
    cell, name = statement[0], name_of(statement[1]).replace("\\", "")
    if name in netlist.instances:
        raise Failure(f"{path}: instance {name} appears twice")
    pins = {}
    body = statement[3:-1]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise Failure(f"{path}: instance {name} has a connection that is not by name")
        pin = body[index + 1]
        depth = 0
        end = index + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = expression(body[index + 3 : end], netlist, path)
        index = end + 1
    netlist.instances[name] = (cell, pins)


# POWER TABLE AND FIGURES

def read_figures(signoff):
    path = signoff / "report.json"
    try:
        figures = json.loads(path.read_text()).get("figures")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            raise Failure(f"{path} lacks the figure {name}")
        values[name] = float(value)
    return values


def read_power(signoff):
    path = signoff / "power" / "instances.tsv"
    rows = {}
    try:
        with path.open(newline="") as text:
            reader = csv.reader(text, delimiter="\t", quoting=csv.QUOTE_NONE)
            header = next(reader, None)
            if header != TABLE_HEADER:
                raise Failure(f"{path}: header reads {header}, not {TABLE_HEADER}")
            for line, row in enumerate(reader, start=2):
                if len(row) != len(TABLE_HEADER):
                    raise Failure(f"{path}:{line}: {len(row)} columns, not {len(TABLE_HEADER)}")
                try:
                    numbers = [float(v) for v in row[2:]]
                except ValueError:
                    raise Failure(f"{path}:{line}: cannot read the power figures {row[2:]}")
                if not all(math.isfinite(v) for v in numbers):
                    raise Failure(f"{path}:{line}: power is not a finite number")
                if row[0] in rows:
                    raise Failure(f"{path}:{line}: instance {row[0]} appears twice")
                rows[row[0]] = (row[1], numbers[3])
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not rows:
        raise Failure(f"{path} holds no instances")
    return rows


# TRACING

class Design:
    def __init__(self, netlist, library, path):
        self.cells = {}
        self.kinds = {}
        self.inputs = {}
        self.outputs = {}
        self.clock_pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in netlist.instances.items():
            self.cells[name] = cell
            try:
                self.kinds[name] = kind_of(cell, library)
            except Failure as failure:
                raise Failure(f"{path}: instance {name}: {failure}")
            view = library[cell]["pins"]
            self.inputs[name], self.outputs[name], self.clock_pins[name] = [], [], set()
            for pin, bits in pins.items():
                if pin not in view:
                    raise Failure(f"{path}: {name} ({cell}) connects pin {pin}, which its Liberty lacks")
                direction = view[pin]["direction"]
                if view[pin]["clock"]:
                    self.clock_pins[name].add(pin)
                for bit in bits:
                    if bit is None:
                        continue
                    net = netlist.canonical(bit)
                    if direction == "output":
                        if net in self.driver:
                            raise Failure(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                        self.outputs[name].append((pin, net))
                    elif direction == "input":
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))
                    else:
                        raise Failure(f"{path}: {cell} pin {pin} is {direction}")
        self.library = library
        self.input_ports = {netlist.canonical(p) for p, d in netlist.ports.items() if d == "input"}
        self.output_ports = {netlist.canonical(p) for p, d in netlist.ports.items() if d == "output"}
        self.netlist = netlist

    def gate_pin(self, name, role):
        view = self.library[self.cells[name]]["pins"]
        pins = [p for p, v in view.items() if v["gate_role"] == role]
        if len(pins) != 1:
            raise Failure(f"clock gate {self.cells[name]} has no single {role}")
        return pins[0]


def gate_class(name):
    if fnmatch.fnmatchcase(name, GROUP_GATE):
        return "group"
    if fnmatch.fnmatchcase(name, RAM_GATE):
        return "ram"
    return "inferred"


def trace_clocks(design):
    """Clock of every tree cell, gate and sink, and the sinks below every tree cell."""
    clock = {}
    below = defaultdict(set)
    parent = {}
    order = []
    pending = []
    for port in CLOCK_PORTS:
        net = design.netlist.canonical(port)
        if net not in design.input_ports:
            raise Failure(f"the netlist has no input port {port}")
        pending.append((net, port, None))
    sinks = set()
    while pending:
        net, label, above = pending.pop()
        for name, pin in design.loads.get(net, ()):
            kind = design.kinds[name]
            if kind == "gate" and pin == design.gate_pin(name, "clock_gate_clock_pin"):
                if name in clock:
                    raise Failure(f"clock gate {name} is reached twice")
                clock[name] = label
                parent[name] = above
                sinks.add(name)
                output = design.gate_pin(name, "clock_gate_out_pin")
                for out_pin, out_net in design.outputs[name]:
                    if out_pin == output:
                        pending.append((out_net, gate_class(name), name))
            elif kind in ("flop", "sram") and pin in design.clock_pins[name]:
                clock.setdefault(name, label)
                parent.setdefault(name, above)
                sinks.add(name)
            elif kind in ("logic", "delay") and is_buffer(design.library[design.cells[name]]):
                if name in clock:
                    continue
                clock[name] = label
                parent[name] = above
                order.append(name)
                for _, out_net in design.outputs[name]:
                    pending.append((out_net, label, name))

    # A sink marks every tree cell above it, up to and including the gate it sits behind.
    for sink in sinks:
        step = parent[sink]
        while step is not None and sink not in below[step]:
            below[step].add(sink)
            step = parent[step]
    tree = {name for name in order if below[name]}
    return clock, tree, below


def trace_cones(design, unit_of, tree):
    """Units whose register, SRAM or gate inputs each unnamed cell reaches."""
    reached = defaultdict(set)
    starts = defaultdict(list)
    for name, kind in design.kinds.items():
        if kind in ("flop", "sram", "gate"):
            for pin, net in design.inputs[name]:
                if pin not in design.clock_pins[name]:
                    starts[unit_of(name)].append(net)
    starts[PORTS_ONLY] = list(design.output_ports)
    for unit, nets in starts.items():
        seen = set()
        pending = list(nets)
        while pending:
            net = pending.pop()
            source = design.driver.get(net)
            if source is None:
                continue
            name = source[0]
            if name in seen or name in tree or design.kinds[name] not in ("logic", "delay", "other"):
                continue
            seen.add(name)
            reached[name].add(unit)
            pending += [n for _, n in design.inputs[name]]
    return reached


def unit_name(name):
    return name.split(".", 1)[0] if "." in name else None


# ONE LEVEL

def analyse(signoff, netlist_path, liberty, cache):
    figures = read_figures(signoff)
    power = read_power(signoff)
    library = {}
    for path in liberty or liberty_paths(signoff):
        if path not in cache:
            cache[path] = {}
            read_liberty(path, cache[path])
        library.update(cache[path])
    netlist = read_verilog(netlist_path)
    design = Design(netlist, library, netlist_path)

    # Table against netlist
    in_netlist = set(design.cells)
    netlist_fill = any(re.match(r"sg13g2_(fill|decap)", c) for c in design.cells.values())
    problems = []
    for name, (cell, _) in power.items():
        if name in in_netlist:
            if design.cells[name] != cell:
                problems.append(f"{name} is {cell} in the power table and {design.cells[name]} in the netlist")
        elif netlist_fill or not re.match(r"sg13g2_(fill|decap)", cell):
            problems.append(f"{name} ({cell}) of the power table is not in the netlist")
    for name in sorted(in_netlist - set(power)):
        problems.append(f"{name} ({design.cells[name]}) of the netlist has no row in the power table")
    if problems:
        more = f" and {len(problems) - 5} more" if len(problems) > 5 else ""
        raise Failure("; ".join(problems[:5]) + more)

    clock, tree, below = trace_clocks(design)
    unclocked = [n for n, k in design.kinds.items() if k == "flop" and n not in clock]
    unclocked += [n for n, k in design.kinds.items() if k == "sram" and n not in clock]
    if unclocked:
        raise Failure(f"{len(unclocked)} flops or SRAMs are not reached from {' or '.join(CLOCK_PORTS)}, first {unclocked[0]}")

    # A gate from synthesis may be unnamed, and then serves the unit of the registers behind it.
    def unit_of(name):
        if unit_name(name):
            return unit_name(name)
        if design.kinds[name] == "gate":
            owners = {unit_name(s) for s in below[name] if design.kinds[s] != "gate"}
            if len(owners) == 1 and None not in owners:
                return owners.pop()
        return UNNAMED

    reached = trace_cones(design, unit_of, tree)

    kinds = defaultdict(lambda: [0, 0.0])
    clocks = defaultdict(lambda: [0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0])
    banks = defaultdict(lambda: [0, 0, 0.0])
    for name, (cell, watts) in power.items():
        milliwatts = watts * 1e3
        kind = design.kinds.get(name) or kind_of(cell, library)
        if name in tree:
            kind = "tree"
        kinds[kind][0] += 1
        kinds[kind][1] += milliwatts

        if kind == "flop":
            clocks[clock[name]][0] += 1
            clocks[clock[name]][1] += milliwatts
        elif kind == "tree":
            clocks[clock[name]][2] += milliwatts

        if kind == "other":
            unit = OTHER_CELLS
        elif kind in ("flop", "sram", "gate") or unit_name(name):
            unit = unit_of(name)
        elif kind == "tree":
            owners = {unit_of(s) for s in below[name]}
            unit = owners.pop() if len(owners) == 1 else SHARED_TREE
        else:
            owners = reached.get(name, set())
            named = owners - {PORTS_ONLY}
            if len(named) == 1:
                unit = named.pop()
            elif named:
                unit = SHARED_LOGIC
            else:
                unit = PORTS_ONLY if owners else UNLOADED
        units[unit][0] += 1
        units[unit][1] += milliwatts
        if kind == "flop" and clock[name] == "clk":
            units[unit][2] += 1
            bank = banks[bank_name(name)]
            bank[0] += 1
            bank[1] += bool(ENABLE.search(name))
            bank[2] += milliwatts

    total = sum(v[1] for v in kinds.values())
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        raise Failure(
            f"the kinds add up to {total:.3f} mW against power_mw {figures['power_mw']:.3f} mW "
            f"({100 * (total / figures['power_mw'] - 1):+.2f}%, limit {100 * TOLERANCE:.1f}%)"
        )
    return {"figures": figures, "kinds": kinds, "clocks": clocks, "units": units, "banks": banks, "total": total}


def bank_name(name):
    name = re.sub(r"\[\d+\]$", "", name.split("$", 1)[0])
    return re.sub(r"\[\d+\]", "[]", name)


# OUTPUT

def tables(levels, banks):
    names = [label for label, _ in levels]
    result = []

    rows = [[figure] + [data["figures"][figure] for _, data in levels] for figure in FIGURES]
    result.append(("Sign-off figures (mW)", ["Figure"] + names, rows))

    header = ["Kind"] + [f"{n} {c}" for n in names for c in ("cells", "mW")]
    rows = [[title] + [v for _, d in levels for v in d["kinds"][key]] for key, title in KINDS.items()]
    rows.append(["Total"] + [v for _, d in levels for v in column_sums(d["kinds"].values())])
    result.append(("Power by kind", header, rows))

    header = ["Clock"] + [f"{n} {c}" for n in names for c in ("flops", "flop mW", "tree mW")]
    rows = [[title] + [v for _, d in levels for v in d["clocks"][key]] for key, title in CLOCKS.items()]
    rows.append(["Total"] + [v for _, d in levels for v in column_sums(d["clocks"].values())])
    result.append(("Flip-flops by clock", header, rows))

    tail = [SHARED_LOGIC, SHARED_TREE, PORTS_ONLY, UNLOADED, UNNAMED, OTHER_CELLS]
    named = sorted({u for _, d in levels for u in d["units"]} - set(tail), key=natural)
    present = [u for u in tail if any(u in d["units"] for _, d in levels)]
    header = ["Unit"] + [f"{n} {c}" for n in names for c in ("cells", "mW", "ungated flops")]
    rows = [[unit] + [v for _, d in levels for v in d["units"].get(unit, (0, 0.0, 0))] for unit in named + present]
    rows.append(["Total"] + [v for _, d in levels for v in column_sums(d["units"].values())])
    result.append(("Power by unit", header, rows))

    if banks:
        first = levels[0][1]["banks"]
        order = sorted({b for _, d in levels for b in d["banks"]}, key=lambda b: (-first.get(b, (0,))[0], b))
        header = ["Bank"] + [f"{n} {c}" for n in names for c in ("flops", "with enable", "mW")]
        rows = [[bank] + [v for _, d in levels for v in d["banks"].get(bank, (0, 0, 0.0))] for bank in order[:banks]]
        for title, chosen in (("Other banks", order[banks:]), ("Total", order)):
            rows.append([title] + [v for _, d in levels for v in column_sums(d["banks"].get(b, (0, 0, 0.0)) for b in chosen)])
        result.append(("Flip-flops on the ungated clk tree by bank", header, rows))
    return result


def column_sums(rows):
    rows = list(rows)
    width = len(rows[0]) if rows else 0
    return [sum(row[i] for row in rows) for i in range(width)]


def natural(text):
    return [int(p) if p.isdigit() else p for p in re.split(r"(\d+)", text)]


def shown(value):
    if isinstance(value, float):
        return f"{value:.2f}"
    if isinstance(value, int):
        return f"{value:,}"
    return value


def restructured(title, header, rows):
    rows = [[shown(v) for v in row] for row in rows]
    widths = [max(len(r[i]) for r in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [title, "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def rounded(row):
    return [round(v, 6) if isinstance(v, float) else v for v in row]


def level_argument(text):
    label, _, paths = text.partition("=")
    parts = paths.split(",")
    if not label or len(parts) != 2 or not all(parts):
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=SIGNOFF_DIR,NETLIST")
    return label, Path(parts[0]), Path(parts[1])


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power of each level down by kind, clock and unit.")
    parser.add_argument("--level", type=level_argument, action="append", required=True,
                        metavar="NAME=SIGNOFF_DIR,NETLIST")
    parser.add_argument("--liberty", type=Path, action="append",
                        help="Liberty to read pins from (default: the libraries of the level's power script)")
    parser.add_argument("--banks", type=int, default=0, metavar="N",
                        help="also list the N largest register banks on the ungated clk tree")
    parser.add_argument("--csv", type=Path, help="also write the tables as CSV")
    parser.add_argument("--json", type=Path, help="also write the tables as JSON")
    arguments = parser.parse_args()

    cache = {}
    levels = []
    for label, signoff, netlist in arguments.level:
        try:
            levels.append((label, analyse(signoff, netlist, arguments.liberty, cache)))
        except Failure as failure:
            print(f"power_breakdown: FAIL {label}: {failure}", file=sys.stderr)
            return 1

    result = tables(levels, arguments.banks)
    notes = [ATTRIBUTION]
    if arguments.banks:
        notes.append(BANKS)
    print("\n".join(restructured(*table) for table in result))
    print("\n\n".join(notes))

    if arguments.csv:
        with arguments.csv.open("w", newline="") as stream:
            writer = csv.writer(stream)
            for title, header, rows in result:
                writer.writerow([title])
                writer.writerow(header)
                writer.writerows(rounded(row) for row in rows)
                writer.writerow([])
    if arguments.json:
        document = {
            "levels": [label for label, _ in levels],
            "tables": [{"title": t, "header": h, "rows": [rounded(row) for row in r]} for t, h, r in result],
            "notes": notes,
        }
        arguments.json.write_text(json.dumps(document, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
