# Routed layout picture

"""Draw a routed level for the documents.

    picture.py --odb final.odb --png picture.png [--title TEXT] [--region LABEL=PATTERN ...] [--mark LABEL=PATTERN ...]

OpenROAD's Python reads the database (this file again, with --dump), and KLayout draws the picture. The picture
shows the die outline, each region's instances as a shaded box under its label, the marked cells in one colour,
and the signal wires in one colour a layer. The supply nets are special wires and are not drawn. A pattern is an
instance name in which * stands for any text, and a region or mark that finds no instance is an error.
"""

import argparse
import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib

WIDTH = 900
MARGIN = 12
CAPTION = 58
LABEL_HEIGHT = 15
CAPTION_HEIGHT = 12

WIRE_COLOURS = {
    "M1": 0x7f7f7f,
    "M2": 0x2f6fd6,
    "M3": 0x2ca02c,
    "M4": 0xe5a000,
    "M5": 0xb04fd0,
    "M6": 0x00a5b5,
    "M7": 0xd62728,
    "M8": 0x8c564b,
    "M9": 0x555555,
}
REGION_COLOURS = [0xc9d3e6, 0xf1dfb8, 0xcfe6c4, 0xf0c8d4, 0xd8d0ea, 0xe0e0e0]
MARK_COLOURS = [0x000000, 0xff00ff, 0x8b4513]
TEXT_COLOUR = 0x111111
SAMPLES = 8
WIRE_GAIN = 1.5
LEVELS = 4


def name_pattern(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def dump(odb_path, out_path, patterns):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    matchers = [name_pattern(pattern) for pattern in patterns]
    with open(out_path, "w") as out:
        out.write(f"units {block.getDbUnitsPerMicron()}\n")
        out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")

        # Write the instances that a pattern names
        for inst in block.getInsts():
            name = inst.getName().replace("\\", "")
            if any(matcher.fullmatch(name) for matcher in matchers):
                box = inst.getBBox()
                out.write(f"inst {name} {inst.getMaster().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")

        # Write the signal and clock wires, without their vias
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    if shape.shape.isVia():
                        continue
                    box = shape.shape
                    out.write(f"wire {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")


def read_dump(path):
    layout = {"insts": {}, "masters": {}, "wires": {}}
    with open(path) as dump_file:
        for line in dump_file:
            fields = line.split()
            if fields[0] == "units":
                layout["units"] = int(fields[1])
            elif fields[0] == "die":
                layout["die"] = [int(value) for value in fields[1:5]]
            elif fields[0] == "inst":
                layout["insts"][fields[1]] = [int(value) for value in fields[3:7]]
                layout["masters"][fields[1]] = fields[2]
            elif fields[0] == "wire":
                layout["wires"].setdefault(fields[1], []).append([int(value) for value in fields[2:6]])
    return layout


def label_spec(text):
    label, separator, pattern = text.partition("=")
    if not separator or not label or not pattern:
        raise argparse.ArgumentTypeError(f"expected LABEL=PATTERN, got {text!r}")
    return label, pattern


def add_png_text(path, key, text):
    # Record the generator in the PNG's own text chunk, just before its end
    with open(path, "rb") as png:
        data = png.read()
    body = key.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end = data.rindex(b"IEND") - 4
    with open(path, "wb") as png:
        png.write(data[:end] + chunk + data[end:])


class Canvas:
    """A KLayout view in which sizes are given in pixels of the picture."""

    def __init__(self, die, units):
        import klayout.db as kdb
        import klayout.lay as klay

        self.kdb = kdb
        self.klay = klay
        self.units = units
        self.view = klay.LayoutView()
        self.index = self.view.create_layout(True)
        self.layout = self.view.cellview(self.index).layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("PICTURE")
        self.view.select_cell(self.top.cell_index(), self.index)
        self.die = die
        self.pixel = (die[2] - die[0]) / (WIDTH - 2 * MARGIN)
        self.height = round((die[3] - die[1]) / self.pixel) + 2 * MARGIN + CAPTION
        self.layers = 0

    def px(self, value):
        return round(value * self.pixel)

    def at(self, x_px, y_px):
        # Turn picture pixels, from the top left, into layout units
        return self.die[0] + self.px(x_px - MARGIN), self.die[3] - self.px(y_px - MARGIN)

    def pixel_of(self, x, y):
        return MARGIN + round((x - self.die[0]) / self.pixel), MARGIN + round((self.die[3] - y) / self.pixel)

    def raster(self, picture):
        # Place the picture's pixels under every layer, one to one with the saved image
        rows = picture[::-1].reshape(-1, 3)
        left, top = self.at(0, 0)
        size = self.pixel / self.units
        trans = self.kdb.DCplxTrans(size, 0, False, self.kdb.DVector(left / self.units, top / self.units - self.height * size))
        self.view.insert_image(self.klay.Image(WIDTH, self.height, trans, rows[:, 0].tolist(), rows[:, 1].tolist(),
                                               rows[:, 2].tolist()))

    def layer(self, colour, frame=None, pattern=0, width=1):
        self.layers += 1
        index = self.layout.layer(self.layers, 0)
        node = self.klay.LayerPropertiesNode()
        node.source = f"{self.layers}/0@1"
        node.fill_color = colour
        node.frame_color = colour if frame is None else frame
        node.dither_pattern = pattern
        node.width = width
        self.view.insert_layer(self.view.end_layers(), node)
        return self.top.shapes(index)

    def lettering(self, words, height_px):
        generator = self.kdb.TextGenerator.default_generator()
        return generator.text(words, self.layout.dbu, height_px * self.pixel / self.units / generator.dheight())

    def text(self, shapes, words, height_px, x, y, anchor="left"):
        region = self.lettering(words, height_px)
        box = region.bbox()
        if anchor == "centre":
            x -= box.width() // 2
        elif anchor == "right":
            x -= box.width()
        shapes.insert(region.moved(x - box.left, y - box.bottom))
        return box.width(), box.height()

    def text_size(self, words, height_px):
        box = self.lettering(words, height_px).bbox()
        return box.width(), box.height()

    def save(self, path):
        kdb = self.kdb
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("cell-box-flag", "false")
        self.view.set_config("text-visible", "false")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("grid-show-ruler", "false")
        self.view.max_hier()
        corner = self.at(0, 0)
        box = kdb.DBox(corner[0] / self.units, corner[1] / self.units - self.height * self.pixel / self.units,
                       corner[0] / self.units + WIDTH * self.pixel / self.units, corner[1] / self.units)
        self.view.save_image_with_options(path, WIDTH, self.height, 0, 2, 0, box, False)


def place_label(canvas, box, size, obstacles):
    # Put a label inside its box where it fits, otherwise beside it, clear of the other boxes
    pad = canvas.px(4)
    width, height = size[0] + 2 * pad, size[1] + 2 * pad
    centre_x = (box[0] + box[2]) // 2
    centre_y = (box[1] + box[3]) // 2
    gap = canvas.px(3)
    choices = [
        (centre_x, centre_y),
        (centre_x, box[1] - gap - height // 2),
        (centre_x, box[3] + gap + height // 2),
        (box[2] + gap + width // 2, centre_y),
        (box[0] - gap - width // 2, centre_y),
    ]
    die = canvas.die
    for index, (x, y) in enumerate(choices):
        plate = [x - width // 2, y - height // 2, x + width // 2, y + height // 2]
        if index == 0:
            inside = plate[0] >= box[0] and plate[2] <= box[2] and plate[1] >= box[1] and plate[3] <= box[3]
        else:
            inside = plate[0] >= die[0] and plate[2] <= die[2] and plate[1] >= die[1] and plate[3] <= die[3]
        clear = all(plate[2] <= other[0] or plate[0] >= other[2] or plate[3] <= other[1] or plate[1] >= other[3]
                    for other in obstacles)
        if inside and clear:
            return plate
    x, y = choices[0]
    return [x - width // 2, y - height // 2, x + width // 2, y + height // 2]


def wire_raster(layout, canvas, picture):
    import numpy

    # Blend each layer over the lower ones by the share of each pixel that its wires cover
    # The share is counted on a grid eight times finer than the pixels, on which a wire takes at least one
    # sample. That widens the thinnest wires a little, and with the gain a lone wire stays visible. Four
    # levels of blending keep the picture small.
    die = layout["die"]
    columns = WIDTH - 2 * MARGIN
    rows = round((die[3] - die[1]) / canvas.pixel)
    step = canvas.pixel / SAMPLES
    window = picture[MARGIN:MARGIN + rows, MARGIN:MARGIN + columns]
    layers = sorted(layout["wires"], key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
    for name in layers:
        boxes = numpy.array(layout["wires"][name], dtype=numpy.float64)
        left = numpy.clip(numpy.floor((boxes[:, 0] - die[0]) / step), 0, columns * SAMPLES - 1).astype(int)
        right = numpy.maximum(left + 1, numpy.ceil((boxes[:, 2] - die[0]) / step).astype(int))
        top = numpy.clip(numpy.floor((die[3] - boxes[:, 3]) / step), 0, rows * SAMPLES - 1).astype(int)
        bottom = numpy.maximum(top + 1, numpy.ceil((die[3] - boxes[:, 1]) / step).astype(int))
        grid = numpy.zeros((rows * SAMPLES, columns * SAMPLES), dtype=bool)
        for x0, x1, y0, y1 in zip(left.tolist(), right.tolist(), top.tolist(), bottom.tolist()):
            grid[y0:y1, x0:x1] = True
        cover = grid.reshape(rows, SAMPLES, columns, SAMPLES).mean(axis=(1, 3))
        alpha = numpy.round(numpy.clip(cover * WIRE_GAIN, 0.0, 1.0) * LEVELS)[:, :, None] / LEVELS
        colour = numpy.array(rgb(WIRE_COLOURS.get(name, 0x888888)))
        window[:] = window * (1.0 - alpha) + colour * alpha
    return layers


def rgb(colour):
    return [((colour >> shift) & 0xff) / 255.0 for shift in (16, 8, 0)]


def draw(layout, regions, marks, title, png):
    import klayout.db as kdb
    import numpy

    canvas = Canvas(layout["die"], layout["units"])
    die = layout["die"]
    picture = numpy.ones((canvas.height, WIDTH, 3))

    # Shade each region's instances, in one colour a master
    region_boxes = []
    masters = []
    for label, names in regions:
        master = layout["masters"][names[0]]
        if master not in masters:
            masters.append(master)
        colour = rgb(REGION_COLOURS[masters.index(master) % len(REGION_COLOURS)])
        boxes = [layout["insts"][name] for name in names]
        for box in boxes:
            left, top = canvas.pixel_of(box[0], box[3])
            right, bottom = canvas.pixel_of(box[2], box[1])
            picture[top:bottom, left:right] = colour
        region_boxes.append((label, [min(b[0] for b in boxes), min(b[1] for b in boxes),
                                     max(b[2] for b in boxes), max(b[3] for b in boxes)], boxes))

    # Draw the wires and put the raster under the outlines and labels
    layers = wire_raster(layout, canvas, picture)
    canvas.raster(picture)

    # Draw the marked cells over the wires
    for number, (label, names) in enumerate(marks):
        shapes = canvas.layer(MARK_COLOURS[number % len(MARK_COLOURS)])
        for name in names:
            shapes.insert(kdb.Box(*layout["insts"][name]))

    # Outline the regions and the die
    outline = canvas.layer(0xffffff, frame=0x202020, pattern=1, width=2)
    for label, bbox, boxes in region_boxes:
        for box in boxes:
            outline.insert(kdb.Box(*box))
    canvas.layer(0xffffff, frame=0x000000, pattern=1, width=2).insert(kdb.Box(*die))

    # Label each region on a plate
    plates = canvas.layer(0xffffff, frame=0x404040)
    words = canvas.layer(TEXT_COLOUR)
    placed = []
    for label, bbox, boxes in region_boxes:
        size = canvas.text_size(label, LABEL_HEIGHT)
        others = [other for _, _, other_boxes in region_boxes if other_boxes is not boxes for other in other_boxes]
        plate = place_label(canvas, bbox, size, others + placed)
        plates.insert(kdb.Box(*plate))
        canvas.text(words, label, LABEL_HEIGHT, (plate[0] + plate[2]) // 2, (plate[1] + plate[3] - size[1]) // 2,
                    anchor="centre")
        placed.append(plate)

    # Write the title and die size, the scale bar and the legend below the die
    line_one = MARGIN + round((die[3] - die[1]) / canvas.pixel) + MARGIN + 8
    x, y = canvas.at(MARGIN, line_one + CAPTION_HEIGHT)
    width_um = (die[2] - die[0]) / layout["units"]
    height_um = (die[3] - die[1]) / layout["units"]
    caption = f"{title}   die {width_um:.1f} x {height_um:.1f} um" if title else f"die {width_um:.1f} x {height_um:.1f} um"
    canvas.text(words, caption, CAPTION_HEIGHT, x, y)

    bar_um = next(length for length in (500, 200, 100, 50, 20, 10, 5, 2, 1) if length * layout["units"] <= (die[2] - die[0]) / 5)
    bar = canvas.layer(0x000000)
    right, base = canvas.at(WIDTH - MARGIN, line_one + CAPTION_HEIGHT)
    bar.insert(kdb.Box(right - bar_um * layout["units"], base, right, base + canvas.px(4)))
    for end in (right - bar_um * layout["units"], right - canvas.px(2)):
        bar.insert(kdb.Box(end, base, end + canvas.px(2), base + canvas.px(9)))
    canvas.text(words, f"{bar_um} um", CAPTION_HEIGHT, right - bar_um * layout["units"] - canvas.px(8), base, anchor="right")

    line_two = line_one + CAPTION_HEIGHT + 14
    x_px = MARGIN
    entries = [(name, WIRE_COLOURS.get(name, 0x888888)) for name in layers] + [(label, MARK_COLOURS[number % len(MARK_COLOURS)]) for number, (label, names) in enumerate(marks)]
    for name, colour in entries:
        left, top = canvas.at(x_px, line_two)
        canvas.layer(colour).insert(kdb.Box(left, top - canvas.px(CAPTION_HEIGHT), left + canvas.px(18), top))
        width, height = canvas.text(words, name, CAPTION_HEIGHT, left + canvas.px(23), top - canvas.px(CAPTION_HEIGHT))
        x_px += 23 + width / canvas.pixel + 18

    canvas.save(png)
    return canvas.height


def main():
    parser = argparse.ArgumentParser(description="Draw a routed level's signal wires and regions.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--region", type=label_spec, action="append", default=[])
    parser.add_argument("--mark", type=label_spec, action="append", default=[])
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.odb):
        print(f"picture: no database {arguments.odb}", file=sys.stderr)
        return 1

    # Read the database with OpenROAD
    patterns = [pattern for label, pattern in arguments.region + arguments.mark]
    with tempfile.TemporaryDirectory() as folder:
        dump_path = os.path.join(folder, "layout.txt")
        command = [os.environ.get("OPENROAD_EXE", "openroad"), "-python", "-no_splash", "-no_init", "-threads", "1",
                   os.path.abspath(__file__), "--dump", arguments.odb, dump_path, *patterns]
        print(f"picture: reading {arguments.odb}", flush=True)
        result = subprocess.run(command, stdout=subprocess.DEVNULL)
        if result.returncode != 0 or not os.path.isfile(dump_path):
            print(f"picture: OpenROAD could not read {arguments.odb} (exit {result.returncode})", file=sys.stderr)
            return 1
        layout = read_dump(dump_path)

    # Find the instances of each region and mark
    def resolve(specs):
        found = []
        for label, pattern in specs:
            matcher = name_pattern(pattern)
            names = sorted(name for name in layout["insts"] if matcher.fullmatch(name))
            if not names:
                print(f"picture: no instance matches {pattern} ({label})", file=sys.stderr)
                return None
            print(f"picture: {label}: {len(names)} instances", flush=True)
            found.append((label, names))
        return found

    regions = resolve(arguments.region)
    marks = resolve(arguments.mark)
    if regions is None or marks is None:
        return 1
    counts = ", ".join(f"{name} {len(boxes)}" for name, boxes in sorted(layout["wires"].items()))
    print(f"picture: wire segments {counts or 'none'}", flush=True)
    if not layout["wires"]:
        print("picture: the database holds no signal wires", file=sys.stderr)
        return 1

    # Draw the picture and name its generator in it
    height = draw(layout, regions, marks, arguments.title, arguments.png)
    add_png_text(arguments.png, "Software", "flow/common/picture.py (generated, do not edit)")
    print(f"picture: wrote {arguments.png}, {WIDTH} x {height} px, {os.path.getsize(arguments.png) // 1024} kB")
    return 0


# OpenROAD's Python takes any exit, even a clean one, for an error, so the dump returns without one
if __name__ == "__main__":
    if sys.argv[1:2] == ["--dump"]:
        dump(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        sys.exit(main())
