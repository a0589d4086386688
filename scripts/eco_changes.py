#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import sys


def components(path):
    """Name -> (master, status, x, y, orient) of every component in a DEF file."""
    if not path.exists():
        raise ValueError(f"no DEF file {path}")
    cells = {}
    inside = False
    entry = []
    declared = None
    with path.open() as text:
        for line in text:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            entry += words
            if not entry or entry[-1] != ";":
                continue
            if entry[0] != "-":
                raise ValueError(f"{path}: unread component line: {' '.join(entry)}")
            name, master = entry[1], entry[2]
            place = (None, None, None, None)
            for index, word in enumerate(entry):
                if word in ("PLACED", "FIXED", "COVER") and entry[index + 1] == "(":
                    place = (word, int(entry[index + 2]), int(entry[index + 3]), entry[index + 5])
            cells[name] = (master, *place)
            entry = []
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if len(cells) != declared:
        raise ValueError(f"{path} declares {declared} components and holds {len(cells)}")
    return cells


def location(cell, units):
    if cell[2] is None:
        return "unplaced"
    return f"({cell[2] / units:.2f}, {cell[3] / units:.2f}) {cell[4]}"


def units_of(path):
    with path.open() as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"{path} gives no UNITS DISTANCE MICRONS")


def main():
    parser = argparse.ArgumentParser(description="List the instances that an ECO added, resized, moved or removed.")
    parser.add_argument("--base", required=True, type=pathlib.Path, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, type=pathlib.Path, help="DEF of the ECO layout")
    parser.add_argument("--fill", nargs="+", default=["sg13g2_fill_*"], help="masters of fill cells, patterns allowed")
    parser.add_argument("--macros", nargs="+", default=["RM_IHPSG13_*"], help="masters of the frozen macros")
    parser.add_argument("--limit", type=float, default=3.0, help="largest share of the base's instances, percent")
    parser.add_argument("--out", type=pathlib.Path, help="report file; the summary also goes to standard output")
    args = parser.parse_args()

    try:
        units = units_of(args.base)
        if units_of(args.eco) != units:
            raise ValueError("the two DEF files have different units")
        # The base count is then sign-off's placed_cells of the base layout.
        is_fill = lambda cell: any(fnmatch.fnmatchcase(cell[0], pattern) for pattern in args.fill + args.macros)
        base = {name: cell for name, cell in components(args.base).items() if not is_fill(cell)}
        eco = {name: cell for name, cell in components(args.eco).items() if not is_fill(cell)}
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"eco_changes: cannot run: {error}")
    if not base:
        sys.exit("eco_changes: cannot run: the base has no instance besides fill and macros")

    # CHANGES
    rows = []
    counts = {"added": 0, "resized": 0, "moved": 0, "removed": 0}
    for name, cell in eco.items():
        before = base.get(name)
        if before is None:
            kind = "added"
        elif before[0] != cell[0]:
            kind = "resized" if before[2:] == cell[2:] else "resized+moved"
        elif before[2:] != cell[2:]:
            kind = "moved"
        else:
            continue
        counts[kind.split("+")[0]] += 1
        rows.append((kind, name, before[0] if before else "-", cell[0],
                     location(before, units) if before else "-", location(cell, units)))
    for name, before in base.items():
        if name not in eco:
            counts["removed"] += 1
            rows.append(("removed", name, before[0], "-", location(before, units), "-"))

    changed = sum(counts.values())
    share = 100.0 * changed / len(base)
    summary = [
        f"eco_changes: base {args.base}: {len(base)} instances, fill cells and macros aside; ECO {args.eco}: {len(eco)}",
        "eco_changes: " + ", ".join(f"{count} {kind}" for kind, count in counts.items())
        + " (resized and moved counts once, as resized)",
        f"eco_changes: {changed} changed instances, {share:.2f}% of the base (limit {args.limit:.2f}%)",
    ]
    if args.out:
        width = max([len(row[1]) for row in rows] + [8])
        lines = ["Written by scripts/eco_changes.py.", ""] + summary + ["", f"{'change':14} {'instance':{width}} {'master before':22} {'master after':22} location before -> after"]
        for kind, name, before, after, where_before, where_after in sorted(rows):
            lines.append(f"{kind:14} {name:{width}} {before:22} {after:22} {where_before} -> {where_after}")
        args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(summary))
    if share > args.limit:
        print("eco_changes: FAIL")
        sys.exit(1)
    print("eco_changes: pass")


if __name__ == "__main__":
    main()
