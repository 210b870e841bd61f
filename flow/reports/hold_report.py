#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

VIEWS = ("ufd_tile", "ufd_pool", "flat")
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
CORE_PERIOD = 1176.0
TILES = 8


def fail(message):
    print(f"hold_report: {message}", file=sys.stderr)
    sys.exit(1)


def read_run(path):
    if not path.exists():
        fail(f"{path} is missing")
    text = path.read_text()
    verdict = re.search(r"^(PASS|FAIL|OPEN)\s+\w+-hold-\w+(?:-\w+)?: hold at (\w+), worst ([-\d.]+) ps, "
                        r"total ([-\d.]+) ps, (\d+) of (\d+) endpoints below zero", text, re.M)
    if not verdict:
        fail(f"{path} gives no hold figures")
    # the worst of the reported paths, which come in groups by clock
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*([-\d.]+)\s+slack", block, re.M)
        if end and slack:
            paths.append((float(slack.group(1)), f"{block.split()[0]} -> {end.group(1)}"))
    return {
        "verdict": verdict.group(1),
        "worst": float(verdict.group(3)),
        "total": float(verdict.group(4)),
        "failing": int(verdict.group(5)),
        "endpoints": int(verdict.group(6)),
        "path": min(paths)[1] if paths else "",
    }


def read_shares(path):
    if not path.exists():
        fail(f"{path} is missing")
    line = re.search(r"^(PASS|FAIL|OPEN)\s+shares-hold_buffers-\w+: (\d+) hold buffers, ([\d.]+) of ([\d.]+) um2 "
                     r"of cell area, ([\d.]+)%", path.read_text(), re.M)
    if not line:
        fail(f"{path} gives no hold buffer share")
    return line.group(1), int(line.group(2)), float(line.group(3)), float(line.group(4)), float(line.group(5))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    folder = parser.parse_args().reports / "hold"

    lines = ["Hold, each level alone (the top with the tile's views) and flat", ""]
    lines.append(f"{'view':9} {'mode':8} {'corner':6} {'worst ps':>9} {'total ps':>10} {'failing':>8} "
                 f"{'endpoints':>10}  worst path")
    for view in VIEWS:
        for mode in MODES:
            for corner in CORNERS:
                run = read_run(folder / f"{view}-{mode}-{corner}.log")
                lines.append(f"{view:9} {mode:8} {corner:6} {run['worst']:9.1f} {run['total']:10.1f} "
                             f"{run['failing']:8d} {run['endpoints']:10d}  {run['path']}")

    lines += ["", "Hold buffers", ""]
    lines.append(f"{'level':9} {'buffers':>8} {'um2':>8} {'cell um2':>10} {'share':>7}  verdict (under 8%)")
    shares = {level: read_shares(folder / f"shares-{level}.log") for level in VIEWS[:2]}
    for level, (verdict, count, area, cells, share) in shares.items():
        lines.append(f"{level:9} {count:8d} {area:8.1f} {cells:10.1f} {share:6.2f}%  {verdict}")
    tile, top = shares["ufd_tile"], shares["ufd_pool"]
    count, area, cells = (top[index] + TILES * tile[index] for index in (1, 2, 3))
    lines.append(f"{'flat':9} {count:8d} {area:8.1f} {cells:10.1f} {100.0 * area / cells:6.2f}%  "
                 f"(the top and {TILES} tiles)")

    lines += ["", "Forwarded scan clock and shift phases in shift, latency of the rising edge from its "
              "nominal edge at the core_clk pin (shift_phk k core periods after scan_clk), in ps", ""]
    lines.append(f"{'corner':6} {'clock':9} {'at its source':>15} {'mean at its registers':>22}")
    for corner in CORNERS:
        text = (folder / f"ufd_pool-shift-{corner}.log").read_text()
        scan_clock = re.search(r"^\(scan_clk \^\) r ([\d.]+):([\d.]+)", text, re.M)
        if not scan_clock:
            fail(f"ufd_pool-shift-{corner}.log gives no scan_clk arrival")
        lines.append(f"{corner:6} {'scan_clk':9} {float(scan_clock.group(1)):7.1f}-{float(scan_clock.group(2)):<7.1f} "
                     f"{'(output pin)':>22}")
        for phase in range(4):
            source = re.search(rf"^\(shift_ph{phase} \^\) r ([\d.]+):([\d.]+)", text, re.M)
            mean = re.search(rf"^shift_ph{phase} mean arrival at its registers ([-\d.]+) ps", text, re.M)
            if not source or not mean:
                fail(f"ufd_pool-shift-{corner}.log gives no arrival of shift_ph{phase}")
            early, late = (float(value) - phase * CORE_PERIOD for value in source.groups())
            lines.append(f"{corner:6} {f'shift_ph{phase}':9} {early:7.1f}-{late:<7.1f} {float(mean.group(1)):22.1f}")

    (folder.parent / "hold.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
