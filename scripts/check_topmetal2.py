import argparse
import os
import sys

import klayout.db as db

NAME = "TopMetal2"


def fail(message):
    print(f"check_topmetal2: FAIL, {message}")
    sys.exit(1)


def topmetal2_layers(map_path):
    # Every map line that names the layer gives its GDS layer and one of its datatypes.
    layers = set()
    with open(map_path) as source:
        for line in source:
            fields = line.split()
            if len(fields) < 4 or line.lstrip().startswith("#"):
                continue
            name = fields[1] if fields[0] == "NAME" else fields[0]
            if name.split("/")[0] == NAME and fields[-2].isdigit() and fields[-1].isdigit():
                layers.add((int(fields[-2]), int(fields[-1])))
    return layers


def main():
    kit_map = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser = argparse.ArgumentParser(description="Fail if a GDS holds any shape on TopMetal2.")
    parser.add_argument("gds")
    parser.add_argument("--map", default=kit_map)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.map):
        fail(f"no layer map at {arguments.map}")
    pairs = topmetal2_layers(arguments.map)
    if not pairs:
        fail(f"{NAME} not found in {arguments.map}")
    numbers = {layer for layer, _ in pairs}

    if not os.path.isfile(arguments.gds):
        fail(f"no GDS at {arguments.gds}")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except Exception as error:
        fail(f"{arguments.gds} cannot be read: {error}")
    tops = layout.top_cells()
    if not tops:
        fail(f"{arguments.gds} holds no cell")

    # Every datatype of the layer counts, not only those in the map, and every cell is searched,
    # whether or not it is placed, so a stray label or pin shape is found as well.
    found = {}
    example = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        for cell_index in range(layout.cells()):
            shapes = layout.cell(cell_index).shapes(index)
            if shapes.is_empty():
                continue
            found[(info.layer, info.datatype)] = found.get((info.layer, info.datatype), 0) + shapes.size()
            if example is None:
                shape = next(iter(shapes.each()))
                example = f"{layout.cell(cell_index).name} {shape.dbbox()}"

    searched = ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(pairs))
    top_names = ", ".join(cell.name for cell in tops)
    if found:
        counts = ", ".join(f"{count} on {layer}/{datatype}" for (layer, datatype), count in sorted(found.items()))
        fail(f"{arguments.gds} ({top_names}) holds {NAME} shapes: {counts}, the first in {example}")
    print(f"check_topmetal2: PASS, no shape on layer {', '.join(map(str, sorted(numbers)))} ({NAME}, map lists "
          f"{searched}) in {layout.cells()} cells of {arguments.gds} ({top_names})")


if __name__ == "__main__":
    main()
