# Draw each partition's cells once in the top's GDS

# The flow's merge reads the platform's cells and each partition's GDS into one layout, and KLayout adds the
# shapes of a cell met again to the cell already read, so every standard cell and via that a partition also holds
# is drawn two or three times over. Each such cell takes the shapes of the partition's own copy again.
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
partitions = dict(argument.split("=", 1) for argument in sys.argv[3:])
layout = db.Layout()
layout.read(source)

redrawn = set()
for name, path in partitions.items():
    partition = db.Layout()
    partition.read(path)
    if abs(partition.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds-single: FAIL {path} has a database unit of {partition.dbu}, the top {layout.dbu}")
    for cell in partition.each_cell():
        if cell.name == name or cell.name in redrawn or not layout.has_cell(cell.name):
            continue
        if cell.child_cells() > 0:
            sys.exit(f"gds-single: FAIL {cell.name} of {path} holds other cells")
        merged = layout.cell(cell.name)
        merged.clear_shapes()
        for layer in partition.layer_indexes():
            shapes = cell.shapes(layer)
            if shapes.size():
                merged.shapes(layout.layer(partition.get_info(layer))).insert(shapes)
        redrawn.add(cell.name)

layout.write(target)
print(f"gds-single: {len(redrawn)} cells drawn as in {', '.join(partitions.values())}, written to {target}")
