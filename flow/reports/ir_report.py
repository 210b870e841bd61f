#!/usr/bin/env python3

import argparse
import csv
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

LEVELS = ("ufd_tile", "ufd_pool")
MODES = ("func", "shift")
NETS = ("VDD", "VSS")
CHIP_LIMIT_PCT = 3.0
BUMP_PITCH = 50.0
SUPPLY_MV = 700.0
PIXELS_PER_MICRON = {"ufd_tile": 2.0, "ufd_pool": 1.0}
ZOOM = {"ufd_tile": 4, "ufd_pool": 2}


def fail(message):
    print(f"ir_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_layout(path):
    if not path.exists():
        fail(f"{path} is missing")
    layout = {"blocks": [], "keepout": None, "supplies": []}
    with path.open() as handle:
        for row in csv.DictReader(handle):
            box = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            if row["kind"] == "die":
                layout["die"] = box
            elif row["kind"] == "keepout":
                layout["keepout"] = box
            elif row["kind"] == "block":
                layout["blocks"].append((row["name"].replace("\\", ""), row["layer"], box))
            elif row["kind"] == "supply":
                layout["supplies"].append((row["name"], row["layer"], box))
    return layout


def read_check(log_path, net):
    """The check's verdict line and solver figures for one net."""
    if not log_path.exists():
        fail(f"{log_path} is missing")
    text = log_path.read_text()
    line = re.search(rf"^(PASS|FAIL|OPEN)\s+ir-\w+-{net}-\w+: (.*)$", text, re.M)
    if not line:
        fail(f"{log_path} gives no verdict for {net}")
    figures = re.match(r"([\d.]+)% \(([\d.]+) mV\) at ([\d.]+) mW", line.group(2))
    if not figures:
        fail(f"{log_path}: no drop in '{line.group(2)}'")
    scale = re.search(r"drop times ([\d.]+)", line.group(2))
    return {
        "verdict": line.group(1),
        "percent": float(figures.group(1)),
        "millivolts": float(figures.group(2)),
        "power_mw": float(figures.group(3)),
        "scale": float(scale.group(1)) if scale else 1.0,
    }


def read_cells(path, supply):
    if not path.exists():
        fail(f"{path} is missing")
    names, xs, ys, drops = [], [], [], []
    with path.open() as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            names.append(row[0])
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            drops.append(supply - float(row[5]))
    if not names:
        fail(f"{path} holds no cell")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(drops)


def read_map(path, net):
    """Drop in mV of each bin.

    The check feeds VSS at the supply voltage too, and the heat map gives a
    ground net's node voltage instead of its drop, so VSS bins are taken from
    the supply.
    """
    if not path.exists():
        fail(f"{path} is missing")
    bins = []
    with path.open() as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            x0, y0, x1, y1, value = (float(entry) for entry in row)
            bins.append((x0, y0, x1, y1, SUPPLY_MV - value if net == "VSS" else value))
    return bins


def share_limit(level):
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    return limits["limits"]["ir_drop_pct"]


def gap(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
    return math.hypot(dx, dy)


def place_of(layout, x, y):
    for name, master, box in layout["blocks"]:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return f"inside {name}"
    if not layout["blocks"]:
        return "standard cells"
    name, master, box = min(layout["blocks"], key=lambda block: gap(block[2], (x, y, x, y)))
    return f"{gap(box, (x, y, x, y)):.1f} um from {name} ({master})"


def colour(fraction):
    stops = [(0.0, (20, 30, 110)), (0.25, (30, 110, 220)), (0.5, (40, 180, 90)),
             (0.75, (240, 210, 40)), (1.0, (200, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, level, layout, cells, scale, full_mv, tile_bins):
    """Worst cell drop per pixel, dark blue at none and red at full_mv."""
    ppm = PIXELS_PER_MICRON[level]
    x0, y0, x1, y1 = layout["die"]
    width = int(math.ceil((x1 - x0) * ppm))
    height = int(math.ceil((y1 - y0) * ppm))
    worst = numpy.full((height, width), -1.0)
    _, xs, ys, drops = cells
    columns = numpy.clip(((xs - x0) * ppm).astype(int), 0, width - 1)
    rows = numpy.clip(((y1 - ys) * ppm).astype(int), 0, height - 1)
    numpy.maximum.at(worst, (rows, columns), drops * scale * 1e3)

    image = numpy.full((height, width, 3), 235, dtype=numpy.uint8)

    def pixels(box):
        left = int((box[0] - x0) * ppm)
        right = int(math.ceil((box[2] - x0) * ppm))
        top = int((y1 - box[3]) * ppm)
        bottom = int(math.ceil((y1 - box[1]) * ppm))
        return max(left, 0), min(right, width), max(top, 0), min(bottom, height)

    # tiles at the top carry the top's M7 drop over them
    for name, master, box in layout["blocks"]:
        left, right, top, bottom = pixels(box)
        image[top:bottom, left:right] = (200, 200, 200)
    # The 5 um bins are narrower than the 8.64 um pitch of the M7 straps, so
    # some hold no value. Each is drawn twice as wide within its tile, the
    # worst last.
    tiles = [box for name, master, box in layout["blocks"] if master == "ufd_tile"]
    for bx0, by0, bx1, by1, millivolts in sorted(tile_bins, key=lambda entry: entry[4]):
        half = (bx1 - bx0) / 2
        centre = ((bx0 + bx1) / 2, (by0 + by1) / 2)
        box = next(tile for tile in tiles if tile[0] <= centre[0] <= tile[2] and tile[1] <= centre[1] <= tile[3])
        left, right, top, bottom = pixels((max(bx0 - half, box[0]), max(by0, box[1]),
                                           min(bx1 + half, box[2]), min(by1, box[3])))
        image[top:bottom, left:right] = colour(millivolts * scale / full_mv)

    filled = worst >= 0
    for row, column in zip(*numpy.nonzero(filled)):
        image[row, column] = colour(worst[row, column] / full_mv)

    image = image.repeat(ZOOM[level], axis=0).repeat(ZOOM[level], axis=1)
    zoom = ZOOM[level] * ppm

    def outline(box, rgb):
        left = int((box[0] - x0) * zoom)
        right = min(int((box[2] - x0) * zoom), image.shape[1] - 1)
        top = int((y1 - box[3]) * zoom)
        bottom = min(int((y1 - box[1]) * zoom), image.shape[0] - 1)
        image[top:bottom + 1, [left, right]] = rgb
        image[[top, bottom], left:right + 1] = rgb

    for name, master, box in layout["blocks"]:
        outline(box, (0, 0, 0))
    if layout["keepout"]:
        outline(layout["keepout"], (255, 0, 255))

    # scale bar, no drop at the bottom
    bar = numpy.full((image.shape[0], 40, 3), 255, dtype=numpy.uint8)
    span = image.shape[0] - 20
    for row in range(span):
        bar[10 + row, 10:30] = colour((span - row) / span)
    write_png(path, numpy.concatenate([image, bar], axis=1))


def bumps(layout):
    """Pads from their M9 fingers: neighbouring fingers of one net and row."""
    rows = {}
    for net, layer, box in layout["supplies"]:
        rows.setdefault((net, round((box[1] + box[3]) / 2, 3)), []).append((box[0], box[2]))
    found = []
    for (net, y), fingers in rows.items():
        fingers.sort()
        group = [fingers[0]]
        for finger in fingers[1:]:
            if finger[0] - group[-1][1] > 2.0:
                found.append((net, (group[0][0] + group[-1][1]) / 2, y))
                group = []
            group.append(finger)
        found.append((net, (group[0][0] + group[-1][1]) / 2, y))
    return sorted(found, key=lambda pad: (pad[2], pad[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    arguments = parser.parse_args()
    folder = arguments.reports / "ir"

    layouts = {level: read_layout(arguments.reports / f"layout-{level}.csv") for level in LEVELS}
    limits = {level: share_limit(level) for level in LEVELS}
    lines = []
    checks = {}
    tiles_at = {}
    pictures = []

    # worst drop per rail
    lines.append("Worst drop per rail, at 1.25 times the mode's activity")
    lines.append("")
    header = f"{'level':9} {'mode':6} {'rail':4} {'power mW':>9} {'drop mV':>8} {'drop %':>7} {'limit %':>8} {'share':>6}  verdict  worst cell and place"
    lines.append(header)
    for level in LEVELS:
        layout = layouts[level]
        limit = 1.25 * limits[level]
        for mode in MODES:
            for net in NETS:
                check = read_check(folder / f"ir-{level}-{mode}.log", net)
                checks[(level, mode, net)] = check
                cells = read_cells(folder / f"ir-{level}-{mode}-{net}.csv", SUPPLY_MV / 1e3)
                names, xs, ys, drops = cells
                worst = int(numpy.argmax(drops))
                place = place_of(layout, xs[worst], ys[worst]) if level == "ufd_pool" else "tile"
                lines.append(
                    f"{level:9} {mode:6} {net:4} {check['power_mw']:9.1f} {check['millivolts']:8.1f} "
                    f"{check['percent']:7.2f} {limit:8.2f} {check['percent'] / limit:6.0%}  {check['verdict']:7}  "
                    f"{names[worst].replace(chr(92), '')} at ({xs[worst]:.1f}, {ys[worst]:.1f}) um, "
                    f"{drops[worst] * check['scale'] * 1e3:.1f} mV, {place}")

                tile_bins = []
                if level == "ufd_pool":
                    bins = read_map(folder / f"ir-{level}-{mode}-{net}-M7.map.csv", net)
                    for name, master, box in layout["blocks"]:
                        if master != "ufd_tile":
                            continue
                        inside = [value for bx0, by0, bx1, by1, value in bins
                                  if box[0] <= (bx0 + bx1) / 2 <= box[2] and box[1] <= (by0 + by1) / 2 <= box[3]]
                        if not inside:
                            fail(f"no M7 bin over {name} in the {mode} {net} map")
                        tile_bins += [entry for entry in bins
                                      if box[0] <= (entry[0] + entry[2]) / 2 <= box[2]
                                      and box[1] <= (entry[1] + entry[3]) / 2 <= box[3]]
                        tiles_at[(mode, net, name)] = (max(inside) * check["scale"], box)
                full_mv = max(drops.max(), max((entry[4] for entry in tile_bins), default=0.0) / 1e3) \
                    * check["scale"] * 1e3
                picture = f"ir-{level}-{mode}-{net}.png"
                draw_map(arguments.reports / picture, level, layout, cells, check["scale"], full_mv, tile_bins)
                pictures.append(f"  {picture}: 0 to {full_mv:.1f} mV")
    lines.append("")
    lines.append("Drop maps, worst cell drop per pixel from dark blue (none) to red (full scale), "
                 "blocks outlined in black, the keep-out in magenta, and at the top each tile "
                 "filled with the top's drop on its M7 over the tile:")
    lines += pictures
    lines.append("")
    lines.append("Share is the drop over the level's own limit at 1.25 times: the tile's "
                 f"{limits['ufd_tile']}% and the top's {limits['ufd_pool']}% of the supply at 1x, "
                 f"of the chip's {CHIP_LIMIT_PCT}% at 1.25 times.")

    # both levels at each tile
    pool = layouts["ufd_pool"]
    keepout = pool["keepout"]
    lines.append("")
    lines.append("Both levels at each tile position: the top's worst drop on its M7 over the tile, "
                 "plus the tile's own worst drop")
    lines.append("")
    lines.append(f"{'mode':6} {'rail':4} {'tile':8} {'top %':>6} {'of top':>7} {'tile %':>7} {'of tile':>8} "
                 f"{'sum %':>6} {'of 3%':>6}  keep-out")
    top_limit = 1.25 * limits["ufd_pool"]
    tile_limit = 1.25 * limits["ufd_tile"]
    for mode in MODES:
        for net in NETS:
            tile = checks[("ufd_tile", mode, net)]
            for name in sorted(name for (m, n, name) in tiles_at if m == mode and n == net):
                millivolts, box = tiles_at[(mode, net, name)]
                top_percent = 100.0 * millivolts / SUPPLY_MV
                total = top_percent + tile["percent"]
                distance = gap(box, keepout) if keepout else float("inf")
                beside = f"beside, {distance:.1f} um" if distance < BUMP_PITCH else f"{distance:.0f} um"
                lines.append(f"{mode:6} {net:4} {name:8} {top_percent:6.2f} {top_percent / top_limit:7.0%} "
                             f"{tile['percent']:7.2f} {tile['percent'] / tile_limit:8.0%} {total:6.2f} "
                             f"{total / CHIP_LIMIT_PCT:6.0%}  {beside}")
    lines.append("")
    lines.append(f"A tile within one bump pitch ({BUMP_PITCH:.0f} um) of the keep-out is beside it. "
                 "The tile's drop is its own check's, fed at the top's strap landings.")

    # bumps
    found = bumps(pool)
    lines.append("")
    lines.append(f"Bumps: {len(found)} supply pads of the top on M9")
    if keepout:
        pad = max(box[3] - box[1] for net, layer, box in pool["supplies"])
        xs = sorted({round(x, 2) for net, x, y in found})
        ys = sorted({round(y, 2) for net, x, y in found})
        taken = {(round(x, 2), round(y, 2)) for net, x, y in found}
        empty = [(x, y) for y in ys for x in xs if (x, y) not in taken]
        reaching = [(x, y) for x, y in empty
                    if gap((x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2), keepout) == 0.0]
        lines.append(f"  {len(xs)} columns at x = {', '.join(f'{x:.2f}' for x in xs)} um, "
                     f"{len(ys)} rows at y = {', '.join(f'{y:.2f}' for y in ys)} um, pads {pad:.0f} um square")
        lines.append(f"  sites without a pad: {', '.join(f'({x:.2f}, {y:.2f})' for x, y in empty) or 'none'}, "
                     f"of which {len(reaching)} would reach over the keep-out")
    for net, x, y in found:
        lines.append(f"  {net} ({x:.1f}, {y:.1f})")

    (arguments.reports / "ir.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))


if __name__ == "__main__":
    main()
