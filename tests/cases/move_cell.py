#!/usr/bin/env python3
"""Copy a GDS with one standard cell of the top cell moved by one site."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name.startswith('sky130_fd_sc_hd__nand2_'):
        moved = instance.cplx_trans
        instance.transform(db.ICplxTrans(1.0, 0, False, db.Vector(460, 0)))
        print(f'move cell: {instance.cell.name} from {moved} by one site')
        break
else:
    sys.exit('move cell: no nand2 in the top cell')
layout.write(sys.argv[2])
