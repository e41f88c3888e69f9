"""Hand-off GDS in KLayout

Reads each level's GDS from the hand-off folder and checks that it has one top cell of the level's name, that each
partition's layout has the size of its abstract, and that the top places four banks, one collector and the monitor.

    $PYTHON_EXE scripts/handoff/check_gds.py HANDOFF_DIR
"""

import re
import sys

import klayout.db as db

PARTITIONS = ("rf_bank", "operand_collector")
INSTANCES = {"rf_bank": 4, "operand_collector": 1, "droop_thermal_monitor": 1}


class GdsError(Exception):
    pass


def abstract_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    found = re.search(rf"MACRO {macro}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not found:
        raise GdsError(f"{path} gives no size for {macro}")
    return float(found.group(1)), float(found.group(2))


def read(path, level):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise GdsError(f"{path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise GdsError(f"{path} has the top cells {tops}, not {level}")
    return layout, layout.top_cell()


def size(layout, cell):
    box = cell.dbbox()
    return box.width(), box.height()


def check(handoff):
    sizes = {}

    # Compare each partition's layout with its abstract
    for partition in PARTITIONS:
        layout, cell = read(f"{handoff}/gds/{partition}.gds", partition)
        width, height = size(layout, cell)
        lef_width, lef_height = abstract_size(f"{handoff}/lef/{partition}.lef", partition)
        if abs(width - lef_width) > 0.001 or abs(height - lef_height) > 0.001:
            raise GdsError(f"{partition}: layout {width:.3f} x {height:.3f} um, abstract {lef_width:.3f} x "
                           f"{lef_height:.3f} um")
        sizes[partition] = (width, height)
        print(f"handoff-check: gds {partition}: {width:.3f} x {height:.3f} um, as its abstract, "
              f"{layout.cells()} cells")

    # Count the blocks that the top places and compare the partitions' cells with their own layouts
    layout, top = read(f"{handoff}/gds/lancers_oc.gds", "lancers_oc")
    width, height = size(layout, top)
    counts = {name: 0 for name in INSTANCES}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in counts:
            counts[name] += instance.size()
    for name, expected in INSTANCES.items():
        if counts[name] != expected:
            raise GdsError(f"lancers_oc places {counts[name]} of {name}, {expected} expected")
    for partition in PARTITIONS:
        placed = size(layout, layout.cell(partition))
        if any(abs(a - b) > 0.001 for a, b in zip(placed, sizes[partition])):
            raise GdsError(f"lancers_oc draws {partition} at {placed[0]:.3f} x {placed[1]:.3f} um, its own layout "
                           f"is {sizes[partition][0]:.3f} x {sizes[partition][1]:.3f} um")
    monitor = layout.cell("droop_thermal_monitor")
    drawn = "drawn" if not monitor.bbox().empty() else "a reference without shapes"
    box = top.dbbox()
    print(f"handoff-check: gds lancers_oc: {width:.3f} x {height:.3f} um from ({box.left:.3f}, {box.bottom:.3f}) to "
          f"({box.right:.3f}, {box.top:.3f}), 4 rf_bank and 1 operand_collector as in their own layouts, the monitor "
          f"{drawn}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        check(sys.argv[1])
    except (GdsError, OSError) as error:
        print(f"handoff-check: gds FAIL {error}")
        sys.exit(1)
    print("handoff-check: gds PASS")
