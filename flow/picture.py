#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# unit colours, in legend order
COLOURS = {
    "u_ingress": 0xF58231,
    "u_ring": 0xFFD8B1,
    "u_dispatcher": 0x4363D8,
    "u_tournament": 0x42D4F4,
    "u_loader": 0xDCBEFF,
    "g_tile.u_link": 0xFFE119,
    "u_result": 0x3CB44B,
    "u_context_store": 0xAAFFC3,
    "u_frame_unit": 0xE6194B,
    "u_regs": 0x911EB4,
    "u_counters": 0xF032E6,
    "u_test_control": 0xBFEF45,
    "u_link": 0xFFE119,
    "u_control": 0xF032E6,
    "u_growth": 0x4363D8,
    "u_vertex": 0x3CB44B,
    "u_scan": 0x42D4F4,
    "u_union": 0xF58231,
    "u_peel": 0xE6194B,
    "other": 0xFFFFFF,
    "flow": 0x464646,
}
LABELS = {
    "g_tile.u_link": "g_tile[k].u_link",
    "flow": "buffers, hold, clock tree",
    "other": "other logic",
}
BACKGROUND = 0x101010
TEXT = 0xFFFFFF
SUPPLY = {"VDD": 0xFF4040, "VSS": 0x40A0FF}


def fail(message):
    sys.exit(f"picture: {message}")


def read(path):
    records = []
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields:
                    records.append(fields)
    except OSError as error:
        fail(str(error))
    if not records or records[0][0] != "design":
        fail(f"{path} holds no design")
    return records


def box(fields):
    return db.DBox(*(float(value) for value in fields))


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, fill, frame=None, pattern=0, width=1):
        # layers are drawn in the order they are made, the last on top
        number = len(self.layers) + 1
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = fill if frame is None else frame
        properties.dither_pattern = pattern
        properties.width = width
        self.layers.append(properties)
        return self.layout.layer(number, 0)

    def add(self, layer, shape):
        self.top.shapes(layer).insert(shape)

    def label(self, layer, text, x, y, height, rotate=False, centre=True):
        label = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        label.size = height
        label.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(label)

    def save(self, path, area, resolution):
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("text-lazy-rendering", "false")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for properties in self.layers:
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        width = round(area.width() / resolution)
        height = round(area.height() / resolution)
        # Lines are three pixels wide on a twice oversampled image, so that
        # the text stays bold when the picture is shown scaled down.
        view.save_image_with_options(path, width, height, 3, 2, 0, area, False)


def label_place(area, height, length, obstacles, rotate=False):
    # the spot nearest the centre where bump rings cover least of a label
    along = 0.36 * height * length
    across = 0.9 * height
    half_width, half_height = (across, along) if rotate else (along, across)
    step = height / 2
    best, least = area.center().y, None
    for offset in range(0, int(area.height() / step)):
        for sign in (1, -1):
            y = area.center().y + sign * offset * step
            spot = db.DBox(area.center().x - half_width, y - half_height, area.center().x + half_width, y + half_height)
            if spot.top > area.top or spot.bottom < area.bottom:
                continue
            covered = sum((spot & obstacle).area() for obstacle in obstacles if spot.overlaps(obstacle))
            if least is None or covered < least:
                best, least = y, covered
    return best


def main():
    parser = argparse.ArgumentParser(description="placement picture of a routed level")
    parser.add_argument("data", help="shapes written by flow/tcl/picture.tcl")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--resolution", type=float, default=0.35, help="microns per pixel for a 185 um wide level")
    arguments = parser.parse_args()

    records = read(arguments.data)
    design = records[0][1]
    die = box(records[0][2:6])
    kinds = {}
    for fields in records[1:]:
        kinds.setdefault(fields[0], []).append(fields[1:])
    cells = {}
    for fields in kinds.get("cell", []):
        cells.setdefault(fields[0], []).append(box(fields[1:5]))
    missing = sorted(set(cells) - set(COLOURS))
    if missing:
        fail(f"no colour for {', '.join(missing)}")
    units = [unit for unit in COLOURS if unit in cells and unit != "flow"]

    picture = Picture()
    scale = die.width() / 185.0
    text_height = 6.0 * scale

    # layers, bottom first
    channel_layer = picture.layer(0x303030, pattern=5)
    tile_layer = picture.layer(0x2B3A4A, 0x8FA8C0)
    keepout_layer = picture.layer(0x802020, 0xFF6060, pattern=4)
    flow_layer = picture.layer(COLOURS["flow"])
    cell_layers = {unit: picture.layer(COLOURS[unit]) for unit in units}
    memory_layer = picture.layer(0x5A5A5A, 0xD0D0D0)
    pin_layer = picture.layer(0xD0D0D0)
    supply_layers = {net: picture.layer(colour, pattern=1, width=2) for net, colour in SUPPLY.items()}
    outline_layer = picture.layer(BACKGROUND, 0xA0A0A0, pattern=1)
    # A text is drawn in its layer's frame colour, and klayout marks its
    # origin in the fill colour, which is the background here.
    text_layer = picture.layer(BACKGROUND, TEXT)
    cover_layer = picture.layer(BACKGROUND)

    # die, cells, pins and ports
    picture.add(outline_layer, die)
    for unit, boxes in cells.items():
        for area in boxes:
            picture.add(flow_layer if unit == "flow" else cell_layers[unit], area)
    for fields in kinds.get("pin", []) + kinds.get("port", []):
        picture.add(pin_layer, box(fields[0:4]))
    for fields in kinds.get("channel", []):
        picture.add(channel_layer, box(fields[0:4]))

    # bump sites
    # Each site is a group of M9 pins, drawn as one ring over its extent.
    sites = []
    gap = round(2.0 / picture.layout.dbu)
    pins = {}
    for fields in kinds.get("bump", []):
        pins.setdefault(fields[0], db.Region()).insert(box(fields[1:5]).to_itype(picture.layout.dbu))
    for net, region in pins.items():
        if net not in SUPPLY:
            fail(f"no colour for supply {net}")
        for site in region.sized(gap).merged().each():
            extent = site.bbox().enlarged(-gap, -gap).to_dtype(picture.layout.dbu)
            picture.add(supply_layers[net], db.DPolygon.ellipse(extent, 32))
            sites.append(extent)

    # keep-out, tiles and memories
    for fields in kinds.get("keepout", []):
        area = box(fields[0:4])
        picture.add(keepout_layer, area)
        picture.label(text_layer, "keep-out", area.center().x, area.center().y, text_height)
    for fields in kinds.get("tile", []):
        area = box(fields[3:7])
        picture.add(tile_layer, area)
        height = text_height * 1.3
        picture.label(text_layer, fields[0], area.center().x, label_place(area, height, len(fields[0]), sites), height)
    for fields in kinds.get("memory", []):
        area = box(fields[3:7])
        picture.add(memory_layer, area)
        name = fields[2].replace("u_", "").replace("_store", "").replace("_unit", "")
        index = re.search(r"\[(\d+)\]", fields[0].replace("\\", ""))
        if index:
            name += f" {index.group(1)}"
        height = min(text_height, area.width() * 0.6)
        rotate = area.height() > area.width()
        picture.label(text_layer, name, area.center().x, label_place(area, height, len(name), sites, rotate), height,
                      rotate=rotate)

    # legend
    entries = [(cell_layers[unit], LABELS.get(unit, unit)) for unit in units]
    entries.append((flow_layer, LABELS["flow"]))
    if "memory" in kinds:
        entries.append((memory_layer, "SRAM macro"))
    if "tile" in kinds:
        entries.append((tile_layer, "ufd_tile"))
    if "keepout" in kinds:
        area = box(kinds["keepout"][0][0:4])
        entries.append((keepout_layer, f"keep-out, {area.width():.0f} x {area.height():.0f} um"))
    entries += [(supply_layers[net], f"{net} bump site (M9 pins)") for net in SUPPLY if net in pins]
    x = die.right + 10.0 * scale
    y = die.top - text_height
    for layer, text in entries:
        swatch = db.DBox(x, y - text_height / 2, x + text_height * 1.4, y + text_height / 2)
        picture.add(layer, db.DPolygon.ellipse(swatch, 32) if layer in supply_layers.values() else swatch)
        picture.label(text_layer, text, x + text_height * 2.0, y, text_height, centre=False)
        dot = db.DBox(x + text_height * 1.9, y - text_height * 0.1, x + text_height * 2.1, y + text_height * 0.1)
        picture.add(cover_layer, dot)
        y -= text_height * 1.8

    # scale bar
    bar = 50.0 if die.width() > 100.0 else 10.0
    y -= text_height
    picture.add(pin_layer, db.DBox(x, y - text_height * 0.15, x + bar, y + text_height * 0.15))
    picture.label(text_layer, f"{bar:.0f} um", x + bar + text_height, y, text_height, centre=False)
    picture.add(cover_layer, db.DBox(x + bar + text_height * 0.9, y - text_height * 0.1,
                                     x + bar + text_height * 1.1, y + text_height * 0.1))

    width = max(len(text) for _, text in entries) * text_height * 0.85 + text_height * 3
    area = db.DBox(die.left - 2 * scale, die.bottom - 2 * scale, x + width, die.top + 2 * scale)
    picture.save(arguments.image, area, arguments.resolution * scale)
    print(f"picture: {design} written to {arguments.image}")


if __name__ == "__main__":
    main()
