#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_case.py
# Writes a GDS naming a cell it never defines
# ------------------------------------------------------------------------------

import sys
from pathlib import Path

import klayout.db as db

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

# The top places an inverter whose layout is left out: a ghost cell is
# written as a reference alone.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("small")
inverter = layout.create_cell("INVx1_ASAP7_75t_L")
inverter.ghost_cell = True
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Point(1080, 2700))))
top.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 10800, 10800))
layout.write(str(out / "case.gds"))

(out / "case.def").write_text("""VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 1 ;
    - u_inverter INVx1_ASAP7_75t_L + PLACED ( 1080 2700 ) N ;
END COMPONENTS
END DESIGN
""")
