# ============================================================================
# merge_gds.py: routed DEF and cell layouts streamed to GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt)")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
options = parser.parse_args()


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


for path in [options.def_file, options.tech, *options.lef, *options.gds]:
    if not os.path.isfile(path):
        fail(f"cannot read {path}")

# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# The platform's layer map and LEF/DEF options, with every LEF given by its
# absolute path: the technology file names its LEF relative to the DEF's
# folder, and a miss there only warns and drops the vias.
technology = db.Technology()
technology.load(options.tech)
reader = technology.load_layout_options
lefdef = reader.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in options.lef]
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
lefdef.produce_obstructions = False
lefdef.produce_blockages = False

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
layout = db.Layout()
layout.read(options.def_file, reader)
top = layout.cell(options.top)
if top is None:
    fail(f"{options.def_file} has no top cell {options.top}")

# The LEF macros, by name, as opposed to the via cells that the reader makes.
macros = set()
for path in options.lef[1:]:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# Every placed cell takes the library's layout unchanged, so that it stays
# an instance of a cell equal to the kit's own.
library = db.Layout()
for path in options.gds:
    library.read(path)
if abs(library.dbu - layout.dbu) > 1e-12:
    fail(f"the cell layouts have a unit of {library.dbu} um, the design {layout.dbu} um")

empty_allowed = re.compile(options.allow_empty) if options.allow_empty else None
replaced = 0
black_boxes = 0
missing = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name not in macros:
        continue
    source = library.cell(cell.name)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
        replaced += 1
    elif empty_allowed and empty_allowed.fullmatch(cell.name):
        # A macro without layout stays an empty cell, a black box for the decks.
        black_boxes += 1
    else:
        missing.append(cell.name)

if missing:
    fail(f"no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# ----------------------------------------------------------------------------
# Block pins
# ----------------------------------------------------------------------------
# The platform's layer map puts the ports on datatype 251 alone. A copy on
# the drawn datatype of each metal lets the decks and the parent's router
# see them as wire.
PIN_DATATYPE = 251
pin_copies = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != PIN_DATATYPE:
        continue
    shapes = top.shapes(layer_index)
    region = db.Region(shapes)
    if region.is_empty():
        continue
    drawn = layout.layer(info.layer, 0)
    top.shapes(drawn).insert(region)
    pin_copies += region.count()

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
# Nothing may sit above the design's own top cell.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

writer = db.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(options.out, writer)
print(f"merge_gds: {replaced} cell layouts, {black_boxes} empty macros, {pin_copies} pin shapes copied, written to {options.out}")
