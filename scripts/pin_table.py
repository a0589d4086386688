#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

EDGES = ("west", "east", "south", "north")
SUPPLY_USES = ("POWER", "GROUND")
TOLERANCE = 0.0005                 # um, half a database unit

# DEF orientations as maps of a shape's offset (x, y) from the pin's place
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PinError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error.strerror}")


# DEF
def read_def(path, text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise PinError(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(units[1])
    die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    if not die:
        raise PinError(f"{path}: no DIEAREA")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die[1])]
    if len(corners) != 2:
        raise PinError(f"{path}: DIEAREA is a polygon of {len(corners)} points, only a rectangle is read")
    (x1, y1), (x2, y2) = corners
    die = (x1 / units, y1 / units, x2 / units, y2 / units)

    start = re.search(r"^PINS (\d+) ;\n", text, re.M)
    if not start:
        raise PinError(f"{path}: no PINS section")
    end = re.search(r"^END PINS\b", text[start.end():], re.M)
    if not end:
        raise PinError(f"{path}: PINS section has no END PINS")
    declared = int(start[1])
    section = text[start.end():start.end() + end.start()]

    pins, supplies = {}, []
    statements = section.split(";")
    if statements[-1].strip():
        raise PinError(f"{path}: PINS section ends inside a pin: {statements[-1].strip()[:80]}")
    for statement in statements[:-1]:
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise PinError(f"{path}: unread PINS entry: {' '.join(tokens)[:80]}")
        name = tokens[1].replace("\\", "")
        pin = parse_def_pin(path, name, tokens[2:], units)
        if pin["use"] in SUPPLY_USES or pin["special"]:
            supplies.append(name)
            continue
        if name in pins:
            raise PinError(f"{path}: pin {name} is given twice")
        pins[name] = pin
    if len(pins) + len(supplies) != declared:
        raise PinError(f"{path}: PINS declares {declared} pins, {len(pins)} signal and {len(supplies)} supply pins read")
    return die, pins, supplies


def parse_def_pin(path, name, tokens, units):
    pin = {"direction": None, "use": "SIGNAL", "special": False}
    ports, shapes = [], None
    position = 0

    def take(count):
        nonlocal position
        if position + count > len(tokens):
            raise PinError(f"{path}: pin {name} ends early")
        words = tokens[position:position + count]
        position += count
        return words

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise PinError(f"{path}: pin {name}: expected a point, read {opening} {x} {y} {closing}")
        return int(x), int(y)

    while position < len(tokens):
        plus, keyword = take(2)
        if plus != "+":
            raise PinError(f"{path}: pin {name}: unread word {plus}")
        if keyword == "NET":
            take(1)
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = take(1)[0]
        elif keyword == "USE":
            pin["use"] = take(1)[0]
        elif keyword == "PORT":
            shapes = {"rects": [], "place": None}
            ports.append(shapes)
        elif keyword == "LAYER":
            if shapes is None:
                shapes = {"rects": [], "place": None}
                ports.append(shapes)
            layer = take(1)[0]
            while position < len(tokens) and tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            shapes["rects"].append((layer, point(), point()))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if shapes is None:
                raise PinError(f"{path}: pin {name} is placed before any shape")
            shapes["place"] = (point(), take(1)[0])
        elif pin["use"] in SUPPLY_USES or pin["special"]:
            # supply pins are left out, so their other shapes need not be read
            return pin
        else:
            raise PinError(f"{path}: pin {name}: + {keyword} is not read")

    if pin["use"] in SUPPLY_USES or pin["special"]:
        return pin
    if pin["direction"] is None:
        raise PinError(f"{path}: pin {name} has no DIRECTION")
    if len(ports) != 1 or len(ports[0]["rects"]) != 1:
        count = sum(len(port["rects"]) for port in ports)
        raise PinError(f"{path}: pin {name} has {count} shapes in {len(ports)} ports, one shape is read")
    port = ports[0]
    if port["place"] is None:
        raise PinError(f"{path}: pin {name} is not placed")
    (place_x, place_y), orientation = port["place"]
    if orientation not in ORIENTATIONS:
        raise PinError(f"{path}: pin {name}: orientation {orientation} is not read")
    layer, first, second = port["rects"][0]
    corners = [ORIENTATIONS[orientation](*corner) for corner in (first, second)]
    xs = [place_x + x for x, y in corners]
    ys = [place_y + y for x, y in corners]
    pin["layer"] = layer
    pin["box"] = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
    return pin


# LEF
def read_lef(path, text):
    lines = [line.split("#")[0].strip() for line in text.splitlines()]
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise PinError(f"{path}: {len(macros)} macros, one is read")
    if f"END {macros[0]}" not in lines:
        raise PinError(f"{path}: macro {macros[0]} has no END {macros[0]}")
    origin = (0.0, 0.0)
    size = None
    pins, supplies = {}, []
    number = lines.index(f"MACRO {macros[0]}") + 1
    while lines[number] != f"END {macros[0]}":
        words = lines[number].rstrip(";").split()
        number += 1
        if words[:1] == ["ORIGIN"]:
            origin = (float(words[1]), float(words[2]))
        elif words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"]:
            name = words[1]
            pin, number = parse_lef_pin(path, name, lines, number)
            if pin["use"] in SUPPLY_USES:
                supplies.append(name)
            elif name in pins:
                raise PinError(f"{path}: pin {name} is given twice")
            else:
                pins[name] = pin
    if size is None:
        raise PinError(f"{path}: no SIZE")
    if not pins:
        raise PinError(f"{path}: no signal PIN read")

    # shapes are drawn from the macro's origin, so each moves by ORIGIN into die coordinates
    for pin in pins.values():
        x1, y1, x2, y2 = pin["box"]
        pin["box"] = (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
    return (0.0, 0.0, size[0], size[1]), pins, supplies


def parse_lef_pin(path, name, lines, number):
    pin = {"direction": None, "use": "SIGNAL"}
    rects = []
    layer = None
    in_port = False
    while number < len(lines):
        line = lines[number]
        number += 1
        words = line.rstrip(";").split()
        if not words:
            continue
        if words == ["END", name]:
            break
        if in_port:
            if words[0] == "END":
                in_port = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                if len(values) != 4:
                    raise PinError(f"{path}: pin {name}: unread RECT: {line}")
                x1, y1, x2, y2 = (float(value) for value in values)
                rects.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] == "CLASS":
                continue
            elif pin["use"] in SUPPLY_USES:
                continue
            else:
                raise PinError(f"{path}: pin {name}: {words[0]} is not read")
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] in ("END", "PIN", "MACRO"):
            raise PinError(f"{path}: pin {name} has no END {name}")
    else:
        raise PinError(f"{path}: pin {name} has no END {name}")

    if pin["use"] in SUPPLY_USES:
        return pin, number
    if pin["direction"] is None:
        raise PinError(f"{path}: pin {name} has no DIRECTION")
    if len(rects) != 1:
        raise PinError(f"{path}: pin {name} has {len(rects)} shapes, one is read")
    pin["layer"], pin["box"] = rects[0]
    return pin, number


# TABLE
def read_layout(path):
    text = read_text(path)
    if re.search(r"^DESIGN \S+ ;", text[:10000], re.M):
        return read_def(path, text)
    if re.search(r"^MACRO \S+", text, re.M):
        return read_lef(path, text)
    raise PinError(f"{path}: neither a DEF (no DESIGN) nor a LEF (no MACRO)")


def rows(path):
    die, pins, supplies = read_layout(path)
    table = []
    for name, pin in pins.items():
        x1, y1, x2, y2 = pin["box"]
        # a pin belongs to the die edge that its shape touches
        touching = [edge for edge, side, limit in (("west", x1, die[0]), ("east", x2, die[2]),
                                                   ("south", y1, die[1]), ("north", y2, die[3]))
                    if abs(side - limit) < 1e-6]
        if len(touching) != 1:
            where = "no edge" if not touching else " and ".join(touching)
            raise PinError(f"{path}: pin {name} at ({x1:.3f} {y1:.3f}) ({x2:.3f} {y2:.3f}) touches {where} of the die")
        table.append({
            "name": name,
            "direction": pin["direction"].lower(),
            "edge": touching[0],
            "layer": pin["layer"],
            "x": (x1 + x2) / 2 - die[0],
            "y": (y1 + y2) / 2 - die[1],
            "width": x2 - x1,
            "height": y2 - y1,
        })
    table.sort(key=lambda row: (EDGES.index(row["edge"]), row["y"] if row["edge"] in ("west", "east") else row["x"], row["name"]))
    return die, table, supplies


# The source is named from the repository, without following the build link, so that the line is the
# same on every machine.
def label(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    relative = os.path.relpath(os.path.abspath(path), root)
    return path if relative.startswith("..") else relative


def compare(path, table, other_path, other_table):
    mine = {row["name"]: row for row in table}
    theirs = {row["name"]: row for row in other_table}
    differences = [f"only in {path}: {name}" for name in sorted(mine.keys() - theirs.keys())]
    differences += [f"only in {other_path}: {name}" for name in sorted(theirs.keys() - mine.keys())]
    for name in sorted(mine.keys() & theirs.keys()):
        for key in ("direction", "edge", "layer"):
            if mine[name][key] != theirs[name][key]:
                differences.append(f"{name}: {key} {mine[name][key]} in {path}, {theirs[name][key]} in {other_path}")
        for key in ("x", "y", "width", "height"):
            if abs(mine[name][key] - theirs[name][key]) > TOLERANCE:
                differences.append(f"{name}: {key} {mine[name][key]:.3f} in {path}, {theirs[name][key]:.3f} in {other_path}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF or abstract LEF of the block")
    parser.add_argument("--out", required=True, help="CSV to write")
    parser.add_argument("--compare", help="another DEF or LEF whose signal pins must match")
    arguments = parser.parse_args()

    try:
        die, table, supplies = rows(arguments.layout)
        differences = []
        if arguments.compare:
            other_die, other_table, other_supplies = rows(arguments.compare)
            if any(abs(a - b) > TOLERANCE for a, b in zip(die, other_die)):
                differences.append(f"die {die} in {arguments.layout}, {other_die} in {arguments.compare}")
            if sorted(supplies) != sorted(other_supplies):
                differences.append(f"supply pins {sorted(supplies)} in {arguments.layout}, {sorted(other_supplies)} in {arguments.compare}")
            differences += compare(arguments.layout, table, arguments.compare, other_table)
    except PinError as error:
        sys.exit(f"pin_table: {error}")

    with open(arguments.out, "w", newline="") as file:
        file.write(f"# Generated by scripts/pin_table.py from {label(arguments.layout)}. Do not edit: run the script again.\n")
        file.write(f"# Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um. Centres in um from the die's lower-left corner. "
                   f"Supply pins left out: {', '.join(supplies) or 'none'}.\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["name", "direction", "edge", "layer", "x_um", "y_um", "width_um", "height_um"])
        for row in table:
            writer.writerow([row["name"], row["direction"], row["edge"], row["layer"]] +
                            [f"{row[key]:.3f}" for key in ("x", "y", "width", "height")])

    counts = ", ".join(f"{edge} {sum(row['edge'] == edge for row in table)}" for edge in EDGES)
    print(f"pin_table: {len(table)} signal pins ({counts}), supply pins left out: {', '.join(supplies) or 'none'}; "
          f"written to {arguments.out}")
    if arguments.compare:
        for line in differences[:40]:
            print(f"pin_table: differs: {line}")
        if differences:
            print(f"pin_table: {len(differences)} differences against {arguments.compare}")
            return 1
        print(f"pin_table: same die, pin names, directions, layers, places and sizes as {arguments.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
