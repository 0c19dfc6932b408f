# ============================================================================
# stream.py  GDS of a routed design from its DEF
# ============================================================================

import os
import sys

import pya

environment = os.environ
design = environment["DESIGN_TOP"]

# DEF reader
# LEF files are given with absolute paths, because the reader otherwise takes
# them relative to the DEF's folder and silently drops the signal vias. The
# kit's layer map puts pins on the drawing and the pin datatype both.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(environment["LAYER_MAP"])
lefdef.lef_files = [os.path.abspath(path) for path in
                    [environment["TECH_LEF"], environment["CELL_LEF"]] + environment.get("MACRO_LEFS", "").split()]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.dbu = 0.001

layout = pya.Layout()
layout.read(environment["STREAM_DEF"], options)
top_index = layout.cell(design).cell_index()

# Cell layouts
# The abstracts are emptied and filled from the kit's cell GDS and the macros'
# own. A hardened block's GDS holds the kit's cells again, which overwrite
# their equals instead of adding a second copy of every shape.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in environment["CELL_GDS"].split() + environment.get("MACRO_GDS", "").split():
    layout.read(path, gds_options)

# Top cell alone
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))

# Via cells are named after the design, so that a level above can read this
# stream beside its own vias of the same name.
for cell in stream.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{design}_{cell.name}"

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"stream.py: cell {cell.name} has no layout")
        errors += 1

# Shape counts
# A GDS without cuts or pin labels streams without error, so both are counted.
counts = {}
for layer_index in stream.layer_indexes():
    info = stream.get_info(layer_index)
    shapes = 0
    texts = 0
    for iterator in [top.begin_shapes_rec(layer_index)]:
        while not iterator.at_end():
            if iterator.shape().is_text():
                texts += 1
            else:
                shapes += 1
            iterator.next()
    counts[(info.layer, info.datatype)] = (shapes, texts)
for (layer, datatype), (shapes, texts) in sorted(counts.items()):
    print(f"layer {layer:3d}/{datatype:<3d} shapes {shapes:9d} texts {texts:6d}")

for name, key in (("via", (68, 44)), ("via2", (69, 44)), ("via3", (70, 44))):
    if counts.get(key, (0, 0))[0] == 0:
        print(f"stream.py: no {name} cuts in the stream")
        errors += 1
# Every DEF pin needs its label in the top cell itself
with open(environment["STREAM_DEF"]) as handle:
    pins = next((int(line.split()[1]) for line in handle if line.startswith("PINS ")), 0)
labels = 0
for layer_index in stream.layer_indexes():
    labels += sum(1 for shape in top.shapes(layer_index).each() if shape.is_text())
print(f"pins {pins} labels {labels}")
if labels < pins:
    print("stream.py: pins without a label in the top cell")
    errors += 1

if errors:
    sys.exit(1)
# The library and structure records carry zero dates, so that the same
# layout streams to the same bytes: a GDS streamed again after a new
# checkout (the rule goes by file dates) no longer differs from the one
# that sign-off judged.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
stream.write(environment["STREAM_OUT"], save_options)
print(f"stream.py: wrote {environment['STREAM_OUT']}")
