# Picture of the merged layout
# make top-merged-picture runs this script, and runs/top-route-04-merged.png is a copy of its output.

import argparse
import sys
import time

import klayout.db as db
import klayout.lay as lay

CELL_COLOR = "#909090"
MACRO_COLOR = "#e69138"
BOUNDARY_COLOR = "#909090"
GROUP_COLORS = ["#ff40ff", "#40e0ff", "#ffe040", "#60ff60"]
MACRO_LAYER = db.LayerInfo(1000, 0, "macro outline")


def note(text):
    print(f"merged picture: {text}", flush=True)


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def placements(cell, cache):
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    layout = cell.layout()
    count = 0 if cell.parent_cells() else 1
    for parent in cell.each_parent_inst():
        count += placements(layout.cell(parent.parent_cell_index()), cache) * parent.inst().size()
    cache[cell.cell_index()] = count
    return count


def layer_node(source, name, color, dither=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.name = name
    node.fill_color = int(color[1:], 16)
    node.frame_color = node.fill_color
    node.dither_pattern = dither
    node.width = width
    return node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros without layout")
    parser.add_argument("--group", action="append", default=[], help="instance name prefix to shade")
    parser.add_argument("--png", required=True)
    parser.add_argument("--height", type=int, default=1080)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # Read the merged layout
    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    note(f"read {args.gds} in {time.time() - start:.0f} s, top cell {top.name}, {layout.cells()} cells")

    # Draw the outline of every empty macro from its LEF
    # The kit's fakeram macros have no layout, so the merged GDS holds them as empty cells.
    sizes = read_macro_sizes(args.lef)
    macro_layer = layout.layer(MACRO_LAYER)
    cache = {}
    empty = [cell for cell in layout.each_cell() if cell.is_empty() and not cell.is_top()
             and cell.parent_cells()]
    for cell in empty:
        if cell.name not in sizes:
            sys.exit(f"merged picture: {cell.name} is empty and no LEF gives its size")
        width, height = sizes[cell.name]
        cell.shapes(macro_layer).insert(db.DBox(0, 0, width, height))
        note(f"{cell.name}: {width} x {height} um outline, placed {placements(cell, cache)} times")
    if not empty:
        sys.exit("merged picture: no empty macro cell found")

    # Shade each instance group of the top cell
    # Instances carry their DEF name in GDS property 1, which is how a group is found.
    boxes = {prefix: db.Region() for prefix in args.group}
    counts = {prefix: 0 for prefix in args.group}
    for instance in top.each_inst():
        if not instance.prop_id:
            continue
        name = str(instance.property(1))
        for prefix in args.group:
            if name.startswith(prefix):
                boxes[prefix].insert(instance.bbox())
                counts[prefix] += 1
                break
    group_layers = []
    for number, prefix in enumerate(args.group):
        region = boxes[prefix]
        if region.is_empty():
            sys.exit(f"merged picture: no instance of the top cell begins with {prefix}")
        # Close the gaps between neighbouring cells so that the group reads as one area.
        step = int(round(1.0 / layout.dbu))
        region = region.merged().sized(step).sized(-step)
        info = db.LayerInfo(1001 + number, 0, prefix)
        top.shapes(layout.layer(info)).insert(region)
        bbox = region.bbox().to_dtype(layout.dbu)
        note(f"{prefix}: {counts[prefix]} instances, {region.area() * layout.dbu ** 2:.0f} um2 shaded, "
             f"bounding box {bbox}")
        group_layers.append((info, prefix, GROUP_COLORS[number % len(GROUP_COLORS)]))

    # Set up the view
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("drawing-workers", str(args.threads))
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    view.insert_layer(view.end_layers(), layer_node("11/0", "cells", CELL_COLOR))
    view.insert_layer(view.end_layers(), layer_node("235/0", "boundary", BOUNDARY_COLOR, dither=1))
    view.insert_layer(view.end_layers(), layer_node(
        f"{MACRO_LAYER.layer}/{MACRO_LAYER.datatype}", "macros", MACRO_COLOR, dither=5, width=2))
    for info, prefix, color in group_layers:
        view.insert_layer(view.end_layers(), layer_node(
            f"{info.layer}/{info.datatype}", prefix, color, dither=2, width=2))

    # Render at the die's aspect ratio
    die = top.dbbox()
    margin = 0.01 * die.height()
    frame = db.DBox(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin)
    width = int(round(args.height * frame.width() / frame.height()))
    start = time.time()
    view.save_image_with_options(args.png, width, args.height, 0, 2, 0, frame, False)
    note(f"wrote {args.png}, {width} x {args.height} px, in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
