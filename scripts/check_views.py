#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import statistics
import sys
import time

SIDES = ("west", "east", "south", "north")
OBS_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"
RESERVED_LAYER = "TopMetal2"
CONSTRAINTS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling",
               "recovery_rising", "recovery_falling", "removal_rising", "removal_falling")
CLOCK_CHECKS = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


class Unparsed(Exception):
    pass


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.units = 1000
        self.pins = {}
        self.obstructions = {}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Tokens:
    def __init__(self, path, words):
        self.path = path
        self.words = words
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise Unparsed(f"{self.path}: ends inside a statement")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        if self.position >= len(self.words):
            raise Unparsed(f"{self.path}: ends inside a statement")
        return self.words[self.position]

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect(self, *words):
        for word in words:
            found = self.next()
            if found != word:
                raise Unparsed(f"{self.path}: {word} expected, {found} found")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unparsed(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Unparsed(f"{where}: {text!r} is not a finite number")
    return value


def read_text(path):
    try:
        with open(path, encoding="utf-8") as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unparsed(f"{path}: cannot be read: {error}")


def read_geometry(tokens, where, shapes):
    layer = None
    while True:
        if tokens.peek() == "END":
            tokens.next()
            return
        words = tokens.statement()
        keyword = words[0] if words else ""
        if keyword == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif keyword == "WIDTH":
            continue
        elif keyword == "RECT":
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4 or layer is None:
                raise Unparsed(f"{where}: RECT {' '.join(words[1:])} not read")
            x1, y1, x2, y2 = (number(value, where) for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise Unparsed(f"{where}: {' '.join(words)} is not read by this check")


def read_lef(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    words = re.sub(r";", " ; ", text).split()
    tokens = Tokens(path, words)
    macros = []
    units = 1000
    while tokens.position < len(words):
        word = tokens.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        elif word == "UNITS":
            while tokens.peek() != "END":
                statement = tokens.statement()
                if statement[:2] == ["DATABASE", "MICRONS"]:
                    units = int(number(statement[2], path))
            tokens.expect("END", "UNITS")
        elif word == "MACRO":
            macro = Macro(tokens.next())
            macro.units = units
            read_macro(tokens, macro)
            macros.append(macro)
        elif word == "END":
            tokens.expect("LIBRARY")
            break
        else:
            raise Unparsed(f"{path}: {word} is not read by this check")
    if len(macros) != 1:
        raise Unparsed(f"{path}: holds {len(macros)} macros, not one")
    macro = macros[0]
    if macro.size is None:
        raise Unparsed(f"{path}: macro {macro.name} has no SIZE")
    return macro


def read_macro(tokens, macro):
    where = f"{tokens.path}: macro {macro.name}"
    while True:
        word = tokens.next()
        if word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
            tokens.statement()
        elif word == "ORIGIN":
            origin = tokens.statement()
            if [number(value, where) for value in origin] != [0.0, 0.0]:
                raise Unparsed(f"{where}: ORIGIN {' '.join(origin)} is not read by this check")
        elif word == "SIZE":
            size = tokens.statement()
            if len(size) != 3 or size[1] != "BY":
                raise Unparsed(f"{where}: SIZE {' '.join(size)} not read")
            macro.size = (number(size[0], where), number(size[2], where))
        elif word == "PIN":
            pin = Pin(tokens.next())
            if pin.name in macro.pins:
                raise Unparsed(f"{where}: pin {pin.name} given twice")
            read_pin(tokens, pin, f"{where} pin {pin.name}")
            macro.pins[pin.name] = pin
        elif word == "OBS":
            shapes = []
            read_geometry(tokens, f"{where} OBS", shapes)
            for layer, *box in shapes:
                macro.obstructions.setdefault(layer, []).append(tuple(box))
        elif word == "END":
            tokens.expect(macro.name)
            return
        else:
            raise Unparsed(f"{where}: {word} is not read by this check")


def read_pin(tokens, pin, where):
    while True:
        word = tokens.next()
        if word == "DIRECTION":
            pin.direction = " ".join(tokens.statement())
        elif word == "USE":
            pin.use = " ".join(tokens.statement())
        elif word == "PORT":
            read_geometry(tokens, where, pin.shapes)
        elif word == "END":
            tokens.expect(pin.name)
            if pin.direction is None or not pin.shapes:
                raise Unparsed(f"{where}: no direction or no shape")
            return
        elif word.startswith("ANTENNA") or word in ("SHAPE", "TAPERRULE", "PROPERTY", "NETEXPR", "MUSTJOIN"):
            tokens.statement()
        else:
            raise Unparsed(f"{where}: {word} is not read by this check")


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|(.)', re.S)


def read_liberty(path):
    text = read_text(path)
    tokens = []
    line = 1
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if match.group(1) is not None:
            raise Unparsed(f"{path}: line {line}: {token!r} not read")
        if token[0] not in " \t\r\n/\\":
            tokens.append((token, line))
        line += token.count("\n")
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise Unparsed(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group):
        while True:
            name, line = take()
            if name == "}":
                return
            separator, _ = take()
            if separator == ":":
                words = []
                while True:
                    word, _ = take()
                    if word == ";":
                        break
                    if word in "{}":
                        raise Unparsed(f"{path}: line {line}: attribute {name} not ended")
                    words.append(unquote(word))
                group.attributes[name] = " ".join(words)
            elif separator == "(":
                arguments = []
                while True:
                    word, _ = take()
                    if word == ")":
                        break
                    if word != ",":
                        arguments.append(unquote(word))
                after, _ = take()
                if after == "{":
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                elif after == ";":
                    group.complex.setdefault(name, []).append(arguments)
                else:
                    raise Unparsed(f"{path}: line {line}: {name} (...) followed by {after}")
            else:
                raise Unparsed(f"{path}: line {line}: {name} followed by {separator}")

    name, line = take()
    opening, _ = take()
    if name != "library" or opening != "(":
        raise Unparsed(f"{path}: line {line}: no library group")
    arguments = []
    while True:
        word, _ = take()
        if word == ")":
            break
        arguments.append(unquote(word))
    take()
    library = Group("library", arguments)
    body(library)
    if position != len(tokens):
        raise Unparsed(f"{path}: line {tokens[position][1]}: text after the library group")
    return library


class Timing:
    def __init__(self, group, pin):
        self.related = group.attributes.get("related_pin", "").split()
        self.kind = group.attributes.get("timing_type", "combinational")
        self.early = "sdf_cond" in group.attributes
        self.tables = {}
        for table in group.groups:
            self.tables[table.kind] = table
        self.pin = pin


def expand_bus(library, bus, where):
    type_name = bus.attributes.get("bus_type")
    types = {group.arguments[0]: group for group in library.children("type") if group.arguments}
    if type_name not in types:
        raise Unparsed(f"{where}: bus type {type_name} not defined")
    bus_type = types[type_name]
    first = int(number(bus_type.attributes.get("bit_from", "nan"), where))
    last = int(number(bus_type.attributes.get("bit_to", "nan"), where))
    step = 1 if last >= first else -1
    return [f"{bus.arguments[0]}[{bit}]" for bit in range(first, last + step, step)]


def liberty_view(path):
    library = read_liberty(path)
    cells = library.children("cell")
    if len(cells) != 1 or not cells[0].arguments:
        raise Unparsed(f"{path}: holds {len(cells)} cells, not one")
    cell = cells[0]
    templates = {group.arguments[0]: group for group in library.children("lu_table_template") if group.arguments}
    pins = {}
    timings = []

    def add_pin(name, group, direction, where):
        if name in pins:
            raise Unparsed(f"{where}: pin {name} given twice")
        pins[name] = {
            "direction": group.attributes.get("direction", direction),
            "clock": group.attributes.get("clock", "false") == "true",
            "held": group.attributes.get("same_signal"),
        }
        for timing in group.children("timing"):
            timings.append(Timing(timing, name))

    for group in cell.groups:
        where = f"{path}: cell {cell.arguments[0]}"
        if group.kind == "pin":
            for name in group.arguments:
                add_pin(name, group, None, where)
        elif group.kind == "bus":
            members = group.children("pin")
            if members:
                for member in members:
                    for name in member.arguments:
                        add_pin(name, member, group.attributes.get("direction"), where)
            else:
                for name in expand_bus(library, group, where):
                    add_pin(name, group, None, where)
        elif group.kind in ("bundle", "test_cell", "statetable", "ff", "latch"):
            raise Unparsed(f"{where}: {group.kind} group is not read by this check")
    for name, pin in pins.items():
        if pin["direction"] is None:
            raise Unparsed(f"{path}: pin {name} has no direction")

    # Every table must hold as many values as its indices span.
    bad_tables = []
    for timing in timings:
        for kind, table in timing.tables.items():
            template = templates.get(table.arguments[0] if table.arguments else "")
            indices = []
            for index in ("index_1", "index_2", "index_3"):
                given = table.complex.get(index) or (template.complex.get(index) if template else None)
                if given:
                    indices.append(len(",".join(given[0]).split(",")))
            rows = table.complex.get("values", [[]])[0]
            try:
                values = [[number(value, f"{path}: {timing.pin} {kind}") for value in row.split(",")] for row in rows]
            except Unparsed:
                bad_tables.append(f"{timing.pin} {kind}")
                continue
            if table.arguments[:1] == ["scalar"]:
                expected = (1, 1)
            elif len(indices) == 1:
                expected = (1, indices[0])
            elif len(indices) == 2:
                expected = (indices[0], indices[1])
            else:
                bad_tables.append(f"{timing.pin} {kind} ({len(indices)} indices)")
                continue
            if template is None and table.arguments[:1] != ["scalar"]:
                bad_tables.append(f"{timing.pin} {kind} (template {table.arguments[:1]} not defined)")
            if len(values) != expected[0] or any(len(row) != expected[1] for row in values):
                bad_tables.append(f"{timing.pin} {kind} ({len(values)} rows for {expected[0]}x{expected[1]})")
                continue
            table.values = values
    return {
        "path": path,
        "library": library.arguments[0] if library.arguments else "",
        "voltage": library.attributes.get("nom_voltage"),
        "temperature": library.attributes.get("nom_temperature"),
        "cell": cell.arguments[0],
        "pins": pins,
        "timings": timings,
        "bad_tables": bad_tables,
    }


# GEOMETRY
def side_of(box, die, units):
    x1, y1, x2, y2 = (round(value * units) for value in box)
    width, height = (round(value * units) for value in die)
    inside = 0 <= x1 < x2 <= width and 0 <= y1 < y2 <= height
    touched = [side for side, on in zip(SIDES, (x1 == 0, x2 == width, y1 == 0, y2 == height)) if on]
    return (touched[0] if len(touched) == 1 else None), inside


def along(side, box):
    x1, y1, x2, y2 = box
    return (y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2


def covers(boxes, area, units):
    # Coverage by the union of rectangles, on a grid cut at every rectangle edge.
    area = [round(value * units) for value in area]
    boxes = [[round(value * units) for value in box] for box in boxes]
    xs = sorted({area[0], area[2], *(value for box in boxes for value in (box[0], box[2]) if area[0] < value < area[2])})
    ys = sorted({area[1], area[3], *(value for box in boxes for value in (box[1], box[3]) if area[1] < value < area[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                return False
    return True


def extent(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def show_box(box):
    return "(" + " ".join(f"{value:g}" for value in box) + ")"


def listed(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# CHECKS
class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.passed = 0

    def result(self, ok, name, detail):
        line = f"{'PASS' if ok else 'FAIL'} {name}: {detail}"
        print(line)
        self.lines.append(line)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def signal_pins(macro):
    return {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}


def place_pins(macro):
    places = {}
    for name, pin in signal_pins(macro).items():
        sides = set()
        layers = set()
        inside = True
        for layer, *box in pin.shapes:
            side, within = side_of(box, macro.size, macro.units)
            sides.add(side)
            layers.add(layer)
            inside = inside and within
        box = pin.shapes[0][1:]
        places[name] = {
            "side": sides.pop() if len(sides) == 1 else None,
            "layers": layers,
            "inside": inside,
            "box": box,
            "size": (round((box[2] - box[0]) * macro.units), round((box[3] - box[1]) * macro.units)),
            "shapes": len(pin.shapes),
        }
    return places


def edge_order(places, side):
    pins = sorted((along(side, place["box"]), name) for name, place in places.items() if place["side"] == side)
    groups = []
    last = None
    for position, name in pins:
        if last is None or abs(position - last) > 1e-6:
            groups.append([])
        groups[-1].append(name)
        last = position
    return [sorted(group) for group in groups]


def check_lef(report, macro, reference, die, core, summary):
    report.result(abs(macro.size[0] - die[0]) < 0.0005 and abs(macro.size[1] - die[1]) < 0.0005, "size",
                  f"macro {macro.name} {macro.size[0]:g} x {macro.size[1]:g} um, die {die[0]:g} x {die[1]:g} um")

    pins = signal_pins(macro)
    reference_pins = signal_pins(reference)
    missing = set(reference_pins) - set(pins)
    extra = set(pins) - set(reference_pins)
    report.result(bool(pins) and not missing and not extra, "signal pins",
                  f"{len(pins)} pins against {len(reference_pins)} in the reference"
                  + (f", missing {listed(missing)}" if missing else "") + (f", not in the reference {listed(extra)}" if extra else ""))
    common = sorted(set(pins) & set(reference_pins))
    turned = [name for name in common if pins[name].direction != reference_pins[name].direction]
    differ = [f"{name} {pins[name].direction} for {reference_pins[name].direction}" for name in turned]
    report.result(bool(common) and not turned, "pin directions",
                  f"{len(common) - len(turned)} of {len(common)} as in the reference"
                  + (f", differ: {listed(differ)}" if turned else ""))

    places = place_pins(macro)
    reference_places = place_pins(reference)
    moved = [name for name in common if places[name]["side"] != reference_places[name]["side"]]
    differ = [f"{name} {places[name]['side'] or 'no edge'} for {reference_places[name]['side']}" for name in moved]
    report.result(bool(common) and not moved, "pin sides",
                  f"{len(common) - len(moved)} of {len(common)} on the reference's side"
                  + (f", differ: {listed(differ)}" if moved else ""))
    relayered = [name for name in common if places[name]["layers"] != reference_places[name]["layers"]]
    differ = [f"{name} {'/'.join(sorted(places[name]['layers']))} for {'/'.join(sorted(reference_places[name]['layers']))}"
              for name in relayered]
    report.result(bool(common) and not relayered, "pin layers",
                  f"{len(common) - len(relayered)} of {len(common)} on the reference's layer"
                  + (f", differ: {listed(differ)}" if relayered else ""))
    off_edge = [name for name in pins if places[name]["side"] is None or not places[name]["inside"]]
    resized = [name for name in common if places[name]["size"] != reference_places[name]["size"]
               or places[name]["shapes"] != reference_places[name]["shapes"]]
    report.result(bool(pins) and not off_edge and not resized, "pin shapes",
                  f"{len(pins) - len(off_edge)} of {len(pins)} inside the die on one edge, {len(resized)} of another size than the reference's"
                  + (f", off the edge: {listed(off_edge)}" if off_edge else "") + (f", resized: {listed(resized)}" if resized else ""))

    # Order along each edge, ties included, and how far each pin lies from its place scaled from the reference.
    reordered = []
    offset = 0.0
    for side in SIDES:
        order = edge_order({name: places[name] for name in common}, side)
        reference_order = edge_order({name: reference_places[name] for name in common}, side)
        if order != reference_order:
            flat = [name for group in order for name in group]
            reference_flat = [name for group in reference_order for name in group]
            first = next((index for index, (a, b) in enumerate(zip(flat, reference_flat)) if a != b), min(len(flat), len(reference_flat)))
            reordered.append(f"{side} from position {first} ({flat[first] if first < len(flat) else 'end'} "
                             f"for {reference_flat[first] if first < len(reference_flat) else 'end'})")
        length = macro.size[1] if side in ("west", "east") else macro.size[0]
        reference_length = reference.size[1] if side in ("west", "east") else reference.size[0]
        for name in common:
            if places[name]["side"] == side and reference_places[name]["side"] == side:
                scaled = along(side, reference_places[name]["box"]) * length / reference_length
                offset = max(offset, abs(along(side, places[name]["box"]) - scaled))
    report.result(bool(common) and not reordered, "pin order",
                  ("the reference's order on every edge" if not reordered else "differs on " + "; ".join(reordered))
                  + f", at most {offset:.3f} um from the place scaled from the reference")

    obstructed = []
    for layer in OBS_LAYERS:
        boxes = macro.obstructions.get(layer, [])
        if not boxes:
            obstructed.append(f"{layer} none")
        elif not covers(boxes, core, macro.units):
            obstructed.append(f"{layer} {show_box(extent(boxes))} leaves part of the core open")
    extents = ", ".join(f"{layer} {show_box(extent(boxes))}" for layer, boxes in sorted(macro.obstructions.items()))
    report.result(not obstructed, "obstructions",
                  (f"Metal1 to Metal5 cover the core {show_box(core)}" if not obstructed else "; ".join(obstructed))
                  + f"; extents {extents}")

    reserved = [name for name, pin in macro.pins.items() if any(shape[0] == RESERVED_LAYER for shape in pin.shapes)]
    reserved_obstruction = RESERVED_LAYER in macro.obstructions
    report.result(not reserved and not reserved_obstruction, f"no {RESERVED_LAYER}",
                  f"{len(reserved)} pins and {len(macro.obstructions.get(RESERVED_LAYER, []))} obstructions on it"
                  + (f": {listed(reserved)}" if reserved else ""))

    supply_problems = []
    straps = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro.pins.get(name)
        if pin is None:
            supply_problems.append(f"no {name}")
            continue
        if pin.use != use:
            supply_problems.append(f"{name} USE {pin.use}")
        layers = {shape[0] for shape in pin.shapes}
        if layers != {SUPPLY_LAYER}:
            supply_problems.append(f"{name} on {', '.join(sorted(layers))}")
        outside = [shape for shape in pin.shapes if not side_of(shape[1:], macro.size, macro.units)[1]]
        if outside:
            supply_problems.append(f"{name} {len(outside)} shapes outside the die")
        straps[name] = len(pin.shapes)
    others = [name for name, pin in macro.pins.items() if pin.use in ("POWER", "GROUND") and name not in ("VDD", "VSS")]
    if others:
        supply_problems.append(f"other supply pins {listed(others)}")
    report.result(not supply_problems, "supply pins",
                  (f"VDD POWER and VSS GROUND on {SUPPLY_LAYER} alone" if not supply_problems else "; ".join(supply_problems))
                  + ", " + ", ".join(f"{count} {name} shapes" for name, count in straps.items()))

    summary.append(f"abstract {macro.name}, {macro.size[0]:g} x {macro.size[1]:g} um, {len(pins)} signal pins")
    for side in SIDES:
        on_side = [name for name in pins if places[name]["side"] == side]
        if on_side:
            layers = {}
            for name in on_side:
                for layer in places[name]["layers"]:
                    layers[layer] = layers.get(layer, 0) + 1
            summary.append(f"  {side}: {len(on_side)} pins, " + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))
    summary.append("  obstructions: " + extents)
    summary.append("  supply: " + ", ".join(f"{name} {count} shapes on {SUPPLY_LAYER}" for name, count in straps.items()))


def clock_arcs(view, clocks):
    return [timing for timing in view["timings"] if set(timing.related) & clocks
            and timing.kind not in CONSTRAINTS + CLOCK_CHECKS and view["pins"][timing.pin]["direction"] == "output"]


def input_checks(view, clocks):
    checks = set()
    for timing in view["timings"]:
        if timing.kind in CONSTRAINTS and view["pins"][timing.pin]["direction"] in ("input", "inout"):
            for related in set(timing.related) & clocks:
                checks.add((timing.pin, related, timing.kind))
    return checks


def check_liberty(report, corner, view, reference, macro, clocks, held_patterns, summary):
    same_corner = (view["library"] == reference["library"] and view["voltage"] == reference["voltage"]
                   and view["temperature"] == reference["temperature"])
    report.result(same_corner, f"{corner} library",
                  f"{view['library']} at {view['voltage']} V {view['temperature']} C, reference "
                  f"{reference['library']} at {reference['voltage']} V {reference['temperature']} C")
    report.result(view["cell"] == macro.name, f"{corner} cell", f"{view['cell']}, macro {macro.name}")

    pins = view["pins"]
    lef_pins = {name: pin.direction.lower() for name, pin in signal_pins(macro).items()}
    missing = set(lef_pins) - set(pins)
    extra = set(pins) - set(lef_pins)
    turned = [name for name in set(pins) & set(lef_pins) if pins[name]["direction"] != lef_pins[name]]
    report.result(bool(pins) and not missing and not extra and not turned, f"{corner} pins",
                  f"{len(pins)} pins against {len(lef_pins)} LEF signal pins"
                  + (f", not in the Liberty {listed(missing)}" if missing else "")
                  + (f", not in the LEF {listed(extra)}" if extra else "")
                  + (f", other direction {listed(turned)}" if turned else ""))

    marked = {name for name, pin in pins.items() if pin["clock"]}
    report.result(marked == clocks, f"{corner} clock pins",
                  f"marked {' '.join(sorted(marked)) or 'none'}, wanted {' '.join(sorted(clocks))}")

    # An output that the view itself gives as a constant (same_signal) may go without an arc, but only
    # when --held-outputs names it, and the line counts every pin so allowed.
    timed = {timing.pin for timing in clock_arcs(view, clocks)}
    outputs = [name for name, pin in pins.items() if pin["direction"] in ("output", "inout")]
    untimed = [name for name in outputs if name not in timed]
    held = [name for name in untimed if pins[name]["held"] is not None
            and any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.split("[")[0], pattern)
                    for pattern in held_patterns)]
    open_outputs = sorted(set(untimed) - set(held))
    constant = [name for name in open_outputs if pins[name]["held"] is not None]
    report.result(bool(outputs) and not open_outputs, f"{corner} output arcs",
                  f"{len(outputs) - len(untimed)} of {len(outputs)} outputs with an arc from a clock"
                  + (f", {len(held)} held constant by the view and allowed: {listed(held, 3)}" if held else "")
                  + (f", without: {listed(open_outputs)}" if open_outputs else "")
                  + (f" ({len(constant)} of them held constant by the view)" if constant else ""))

    checks = input_checks(view, clocks)
    wanted = input_checks(reference, clocks)
    lacking = wanted - checks
    lacking_names = [f"{pin} {kind} {related}" for pin, related, kind in lacking]
    report.result(bool(wanted) and not lacking, f"{corner} input checks",
                  f"{len(wanted & checks)} of the reference's {len(wanted)} setup and hold arcs on "
                  f"{len({pin for pin, _, _ in wanted})} inputs"
                  + (f", without: {listed(lacking_names)}" if lacking else ""))

    report.result(not view["bad_tables"], f"{corner} tables",
                  f"{len(view['bad_tables'])} tables whose values do not match their indices"
                  + (f": {listed(view['bad_tables'], 3)}" if view["bad_tables"] else ""))

    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    summary.append(f"{corner} view {view['library']}, cell {view['cell']}: {len(inputs)} inputs, {len(outputs)} outputs, "
                   f"{len(clock_arcs(view, clocks))} clock-to-output arcs, {len(checks)} setup and hold arcs")


def middle(table):
    values = getattr(table, "values", None)
    if not values:
        return None
    row = values[len(values) // 2]
    return row[len(row) // 2]


def arc_delays(view, clocks):
    # Arcs are matched by pin, clock, type, early or late, and their order among equals.
    delays = {}
    for timing in clock_arcs(view, clocks):
        table = timing.tables.get("cell_rise")
        value = middle(table) if table is not None else None
        if value is None:
            continue
        key = (timing.pin, " ".join(timing.related), timing.kind, timing.early)
        count = sum(1 for other in delays if other[:4] == key)
        delays[key + (count,)] = value
    return delays


def check_corners(report, slow, fast, clocks, summary):
    slow_delays = arc_delays(slow, clocks)
    fast_delays = arc_delays(fast, clocks)
    details = []
    ok = True
    for early, label in ((False, "late"), (True, "early")):
        keys = sorted(key for key in set(slow_delays) & set(fast_delays) if key[3] == early)
        if not keys:
            ok = ok and early
            details.append(f"no {label} arcs in both views")
            continue
        slow_median = statistics.median(slow_delays[key] for key in keys)
        fast_median = statistics.median(fast_delays[key] for key in keys)
        not_faster = sum(1 for key in keys if fast_delays[key] >= slow_delays[key])
        ok = ok and fast_median < slow_median
        details.append(f"{label} {len(keys)} arcs, median cell_rise {fast_median:.4f} ns fast against {slow_median:.4f} ns slow, "
                       f"{not_faster} not faster")
        summary.append(f"clock-to-output {label}: {len(keys)} arcs, median cell_rise fast {fast_median:.4f} ns, slow {slow_median:.4f} ns")
    unmatched = len(set(slow_delays) ^ set(fast_delays))
    report.result(ok, "fast against slow", "; ".join(details) + f"; {unmatched} arcs in one view alone")


def write_report(arguments, report, summary):
    if not arguments.out:
        return
    with open(arguments.out, "w") as out:
        out.write(f"views {arguments.lef} {arguments.slow} {arguments.fast}\n")
        out.write(f"reference {arguments.reference} {arguments.reference_slow} {arguments.reference_fast}\n")
        out.write("\n".join(report.lines + summary) + "\n")
        out.write(f"{report.passed} passed, {report.failed} failed\n")


def main():
    parser = argparse.ArgumentParser(description="Check a level's abstract and timing views against a released level's.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--reference", required=True, help="abstract of the released level")
    parser.add_argument("--reference-slow", required=True)
    parser.add_argument("--reference-fast", required=True)
    # Two rows at the bottom and top, sixteen sites at each side, as core_margin in the flow settings.
    parser.add_argument("--margins", nargs=4, type=float, default=(7.56, 7.56, 7.68, 7.68),
                        metavar=("BOTTOM", "TOP", "LEFT", "RIGHT"))
    parser.add_argument("--clocks", default="clk hclk")
    parser.add_argument("--held-outputs", default="",
                        help="pin or bus names (patterns) of outputs that may go without an arc when the view holds them constant")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    start = time.monotonic()

    report = Report()
    try:
        macro = read_lef(arguments.lef)
        reference = read_lef(arguments.reference)
        views = {corner: liberty_view(path) for corner, path in (("slow", arguments.slow), ("fast", arguments.fast))}
        references = {corner: liberty_view(path) for corner, path in
                      (("slow", arguments.reference_slow), ("fast", arguments.reference_fast))}
    except Unparsed as error:
        report.result(False, "read", str(error))
        print(f"{report.passed} passed, {report.failed} failed")
        write_report(arguments, report, [])
        return 2

    clocks = set(arguments.clocks.split())
    held_patterns = arguments.held_outputs.split()
    bottom, top, left, right = arguments.margins
    core = (left, bottom, arguments.die[0] - right, arguments.die[1] - top)
    summary = []
    check_lef(report, macro, reference, arguments.die, core, summary)
    for corner in ("slow", "fast"):
        check_liberty(report, corner, views[corner], references[corner], macro, clocks, held_patterns, summary)
    check_corners(report, views["slow"], views["fast"], clocks, summary)

    elapsed = time.monotonic() - start
    print("\n".join(summary))
    print(f"{report.passed} passed, {report.failed} failed in {elapsed:.1f} s")
    write_report(arguments, report, summary)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
