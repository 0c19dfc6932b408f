#!/usr/bin/env python3
# ============================================================================
# congestion_image.py  global route congestion picture of a level
# ============================================================================
"""Usage: flow/scripts/congestion_image.py DATABASE PNG [--size PIXELS]

DATABASE is a stage saved after global routing (5_2_grt.odb or later). The
script runs itself again under openroad's Python where plain Python has no
odb.
"""

import argparse
import os
import pathlib
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import unit_image as picture  # noqa: E402

# The global router stores usage and capacity of every gcell and layer in
# the database. Its usage counts blockages and the layer adjustments as well
# as wires, so a gcell under a macro or a fully adjusted layer reads full.

BINS = [
    ("Below 70%",       "#ffffb2"),
    ("70% to 85%",      "#fecc5c"),
    ("85% to full",     "#fd8d3c"),
    ("Full",            "#d7191c"),
    ("Over on a layer", "#2166ac"),
]
LOW, MIDDLE = 0.70, 0.85


def gcell_maps(db, block):
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"congestion_image: {block.getName()} has no gcell grid, so it was not routed globally")
    columns, rows = len(grid.getGridX()), len(grid.getGridY())
    maps, over_counts = {}, {}
    for layer in db.getTech().getLayers():
        if layer.getRoutingLevel() == 0:
            continue
        usage = numpy.array([[grid.getUsage(layer, column, row) for column in range(columns)]
                             for row in range(rows)], numpy.float64)
        capacity = numpy.array([[grid.getCapacity(layer, column, row) for column in range(columns)]
                                for row in range(rows)], numpy.float64)
        if not capacity.any():
            continue
        direction = layer.getDirection()
        if direction not in maps:
            maps[direction] = {"layers": [], "usage": 0.0, "capacity": 0.0, "over": False}
        entry = maps[direction]
        entry["layers"].append(layer.getName())
        entry["usage"] = entry["usage"] + usage
        entry["capacity"] = entry["capacity"] + capacity
        entry["over"] = entry["over"] | (usage > capacity)
        over_counts[layer.getName()] = int((usage > capacity).sum())
    if not maps or not any(entry["usage"].any() for entry in maps.values()):
        sys.exit(f"congestion_image: {block.getName()} holds no global route usage")
    return grid, maps, over_counts


def bins(entry):
    usage, capacity = entry["usage"], entry["capacity"]
    ratio = numpy.divide(usage, capacity, out=numpy.zeros_like(usage), where=capacity > 0)
    result = numpy.select([entry["over"], usage >= capacity, ratio >= MIDDLE, ratio >= LOW], [4, 3, 2, 1], 0)
    return numpy.where(capacity > 0, result, -1)


def draw_map(canvas, frame, grid, classes, die_points):
    die = frame.die
    starts_x = numpy.array(grid.getGridX())
    starts_y = numpy.array(grid.getGridY())
    x = die.xMin() + (numpy.arange(frame.width) + 0.5) / frame.scale
    y = die.yMax() - (numpy.arange(frame.height) + 0.5) / frame.scale
    column = numpy.clip(numpy.searchsorted(starts_x, x, side="right") - 1, 0, len(starts_x) - 1)
    row = numpy.clip(numpy.searchsorted(starts_y, y, side="right") - 1, 0, len(starts_y) - 1)
    chosen = classes[row[:, None], column[None, :]]
    palette = numpy.stack([picture.rgb(colour) for _, colour in BINS])
    inside = picture.die_mask(frame, die_points) & (chosen >= 0)
    alpha = inside.astype(numpy.float32)[:, :, None]
    top, left = int(frame.top), int(frame.left)
    region = canvas.pixels[top:top + frame.height, left:left + frame.width]
    region[:] = region * (1 - alpha) + palette[numpy.maximum(chosen, 0)] * alpha


def main(arguments):
    parser = argparse.ArgumentParser(description="Global route congestion picture of a level.")
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--size", type=int, default=1600, help="long side in pixels")
    options = parser.parse_args(arguments)

    db, block = picture.open_block(options.database)
    grid, maps, over_counts = gcell_maps(db, block)
    font = picture.load_font()
    for name, count in over_counts.items():
        print(f"{name:6s} {count:6d} gcells over capacity")

    panels = [(direction.capitalize(), maps[direction]) for direction in ("HORIZONTAL", "VERTICAL") if direction in maps]
    counts = [f"{name} {count}" for name, count in over_counts.items()]
    notes = ["Blockages and adjustments", "count as usage.", "Gcells over capacity:"]
    notes += [", ".join(counts[index:index + 2]) for index in range(0, len(counts), 2)]
    entries = [(label, "cell", colour) for label, colour in BINS]
    title = f"{block.getName()}, {pathlib.Path(options.database).stem}"

    die = block.getDieArea()
    die_points = picture.polygon_points(block.getDieAreaPolygon())
    caption_size = options.size / 36
    frames, legend, legend_at, size = picture.arrange(
        die, die_points, options.size, lambda em: picture.Legend(font, title, entries, notes, em),
        panels=len(panels), header=int(1.6 * caption_size))

    canvas = picture.Canvas(*size)
    for frame, (direction, entry) in zip(frames, panels):
        picture.draw_die(canvas, frame, die_points)
        draw_map(canvas, frame, grid, bins(entry), die_points)
        picture.draw_edges(canvas, frame, block, die_points)
        picture.draw_macros(canvas, frame, block, font, pins=False)
        caption = f"{direction}, {', '.join(entry['layers'])}"
        fitted = min(caption_size, frame.width / font.width(caption, 1.0))
        canvas.text(font, caption, fitted, frame.left, frame.top - 0.4 * caption_size - 1.15 * fitted,
                    picture.COLOURS["text"])
    legend.draw(canvas, *legend_at)
    canvas.write(options.png)
    print(f"wrote {options.png}, {canvas.width} x {canvas.height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
