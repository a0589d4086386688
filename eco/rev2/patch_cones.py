#!/usr/bin/env python3
"""Takes the new logic of revision 2 out of the fresh synthesis of the patched RTL.

For every register of the list, the cells of its next-state cone are written out with their pins. A
cone ends at a register or SRAM output, a port, a constant, or a kept net that the list names for that
register, which stands for the register's present next-state net in the start database.
"""
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
CONSTANT = re.compile(r"^1'b([01])$")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def tcl_value(value):
    """A Tcl dict or list, so that the layout step reads the patch without a JSON package."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if any(mark in text for mark in "{}\\"):
        raise ValueError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def register_name(instance):
    """The RTL name of a register cell: its instance name without the suffix that synthesis adds."""
    return instance.split("$", 1)[0]


def directions(lef_files):
    """Master -> {pin: direction} from the LEF files."""
    result = {}
    for path in lef_files:
        master = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                result[master] = {}
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and master and pin:
                result[master][pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                master = None
    return result


def read_netlist(path, pin_directions):
    cells = {}
    drivers = {}
    text = pathlib.Path(path).read_text()
    inputs = {plain(name) for name in re.findall(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)", text, re.M)}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "wire", "input", "output", "assign"):
            continue
        if master not in pin_directions:
            raise ValueError(f"{path}: no LEF for {master} ({name})")
        pins = {}
        for pin in PIN.finditer(body):
            if pin.group(2) is None:
                continue
            if pin.group(1) not in pin_directions[master]:
                raise ValueError(f"{path}: {master} has no pin {pin.group(1)} ({name})")
            pins[pin.group(1)] = plain(pin.group(2))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin_directions[master][pin] == "OUTPUT":
                drivers[net] = (name, pin)
    if not cells or not inputs:
        raise ValueError(f"{path}: no cell instance or input port read")
    return cells, drivers, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="lines of REGISTER [KEPT_NET]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pin_directions = directions(args.lef)
    cells, drivers, inputs = read_netlist(args.netlist, pin_directions)

    def sequential(master):
        return "CLK" in pin_directions[master] or master.startswith("RM_")

    by_register = {}
    for name, (master, pins) in cells.items():
        if sequential(master) and "D" in pins:
            by_register.setdefault(register_name(name), []).append(name)

    wanted = []
    kept = {}
    for line in pathlib.Path(args.registers).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        found = by_register.get(words[0], [])
        if len(found) != 1:
            raise ValueError(f"register {words[0]}: {len(found)} cells in {args.netlist}")
        wanted.append(found[0])
        if len(words) > 1:
            kept[words[1]] = words[0]
    missing = [net for net in kept if net not in drivers]
    if missing:
        raise ValueError(f"kept nets not found in {args.netlist}: {missing}")

    # CONES
    nets = {}
    cone = []
    seen = set()
    stack = [cells[name][1]["D"] for name in wanted]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        constant = CONSTANT.match(net)
        if constant:
            nets[net] = {"kind": "constant", "value": int(constant.group(1))}
            continue
        if net in kept:
            nets[net] = {"kind": "next_state", "register": kept[net]}
            continue
        if net not in drivers:
            if re.sub(r"\[\d+\]$", "", net) not in inputs:
                raise ValueError(f"{net} has no driver and is no input port")
            nets[net] = {"kind": "port", "port": net}
            continue
        name, pin = drivers[net]
        master, pins = cells[name]
        if master.startswith("sg13g2_tie"):
            nets[net] = {"kind": "constant", "value": 1 if pin == "L_HI" else 0}
            continue
        if sequential(master):
            register = register_name(name)
            if name in wanted:
                nets[net] = {"kind": "new_register", "register": register, "pin": pin}
            elif master.startswith("RM_"):
                nets[net] = {"kind": "macro", "instance": name, "pin": pin}
            else:
                nets[net] = {"kind": "register", "register": register, "pin": pin}
            continue
        nets[net] = {"kind": "new"}
        cone.append(name)
        stack.extend(net for pin, net in pins.items() if pin_directions[master][pin] != "OUTPUT")

    # A start register on the same reset net gives a new register its reset.
    resets = {}
    for name, (master, pins) in cells.items():
        if sequential(master) and "RESET_B" in pins and name not in wanted:
            resets.setdefault(pins["RESET_B"], []).append(register_name(name))
    registers = []
    for name in wanted:
        master, pins = cells[name]
        registers.append({"register": register_name(name), "instance": name, "master": master,
                          "next_state": pins["D"], "q": pins.get("Q"),
                          "reset_like": sorted(resets.get(pins.get("RESET_B"), []))[:8]})
        nets.setdefault(pins["D"], {"kind": "new"})
        if pins.get("Q"):
            nets.setdefault(pins["Q"], {"kind": "new_register", "register": register_name(name), "pin": "Q"})
    logic = [{"instance": name, "master": cells[name][0], "pins": cells[name][1]} for name in sorted(cone)]
    for entry in logic:
        for net in entry["pins"].values():
            nets.setdefault(net, {"kind": "new"})

    pathlib.Path(args.out).write_text(tcl_value(
        {"netlist": args.netlist, "registers": registers, "cells": logic, "nets": nets}) + "\n")
    kinds = {}
    for entry in nets.values():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    print(f"patch_cones: {len(registers)} registers, {len(logic)} logic cells, nets {kinds}")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError) as error:
        print(f"patch_cones: {error}", file=sys.stderr)
        sys.exit(1)
