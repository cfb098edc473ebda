import sys

import klayout.db as db

source, cell_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(cell_name)
if cell is None:
    sys.exit(f"no cell {cell_name} in {source}")

# The cell keeps its name and its placements but loses its layout, as after a failed merge.
cell.clear_shapes()
cell.clear_insts()
layout.write(target)
