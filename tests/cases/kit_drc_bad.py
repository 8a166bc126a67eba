# Two Metal1 bars 0.10 um apart under a top cell srch, against the kit's 0.18 um of M1.b
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("srch")
metal1 = layout.layer(8, 0)

# bars 0.30 um wide and 1.00 um long, so that only the spacing rule is broken
top.shapes(metal1).insert(db.DBox(0.0, 0.0, 1.0, 0.3))
top.shapes(metal1).insert(db.DBox(0.0, 0.4, 1.0, 0.7))

layout.write(sys.argv[1])
print(f"kit_drc_bad.py: wrote {sys.argv[1]}")
