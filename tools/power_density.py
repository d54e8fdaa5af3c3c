#!/usr/bin/env python3
"""Power density map of a placed and routed level from the sign-off's per-instance power.

The geometry comes from flow/power_density.tcl, the power from the sign-off
run's power/instances.tsv. Each macro gets the fixed draw that the sign-off
configuration adds (macro_mw). A hardened block at the top is drawn with its
own run's map, moved and mirrored onto each instance and scaled to its own
run's power_mw, which is the power that the top's sign-off gives it.
"""

import argparse
import json
import math
import os
import subprocess
import sys
import tomllib

import numpy as np


def read_geometry(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            for key in ("x0", "y0", "x1", "y1"):
                fields[key] = float(fields[key])
            rows.append(fields)
    die = [row for row in rows if row["kind"] == "die"]
    if len(die) != 1:
        sys.exit(f"{path}: expected one die line, found {len(die)}")
    return die[0], rows


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[0]] = float(fields[column])
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: unreadable line")
    return power


def macro_draw(config_paths):
    draw = {}
    for path in config_paths:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        for name, value in config.get("power", {}).get("macro_mw", {}).items():
            draw[name] = float(value) * 1e-3
    return draw


def sources(geometry, power, draw, blocks):
    """(x0, y0, x1, y1, watts) for every instance with power, in the level's coordinates."""
    die, rows = geometry
    items = []
    missing = []
    for row in rows:
        if row["kind"] not in ("cell", "macro"):
            continue
        box = (row["x0"], row["y0"], row["x1"], row["y1"])
        if row["master"] in blocks:
            block = blocks[row["master"]]
            for x0, y0, x1, y1, watts in block["items"]:
                width = block["die"]["x1"] - block["die"]["x0"]
                height = block["die"]["y1"] - block["die"]["y0"]
                orient = row["orient"]
                if orient in ("MY", "R180"):
                    x0, x1 = width - x1, width - x0
                if orient in ("MX", "R180"):
                    y0, y1 = height - y1, height - y0
                if orient not in ("R0", "MY", "MX", "R180"):
                    sys.exit(f"{row['name']}: orientation {orient} not handled")
                items.append((box[0] + x0, box[1] + y0, box[0] + x1, box[1] + y1,
                              watts * block["scale"]))
            continue
        watts = power.get(row["name"])
        if watts is None:
            if row["master"].startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            missing.append(row["name"])
            continue
        watts += draw.get(row["master"], 0.0)
        if watts > 0.0:
            items.append(box + (watts,))
    if missing:
        sys.exit(f"{len(missing)} instances have no power, first {missing[:5]}")
    return items


def bin_map(items, die, bin_um):
    columns = math.ceil((die["x1"] - die["x0"]) / bin_um)
    rows = math.ceil((die["y1"] - die["y0"]) / bin_um)
    grid = np.zeros((rows, columns))
    for x0, y0, x1, y1, watts in items:
        c0 = max(0, int((x0 - die["x0"]) // bin_um))
        c1 = min(columns - 1, int((x1 - die["x0"] - 1e-9) // bin_um))
        r0 = max(0, int((y0 - die["y0"]) // bin_um))
        r1 = min(rows - 1, int((y1 - die["y0"] - 1e-9) // bin_um))
        area = max((x1 - x0) * (y1 - y0), 1e-12)
        for r in range(r0, r1 + 1):
            overlap_y = min(y1, die["y0"] + (r + 1) * bin_um) - max(y0, die["y0"] + r * bin_um)
            for c in range(c0, c1 + 1):
                overlap_x = min(x1, die["x0"] + (c + 1) * bin_um) - max(x0, die["x0"] + c * bin_um)
                if overlap_x > 0 and overlap_y > 0:
                    grid[r, c] += watts * overlap_x * overlap_y / area
    return grid


def colour(values):
    anchors = np.array([
        [0.00, 0, 0, 4], [0.15, 40, 11, 84], [0.35, 120, 28, 109], [0.55, 188, 55, 84],
        [0.75, 237, 105, 37], [0.90, 251, 180, 26], [1.00, 252, 255, 164]])
    out = np.zeros(values.shape + (3,))
    for channel in range(3):
        out[..., channel] = np.interp(values, anchors[:, 0], anchors[:, channel + 1])
    return out.astype(np.uint8)


def outline(image, box, die, scale, height, rgb):
    x0 = int(round((box[0] - die["x0"]) * scale))
    x1 = int(round((box[2] - die["x0"]) * scale)) - 1
    y0 = height - 1 - int(round((box[3] - die["y0"]) * scale)) + 1
    y1 = height - 1 - int(round((box[1] - die["y0"]) * scale))
    x0, x1 = max(0, x0), min(image.shape[1] - 1, x1)
    y0, y1 = max(0, y0), min(height - 1, y1)
    image[y0, x0:x1 + 1] = rgb
    image[y1, x0:x1 + 1] = rgb
    image[y0:y1 + 1, x0] = rgb
    image[y0:y1 + 1, x1] = rgb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--power", required=True, help="the sign-off run's power/instances.tsv")
    parser.add_argument("--config", nargs="+", required=True, help="sign-off configurations with macro_mw")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=GEOMETRY,INSTANCES,REPORT,CONFIG for a hardened block")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json, for the check of the sum")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--floor", type=float, default=10.0, help="lowest density of the colour scale, W/cm2")
    parser.add_argument("--pixels", type=int, default=800, help="width of the map in pixels")
    parser.add_argument("--title", required=True)
    parser.add_argument("--font", default="/usr/share/fonts/truetype/dejavu/DejaVuSans.ttf",
                        help="TrueType font of the labels (Debian package fonts-dejavu-core); ImageMagick "
                        "has no default font on every machine")
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    blocks = {}
    for spec in args.block:
        name, paths = spec.split("=", 1)
        geometry_path, instances_path, report_path, config_path = paths.split(",")
        geometry = read_geometry(geometry_path)
        items = sources(geometry, read_power(instances_path), macro_draw([config_path]), {})
        with open(report_path) as handle:
            own = json.load(handle)["figures"]["power_mw"] * 1e-3
        mapped = sum(item[4] for item in items)
        blocks[name] = {"die": geometry[0], "items": items, "scale": own / mapped, "own": own, "mapped": mapped}

    geometry = read_geometry(args.geometry)
    die, rows = geometry
    items = sources(geometry, read_power(args.power), macro_draw(args.config), blocks)
    grid = bin_map(items, die, args.bin)
    total = grid.sum()
    with open(args.report) as handle:
        reported = json.load(handle)["figures"]["power_mw"] * 1e-3
    # W per bin to W/cm2
    density = grid / (args.bin * args.bin * 1e-8)

    peak_index = np.unravel_index(np.argmax(density), density.shape)
    peak = density[peak_index]
    peak_x = die["x0"] + (peak_index[1] + 0.5) * args.bin
    peak_y = die["y0"] + (peak_index[0] + 0.5) * args.bin
    macro_boxes = [row for row in rows if row["kind"] == "macro"]
    covered = np.zeros(density.shape, dtype=bool)
    for row in macro_boxes:
        c0 = int((row["x0"] - die["x0"]) // args.bin)
        c1 = int((row["x1"] - die["x0"] - 1e-9) // args.bin)
        r0 = int((row["y0"] - die["y0"]) // args.bin)
        r1 = int((row["y1"] - die["y0"] - 1e-9) // args.bin)
        covered[r0:r1 + 1, c0:c1 + 1] = True
    cell_density = np.where(covered, 0.0, density)
    cell_index = np.unravel_index(np.argmax(cell_density), density.shape)
    keepouts = [row for row in rows if row["kind"] == "blockage"]

    def distance(x, y, box):
        dx = max(box["x0"] - x, 0.0, x - box["x1"])
        dy = max(box["y0"] - y, 0.0, y - box["y1"])
        return math.hypot(dx, dy)

    lines = [
        "generated by tools/power_density.py (make power-density); do not edit",
        f"power density map of {die['name']}, {args.bin:g} um bins",
        f"mapped power {total * 1e3:.2f} mW, sign-off power_mw {reported * 1e3:.2f} mW",
    ]
    for name, block in blocks.items():
        lines.append(f"{name}: own run's map {block['mapped'] * 1e3:.2f} mW, scaled to its power_mw "
                     f"{block['own'] * 1e3:.2f} mW (factor {block['scale']:.4f})")
    lines.append(f"mean over the die {total / ((die['x1'] - die['x0']) * (die['y1'] - die['y0']) * 1e-8):.1f} W/cm2")
    lines.append(f"peak bin {peak:.0f} W/cm2 at x {peak_x:.1f}, y {peak_y:.1f} um")
    if not covered[peak_index]:
        lines.append("the peak bin holds no macro")
    lines.append(f"peak bin outside macros {cell_density[cell_index]:.0f} W/cm2 at x "
                 f"{die['x0'] + (cell_index[1] + 0.5) * args.bin:.1f}, y {die['y0'] + (cell_index[0] + 0.5) * args.bin:.1f} um")
    # a blockage that reaches the die's north edge is the sensor's path
    def area_name(box):
        return "sensor path" if abs(box["y1"] - die["y1"]) < 1e-3 else "sensor keep-out"

    for box in keepouts:
        name = area_name(box)
        where = "path" if name == "sensor path" else "keep-out"
        lines.append(f"placement blockage ({name}) x {box['x0']:.3f} to {box['x1']:.3f}, "
                     f"y {box['y0']:.3f} to {box['y1']:.3f} um: peak bin {distance(peak_x, peak_y, box):.1f} um away")
        lines.append(f"density inside the {where}: at most "
                     f"{density[int(box['y0'] // args.bin):int(box['y1'] // args.bin) + 1, int(box['x0'] // args.bin):int(box['x1'] // args.bin) + 1].max():.0f} W/cm2 (bins that touch it)")
        centres_x = die["x0"] + (np.arange(density.shape[1]) + 0.5) * args.bin
        centres_y = die["y0"] + (np.arange(density.shape[0]) + 0.5) * args.bin
        gap_x = np.maximum(np.maximum(box["x0"] - centres_x, centres_x - box["x1"]), 0.0)
        gap_y = np.maximum(np.maximum(box["y0"] - centres_y, centres_y - box["y1"]), 0.0)
        gap = np.hypot(gap_x[None, :], gap_y[:, None])
        for reach in (10.0, 20.0, 50.0):
            near = np.where(gap <= reach, density, -1.0)
            index = np.unravel_index(np.argmax(near), density.shape)
            lines.append(f"highest bin within {reach:g} um of the {where} {density[index]:.0f} W/cm2 at x "
                         f"{centres_x[index[1]]:.1f}, y {centres_y[index[0]]:.1f} um")
        hot = np.where(density >= 0.9 * peak, gap, np.inf)
        index = np.unravel_index(np.argmin(hot), density.shape)
        lines.append(f"nearest bin at 90% of the peak or more: {gap[index]:.1f} um from the {where}, "
                     f"{density[index]:.0f} W/cm2 at x {centres_x[index[1]]:.1f}, y {centres_y[index[0]]:.1f} um")
    if abs(total - reported) > 0.02 * reported:
        lines.append(f"FAIL: mapped power differs from the sign-off figure by more than 2%")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # picture: log scale from the floor to the peak, north up
    scale = args.pixels / (die["x1"] - die["x0"])
    width = args.pixels
    height = int(round((die["y1"] - die["y0"]) * scale))
    level = np.log10(np.maximum(density, args.floor) / args.floor) / math.log10(max(peak, args.floor * 10) / args.floor)
    ys = np.minimum(((np.arange(height) + 0.5) / scale) // args.bin, density.shape[0] - 1).astype(int)
    xs = np.minimum(((np.arange(width) + 0.5) / scale) // args.bin, density.shape[1] - 1).astype(int)
    flipped_rows = density.shape[0] - 1 - ys
    image = colour(np.clip(level, 0.0, 1.0))[flipped_rows][:, xs]
    for row in macro_boxes:
        outline(image, (row["x0"], row["y0"], row["x1"], row["y1"]), die, scale, height, (160, 160, 160))
    for box in keepouts:
        outline(image, (box["x0"], box["y0"], box["x1"], box["y1"]), die, scale, height, (0, 255, 255))
    size = max(args.bin, 6.0 / scale)
    outline(image, (peak_x - size, peak_y - size, peak_x + size, peak_y + size), die, scale, height, (0, 255, 0))

    bar_height = 16
    margin = 90
    canvas = np.full((height + margin, width, 3), 255, dtype=np.uint8)
    canvas[:height] = image
    bar = colour(np.linspace(0.0, 1.0, width // 2))
    canvas[height + 40:height + 40 + bar_height, 10:10 + width // 2] = bar[None, :, :]
    base = os.path.splitext(args.png)[0]
    with open(base + ".ppm", "wb") as handle:
        handle.write(f"P6 {width} {height + margin} 255\n".encode())
        handle.write(canvas.tobytes())
    high = max(peak, args.floor * 10)
    if not os.path.isfile(args.font):
        os.remove(base + ".ppm")
        sys.exit(f"power_density: the label font {args.font} is missing (Debian package fonts-dejavu-core)")
    command = [
        "convert", base + ".ppm", "-font", args.font, "-fill", "black", "-pointsize", "13",
        "-annotate", f"+10+{height + 32}", f"{args.title}: W/cm2 per {args.bin:g} um bin, log scale",
        "-annotate", f"+10+{height + 74}", f"{args.floor:.0f}",
        "-annotate", f"+{width // 2 - 30}+{height + 74}", f"{high:.0f}",
        "-annotate", f"+{width // 2 + 30}+{height + 52}", f"peak {peak:.0f} (green box)",
        "-annotate", f"+{width // 2 + 30}+{height + 72}",
        "grey: macro outlines" + (", cyan: " + " and ".join(sorted({area_name(box) for box in keepouts}, reverse=True))
                                  if keepouts else ""),
        args.png,
    ]
    subprocess.run(command, check=True)
    os.remove(base + ".ppm")
    if any(line.startswith("FAIL") for line in lines):
        sys.exit(1)


if __name__ == "__main__":
    main()
