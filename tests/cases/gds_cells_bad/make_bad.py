import sys

import klayout.db as db

# a top that places an empty partition, an empty memory and a standard cell
# without layout next to one with
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rcl_top")
metal = layout.layer(20, 0)
for name, drawn in (("rcl_port", False), ("fakeram7_256x256", False), ("INVx1_ASAP7_75t_R", False), ("TAPCELL_ASAP7_75t_R", True)):
    cell = layout.create_cell(name)
    if drawn:
        cell.shapes(metal).insert(db.Box(0, 0, 216, 270))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
layout.write(sys.argv[1])
