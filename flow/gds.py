"""GDS of srch: the routed DEF with the layouts of the kit's cells and SRAMs."""

import os
import sys

import klayout.db as db

environment = os.environ
technology = db.Technology()
technology.load(environment["KLAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = environment["KLAYOUT_MAP"]
lefdef.lef_files = [environment["TECH_LEF"], environment["CELL_LEF"], *environment["MACRO_LEFS"].split()]
lefdef.read_lef_with_def = False

# Every cell takes its drawn layout, never the abstract of its LEF.
lefdef.macro_layout_files = [environment["CELL_GDS"], *environment["MACRO_GDS"].split()]
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(environment["DEF"], options)
top = layout.top_cell()
if top.name != environment["TOP"]:
    sys.exit(f"gds.py: the top cell is {top.name}, not {environment['TOP']}")

# A cell that the DEF places and no GDS draws would stream as an empty box.
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    sys.exit(f"gds.py: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

layout.write(environment["GDS"])
print(f"gds.py: wrote {environment['GDS']} with {len(list(top.each_child_cell()))} cells under {top.name}")
