# Draw each partition's cells as in its own GDS within the top's GDS

# The flow's merge reads the platform's cells and each partition's GDS into one layout, and KLayout adds the
# shapes of a cell met again to the cell already read. Every standard cell and via that a partition shares with
# the top is then drawn two or three times over, and a via that the top draws otherwise than a partition carries
# both drawings. A shared cell takes the partition's shapes again. Where the top's drawing differs, the top keeps
# the merged cell, and the partitions get a copy of their own drawing under a name with a suffix.
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
partitions = dict(argument.split("=", 1) for argument in sys.argv[3:])
layout = db.Layout()
layout.read(source)


def shape_set(owner, cell):
    found = set()
    for layer in owner.layer_indexes():
        info = owner.get_info(layer)
        for shape in cell.shapes(layer).each():
            found.add((info.layer, info.datatype, str(shape)))
    return found


def draw(cell, owner, drawn):
    cell.clear_shapes()
    for layer in owner.layer_indexes():
        shapes = drawn.shapes(layer)
        if shapes.size():
            cell.shapes(layout.layer(owner.get_info(layer))).insert(shapes)


def drop_repeats(cell):
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        seen = set()
        repeats = []
        for shape in shapes.each():
            key = str(shape)
            if key in seen:
                repeats.append(shape)
            seen.add(key)
        for shape in repeats:
            shapes.erase(shape)


# Cells whose merged drawing holds shapes that a partition lacks
redrawn = set()
split = {}
readers = {}
for name, path in partitions.items():
    partition = db.Layout()
    partition.read(path)
    readers[name] = partition
    if abs(partition.dbu - layout.dbu) > 1e-12:
        sys.exit(f"gds-single: FAIL {path} has a database unit of {partition.dbu}, the top {layout.dbu}")
    for cell in partition.each_cell():
        if cell.name == name or not layout.has_cell(cell.name):
            continue
        if cell.child_cells() > 0:
            sys.exit(f"gds-single: FAIL {cell.name} of {path} holds other cells")
        merged = layout.cell(cell.name)
        if shape_set(layout, merged) - shape_set(partition, cell):
            split.setdefault(cell.name, []).append(name)
        else:
            redrawn.add(cell.name)

# Give the partitions their own copy of each such cell
for cell_name, owners in split.items():
    for owner in owners:
        partition = readers[owner]
        copy = layout.create_cell(f"{cell_name}_{owner}")
        draw(copy, partition, partition.cell(cell_name))
        original = layout.cell(cell_name).cell_index()
        holder = layout.cell(owner)
        for instance in list(holder.each_inst()):
            if instance.cell_index == original:
                instance.cell_index = copy.cell_index()
    drop_repeats(layout.cell(cell_name))

# Draw the other shared cells as the partitions do
for cell_name in redrawn - set(split):
    for name, partition in readers.items():
        if partition.has_cell(cell_name):
            draw(layout.cell(cell_name), partition, partition.cell(cell_name))
            break

layout.write(target)
print(f"gds-single: {len(redrawn - set(split))} shared cells drawn as in the partitions, "
      f"{len(split)} split into the partitions' own copies ({', '.join(sorted(split))}), written to {target}")
