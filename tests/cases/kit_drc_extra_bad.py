# An Activ square of 0.1 um2 under a top cell srch, against the kit's 0.122 um2 of Act.d
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("srch")
activ = layout.layer(1, 0)

# 0.32 um on a side, wider than any width rule, so that only the area rule is broken
top.shapes(activ).insert(db.DBox(0.0, 0.0, 0.32, 0.3125))

layout.write(sys.argv[1])
print(f"kit_drc_extra_bad.py: wrote {sys.argv[1]}")
