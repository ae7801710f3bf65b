import argparse
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from database import load_database

PIXELS_PER_UM = 6
OVERSAMPLING = 3
TILE_UM = 2.0
CHANNEL_MAX_UM = 30.0
SCALE_UM = 50
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

MACROS = {
    "fakeram_256x128": ("buffer bank", 0x56B4E9),
    "fakeram7_64x256": ("weight bank", 0xE69F00),
}
OTHER_MACRO = ("macro", 0x999999)

PIN_GROUPS = [
    ("s_axis", lambda name: name.startswith("s_axis_"), 0x0072B2),
    ("m_axis", lambda name: name.startswith("m_axis_"), 0xD55E00),
    ("AHB-Lite", lambda name: name in {"hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready",
                                       "hrdata", "hreadyout", "hresp"}, 0x7837B4),
    ("clock and reset", lambda name: name in {"clk", "rst_n", "hclk", "hresetn"}, 0x000000),
    ("test", lambda name: name in {"scan_en", "test_mode", "scan_in", "scan_out"}, 0x009E73),
]
OTHER_PINS = ("other", 0x999999)

DENSITY_BANDS = [0.05, 0.2, 0.4, 0.6, 0.8]
DENSITY_COLOURS = [0xF5F5F5, 0xEBEBEB, 0xDFDFDF, 0xD2D2D2, 0xC4C4C4]

TICK_UM = 2.4
LANE_UM = 3.0
TICK_WIDTH_UM = 0.3
PIN_EDGE_UM = 0.8
LABEL_UM = 2.4


class PictureError(Exception):
    pass


def um_box(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


class Canvas:
    def __init__(self, name):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.styles = []
        self.font = kdb.TextGenerator.default_generator()

    def layer(self, name, fill, frame=None, dither=0, width=1):
        index = self.layout.layer(kdb.LayerInfo(len(self.styles) + 1, 0, name))
        self.styles.append((len(self.styles) + 1, fill, fill if frame is None else frame, dither, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    def region(self, layer, region):
        self.top.shapes(layer).insert(region)

    def text(self, layer, string, x, y, height, angle=0, anchor="left"):
        # the font's cell is 0.6 by 0.8 at unit size, with capitals 0.7 high
        size = height / 0.7
        width = (0.6 * len(string) - 0.1) * size
        shift = {"left": 0.0, "centre": -width / 2, "right": -width}[anchor]
        glyphs = self.font.text(string, self.layout.dbu, size)
        move = kdb.DCplxTrans(1.0, angle, False, x, y) * kdb.DCplxTrans(shift, -height / 2)
        self.top.shapes(layer).insert(glyphs.transformed(move.to_itrans(self.layout.dbu)))
        return width

    def label(self, layer, strings, box, angle=0, largest=3.0):
        # fit a block of lines into a box, upright or turned by 90 degrees
        x0, y0, x1, y1 = box
        along, across = (x1 - x0, y1 - y0) if angle == 0 else (y1 - y0, x1 - x0)
        longest = max(len(string) for string in strings)
        height = min(largest, 0.85 * along / (0.6 * longest / 0.7), 0.85 * across / (1.6 * len(strings)))
        pitch = 1.6 * height
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        for number, string in enumerate(strings):
            offset = (len(strings) - 1) / 2 * pitch - number * pitch
            if angle == 0:
                self.text(layer, string, cx, cy + offset, height, 0, "centre")
            else:
                self.text(layer, string, cx - offset, cy, height, 90, "centre")

    def save(self, path, frame):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        hatch = view.add_stipple("hatch", [(0x0101 << (row % 8)) & 0xFFFF for row in range(16)], 16)
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame_colour, dither, width in self.styles:
            props = klay.LayerPropertiesNode()
            props.source = f"{number}/0@1"
            props.fill_color = fill
            props.frame_color = frame_colour
            props.dither_pattern = hatch if dither == "hatch" else dither
            props.width = width
            view.insert_layer(view.end_layers(), props)
        x0, y0, x1, y1 = frame
        width = int(round((x1 - x0) * PIXELS_PER_UM))
        height = int(round((y1 - y0) * PIXELS_PER_UM))
        view.save_image_with_options(path, width, height, 0, OVERSAMPLING, 0, kdb.DBox(x0, y0, x1, y1), False)
        return width, height


def pin_group(name):
    base = name.split("[")[0]
    for label, matches, colour in PIN_GROUPS:
        if matches(base):
            return label, colour
    return OTHER_PINS


def macro_label(inst):
    kind = MACROS.get(inst.getMaster().getName(), OTHER_MACRO)[0]
    index = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
    return f"{kind} {index.group(1)}" if index else inst.getName().replace("\\", "")


def density_tiles(block, dbu, core, excluded):
    columns = int((core[2] - core[0]) // TILE_UM) + 1
    rows = int((core[3] - core[1]) // TILE_UM) + 1
    area = [[0.0] * columns for _ in range(rows)]
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()) or not inst.isPlaced():
            continue
        cells += 1
        x0, y0, x1, y1 = um_box(inst.getBBox(), dbu)
        for row in range(max(0, int((y0 - core[1]) // TILE_UM)), min(rows, int((y1 - core[1]) // TILE_UM) + 1)):
            first = max(0, int((x0 - core[0]) // TILE_UM))
            for column in range(first, min(columns, int((x1 - core[0]) // TILE_UM) + 1)):
                tile = (core[0] + column * TILE_UM, core[1] + row * TILE_UM,
                        core[0] + (column + 1) * TILE_UM, core[1] + (row + 1) * TILE_UM)
                area[row][column] += overlap((x0, y0, x1, y1), tile)

    # density over the placeable part of each tile, so that tiles cut by a macro edge do not fade
    tiles = []
    for row in range(rows):
        for column in range(columns):
            tile = (core[0] + column * TILE_UM, core[1] + row * TILE_UM,
                    min(core[2], core[0] + (column + 1) * TILE_UM), min(core[3], core[1] + (row + 1) * TILE_UM))
            free = (tile[2] - tile[0]) * (tile[3] - tile[1]) - sum(overlap(tile, box) for box in excluded)
            if free > 0.25 * TILE_UM * TILE_UM:
                tiles.append((tile, area[row][column] / free))
    return tiles, cells


def channels_between(macros):
    found = []
    for west in macros:
        for east in macros:
            gap = east[1][0] - west[1][2]
            bottom, top = max(west[1][1], east[1][1]), min(west[1][3], east[1][3])
            if not 0 < gap <= CHANNEL_MAX_UM or top - bottom < 0.5 * (west[1][3] - west[1][1]):
                continue
            box = (west[1][2], bottom, east[1][0], top)
            if any(overlap(box, other[1]) > 0 for other in macros):
                continue
            found.append((box, west[0].getMaster().getName()))
    return sorted(found)


def read_block(path):
    if not os.path.isfile(path):
        raise PictureError(f"no database at {path}")
    try:
        tech, design = load_database(path)
    except RuntimeError as error:
        raise PictureError(f"cannot read {path}: {error}")
    except KeyError as error:
        raise PictureError(f"cannot read {path}: {error} is not set in the environment")
    block = design.getBlock()
    if block is None:
        raise PictureError(f"{path} holds no block")
    return tech, design, block


def draw_density(canvas, layers, block, dbu, core, excluded):
    tiles, cells = density_tiles(block, dbu, core, excluded)
    for band, layer in enumerate(layers):
        region = kdb.Region()
        upper = DENSITY_BANDS[band + 1] if band + 1 < len(DENSITY_BANDS) else float("inf")
        for tile, density in tiles:
            if DENSITY_BANDS[band] <= density < upper:
                region.insert(kdb.DBox(*tile).to_itype(canvas.layout.dbu))
        canvas.region(layer, region.merged())
    return cells


def draw_keepouts(canvas, layers, blockages, obstructions):
    for box in blockages:
        canvas.box(layers["keep-out"], *box)
        lines = [f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um", "placement blockage"]
        names = sorted(obstructions.get(box, []))
        if names:
            lines = ["process monitor keep-out"] + lines
            lines.append(f"{names[0]}-{names[-1]} obstructions" if len(names) > 1 else f"{names[0]} obstruction")
        canvas.label(layers["keep-out text"], lines, box, largest=2.6)
    loose = [box for box in obstructions if box not in blockages]
    for box in loose:
        canvas.box(layers["obstruction"], *box)
    return loose


def draw_macros(canvas, layers, macros, dbu):
    for inst, box in macros:
        master = inst.getMaster().getName()
        canvas.box(layers[master if master in MACROS else "macro"], *box)

        # pin edges, widened to be seen
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
                continue
            x0, y0, x1, y1 = um_box(iterm.getBBox(), dbu)
            edges = {"west": x0 - box[0], "east": box[2] - x1, "south": y0 - box[1], "north": box[3] - y1}
            edge = min(edges, key=edges.get)
            if edge in ("west", "east"):
                x0, x1 = (box[0], box[0] + PIN_EDGE_UM) if edge == "west" else (box[2] - PIN_EDGE_UM, box[2])
                y0, y1 = y0 - TICK_WIDTH_UM / 2, y1 + TICK_WIDTH_UM / 2
            else:
                y0, y1 = (box[1], box[1] + PIN_EDGE_UM) if edge == "south" else (box[3] - PIN_EDGE_UM, box[3])
                x0, x1 = x0 - TICK_WIDTH_UM / 2, x1 + TICK_WIDTH_UM / 2
            canvas.box(layers["macro pins"], x0, y0, x1, y1)

        upright = box[2] - box[0] > box[3] - box[1] or box[2] - box[0] > 30
        canvas.label(layers["text"], [macro_label(inst), master, str(inst.getOrient())], box,
                     angle=0 if upright else 90)

    channels = channels_between(macros)
    for box, master in channels:
        canvas.box(layers["channel"], *box)
        kind = MACROS.get(master, OTHER_MACRO)[0].split()[0]
        canvas.label(layers["text"], [f"{kind} channel {box[2] - box[0]:.2f} um"], box, angle=90, largest=2.2)
    return channels


def draw_ports(canvas, layers, block, dbu, die):
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        group = pin_group(bterm.getName())[0]
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                x0, y0, x1, y1 = um_box(box, dbu)
                distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
                side = min(distances, key=distances.get)
                sides.setdefault(side, {}).setdefault(group, []).append(((x0 + x1) / 2, (y0 + y1) / 2))

    # one lane a group outside the die edge, because groups share a side and interleave
    order = [label for label, matches, colour in PIN_GROUPS] + [OTHER_PINS[0]]
    margins = {}
    half = TICK_WIDTH_UM / 2
    for side, groups in sides.items():
        names = sorted(groups, key=order.index)
        for lane, group in enumerate(names):
            inner = 0.6 + lane * LANE_UM
            outer = inner + TICK_UM
            positions = groups[group]
            for x, y in positions:
                if side == "west":
                    canvas.box(layers[group], die[0] - outer, y - half, die[0] - inner, y + half)
                elif side == "east":
                    canvas.box(layers[group], die[2] + inner, y - half, die[2] + outer, y + half)
                elif side == "south":
                    canvas.box(layers[group], x - half, die[1] - outer, x + half, die[1] - inner)
                else:
                    canvas.box(layers[group], x - half, die[3] + inner, x + half, die[3] + outer)

            text = f"{group}, {len(positions)} pins"
            middle = (inner + outer) / 2
            if side in ("west", "east"):
                low, high = min(y for x, y in positions), max(y for x, y in positions)
                x = die[0] - middle if side == "west" else die[2] + middle
                y = low - 1.0 - LABEL_UM if lane % 2 == 0 else high + 1.0 + LABEL_UM
                canvas.text(layers["text"], text, x, y, LABEL_UM * 0.8, 90, "right" if lane % 2 == 0 else "left")
            else:
                y = die[1] - middle if side == "south" else die[3] + middle
                canvas.text(layers["text"], text, min(x for x, y in positions) - 1.5, y, LABEL_UM * 0.8, 0, "right")
        margins[side] = 0.6 + len(names) * LANE_UM

    counts = {group: sum(len(groups.get(group, [])) for groups in sides.values()) for group in order}
    return counts, margins


def draw_legend(canvas, layers, entries, frame, cells, title):
    per_column = (len(entries) + 2) // 3
    column_width = (frame[2] - frame[0]) / 3
    top = frame[1] - 2.0
    for number, (layer, text) in enumerate(entries):
        x = frame[0] + 3.0 + (number // per_column) * column_width
        y = top - (number % per_column) * 4.0 - 2.0
        canvas.box(layers[layer], x, y - 1.2, x + 5.0, y + 1.2)
        canvas.box(layers["outline"], x, y - 1.2, x + 5.0, y + 1.2)
        canvas.text(layers["text"], text, x + 6.5, y, LABEL_UM)

    # density bands
    y = top - per_column * 4.0 - 3.0
    x = frame[0] + 3.0
    x += canvas.text(layers["text"], f"cell density per {TILE_UM:g} um tile ({cells} cells):", x, y, LABEL_UM) + 2.0
    for band, low in enumerate(DENSITY_BANDS):
        canvas.box(layers[f"density {band}"], x, y - 1.2, x + 5.0, y + 1.2)
        canvas.box(layers["outline"], x, y - 1.2, x + 5.0, y + 1.2)
        if band + 1 < len(DENSITY_BANDS):
            text = f"{low * 100:.0f}-{DENSITY_BANDS[band + 1] * 100:.0f}%"
        else:
            text = f"{low * 100:.0f}% up"
        x += canvas.text(layers["text"], text, x + 6.0, y, LABEL_UM * 0.8) + 9.0

    # scale bar
    x = frame[2] - 3.0 - SCALE_UM
    canvas.box(layers["text"], x, y - 0.4, x + SCALE_UM, y + 0.4)
    for end in (x, x + SCALE_UM):
        canvas.box(layers["text"], end - 0.2, y - 1.2, end + 0.2, y + 1.2)
    canvas.text(layers["text"], f"{SCALE_UM} um", x + SCALE_UM / 2, y + 2.6, LABEL_UM, 0, "centre")

    y -= 5.0
    canvas.text(layers["text"], title, frame[0] + 3.0, y, LABEL_UM)
    return y - 3.0


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a database as a PNG: macros, bank "
                                     "channels, keep-out, pins by side and cell density")
    parser.add_argument("database", help="database (.odb), or DEF with the LEFs in the environment")
    parser.add_argument("image", help="PNG to write")
    args = parser.parse_args()

    tech, design, block = read_block(args.database)
    dbu = block.getDbUnitsPerMicron()
    die = um_box(block.getDieArea(), dbu)
    core = um_box(block.getCoreArea(), dbu)
    if die[2] <= die[0] or die[3] <= die[1]:
        raise PictureError(f"{args.database} has no die area")
    macros = [(inst, um_box(inst.getBBox(), dbu)) for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.isPlaced()]
    if not macros:
        raise PictureError(f"{args.database} has no placed macro")
    blockages = [um_box(blockage.getBBox(), dbu) for blockage in block.getBlockages()]
    obstructions = {}
    for obstruction in block.getObstructions():
        if obstruction.getInstance() is None:
            box = obstruction.getBBox()
            obstructions.setdefault(um_box(box, dbu), []).append(box.getTechLayer().getName())

    # drawing order, bottom first
    canvas = Canvas(block.getName())
    layers = {}
    for band, colour in enumerate(DENSITY_COLOURS):
        layers[f"density {band}"] = canvas.layer(f"density {band}", colour)
    layers["outline"] = canvas.layer("outline", 0x808080, dither=1)
    layers["channel"] = canvas.layer("channel", 0x009E73, dither="hatch", width=2)
    layers["keep-out"] = canvas.layer("keep-out", 0xC80000, dither="hatch", width=2)
    layers["obstruction"] = canvas.layer("obstruction", 0xC80000, dither=1, width=2)
    for name, (kind, colour) in list(MACROS.items()) + [("macro", OTHER_MACRO)]:
        layers[name] = canvas.layer(name, colour, 0x404040)
    layers["macro pins"] = canvas.layer("macro pins", 0x202020)
    for group, colour in [(label, colour) for label, matches, colour in PIN_GROUPS] + [OTHER_PINS]:
        layers[group] = canvas.layer(group, colour)
    layers["text"] = canvas.layer("text", 0x000000)
    layers["keep-out text"] = canvas.layer("keep-out text", 0x900000)

    cells = draw_density(canvas, [layers[f"density {band}"] for band in range(len(DENSITY_BANDS))],
                         block, dbu, core, [box for inst, box in macros] + blockages)
    canvas.box(layers["outline"], *die)
    canvas.box(layers["outline"], *core)
    loose = draw_keepouts(canvas, layers, blockages, obstructions)
    channels = draw_macros(canvas, layers, macros, dbu)
    counts, margins = draw_ports(canvas, layers, block, dbu, die)
    if not any(counts.values()):
        raise PictureError(f"{args.database} has no placed signal port")

    entries = []
    for name, (kind, colour) in MACROS.items():
        count = sum(1 for inst, box in macros if inst.getMaster().getName() == name)
        if count:
            entries.append((name, f"{kind}, {name} ({count})"))
    others = sum(1 for inst, box in macros if inst.getMaster().getName() not in MACROS)
    if others:
        entries.append(("macro", f"other macro ({others})"))
    entries.append(("macro pins", "macro pin edge"))
    entries.append(("channel", f"bank channel ({len(channels)})"))
    entries.append(("keep-out", "keep-out, blockage and obstructions"))
    if loose:
        entries.append(("obstruction", f"other obstruction ({len(loose)})"))
    for group, count in counts.items():
        if count:
            entries.append((group, f"{group} pins ({count})"))

    frame = [die[0] - margins.get("west", 0) - 3.0, die[1] - margins.get("south", 0) - 3.0,
             die[2] + margins.get("east", 0) + 3.0, die[3] + margins.get("north", 0) + 3.0]
    title = (f"{block.getName()}, {os.path.basename(args.database)}, "
             f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    frame[1] = draw_legend(canvas, layers, entries, frame, cells, title)

    os.makedirs(os.path.dirname(os.path.abspath(args.image)), exist_ok=True)
    try:
        width, height = canvas.save(args.image, frame)
    except RuntimeError as error:
        raise PictureError(f"cannot write {args.image}: {error}")
    if not os.path.isfile(args.image) or os.path.getsize(args.image) == 0:
        raise PictureError(f"no picture written to {args.image}")
    print(f"floorplan picture: {args.image}, {width} x {height} pixels, {len(macros)} macros, "
          f"{len(channels)} channels, {len(blockages)} blockages, {cells} cells")


if __name__ == "__main__":
    try:
        main()
    except PictureError as error:
        print(f"floorplan picture: {error}", file=sys.stderr)
        sys.exit(1)
