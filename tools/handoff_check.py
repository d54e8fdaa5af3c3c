#!/usr/bin/env python3
"""Compare the hand-off views of vrf_top with the databases and the flat
timing that they were written from, and write a short report."""

import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
OPEN_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6")
# GDS layer numbers of M1 to M6 and of the vias V0 to V6 (kit layer map)
LOW_GDS_LAYERS = {19, 20, 30, 40, 50, 60, 18, 21, 25, 35, 45, 55, 65}
# the SRAM models have no layout, and the GDS stage lets their cells stay empty
EMPTY_ALLOWED = re.compile(r"^fake")
# via n joins Mn and Mn+1
VIA_GDS_LAYERS = {1: (21,), 2: (25,), 3: (35,), 4: (45,), 5: (55,), 6: (65,)}


class CheckError(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def line(self, text=""):
        self.lines.append(text)

    def verdict(self, ok, text):
        if not ok:
            self.failures += 1
        self.lines.append(("PASS " if ok else "FAIL ") + text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_figures(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise CheckError(f"{path} is incomplete")
    return [line.split() for line in lines[:-1]]


# Liberty

def liberty_pin(text, name):
    match = re.search(r'pin\("' + re.escape(name) + r'"\)\s*\{', text)
    if not match:
        raise CheckError(f"no pin {name} in the model")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():index]
    raise CheckError(f"pin {name} is not closed in the model")


def liberty_arcs(pin_text):
    arcs = []
    for block in re.split(r"\btiming\(\)\s*\{", pin_text)[1:]:
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        if not related or not kind:
            raise CheckError("timing group without related_pin or timing_type")
        tables = {}
        for table in re.finditer(r"(\w+)\(\w+\)\s*\{([^}]*)\}", block):
            index = re.search(r'index_1\("([^"]*)"\)', table.group(2))
            values = re.search(r'values\("([^"]*)"\)', table.group(2))
            if not values:
                raise CheckError(f"table {table.group(1)} without values")
            tables[table.group(1)] = (
                [float(x) for x in index.group(1).split(",")] if index else None,
                [float(x) for x in values.group(1).split(",")])
        arcs.append((related.group(1), kind.group(1), tables))
    return arcs


def nominal_conditions(text):
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
    if not voltage or not temperature:
        raise CheckError("a Liberty file without nominal conditions")
    return float(voltage.group(1)), float(temperature.group(1))


def table_value(index, values, load):
    # linear, and extrapolated from the end pairs as OpenSTA does
    if index is None:
        return values[0]
    position = 0
    while position < len(index) - 2 and load > index[position + 1]:
        position += 1
    x0, x1 = index[position], index[position + 1]
    y0, y1 = values[position], values[position + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def check_timing(report, views, work, tolerance):
    report.line("Liberty models against flat timing of the same ports (ps)")
    report.line(f"{'corner':6} {'figure':16} {'port':20} {'edge':4} {'clock':8} "
                f"{'model':>9} {'flat':>9} {'diff':>6}")
    for corner in CORNERS:
        figures = read_figures(work / f"flat_{corner}.txt")
        text = (views / f"vrf_top_{corner}.lib").read_text()
        header = figures[0]
        if header[:2] != ["corner", corner]:
            raise CheckError(f"flat figures of {corner} name corner {header[1:2]}")
        nominal = nominal_conditions(text)
        with (gzip.open if header[2].endswith(".gz") else open)(header[2], "rt") as handle:
            kit = nominal_conditions(handle.read(20000))
        report.verdict(nominal == kit, f"{corner} model at {nominal[0]} V, {nominal[1]} C, "
                       f"its corner's cell views at {kit[0]} V, {kit[1]} C")
        measured = 0
        for fields in figures[1:]:
            kind, port, edge, clock = fields[:4]
            flat = float(fields[4])
            arcs = liberty_arcs(liberty_pin(text, port))
            if kind == "setup":
                found = [tables for related, timing, tables in arcs
                         if related == clock and timing == "setup_rising"]
                table = f"{edge}_constraint"
                if len(found) != 1 or table not in found[0]:
                    raise CheckError(f"{corner} model has no setup of {port} on {clock}")
                model = found[0][table][1][0]
                label = "setup"
            elif kind == "clock_to_output":
                load = float(fields[5])
                found = [tables for related, timing, tables in arcs
                         if related == clock and timing == "rising_edge"]
                table = f"cell_{edge}"
                if len(found) != 1 or table not in found[0]:
                    raise CheckError(f"{corner} model has no clock-to-output arc of {port} on {clock}")
                model = table_value(*found[0][table], load)
                label = f"clk-to-out {load:.3f}fF"
            else:
                raise CheckError(f"unparsed figure line {' '.join(fields)}")
            difference = model - flat
            measured += 1
            ok = abs(difference) <= tolerance
            if not ok:
                report.failures += 1
            report.line(f"{corner:6} {label:16} {port:20} {edge:4} {clock:8} "
                        f"{model:9.2f} {flat:9.2f} {difference:6.2f}{'' if ok else '  FAIL'}")
        if measured == 0:
            raise CheckError(f"no flat figures for {corner}")


# LEF

def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text)
    if not size:
        raise CheckError("LEF has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = layer_rects(match.group(2))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    return (float(size.group(1)), float(size.group(2))), pins, \
        layer_rects(obstruction.group(1)) if obstruction else {}


def layer_rects(text):
    rects = {}
    layer = None
    for line in text.splitlines():
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT":
            if layer is None:
                raise CheckError("RECT before LAYER in the LEF")
            rects.setdefault(layer, []).append(tuple(float(x) for x in fields[1:5]))
    return rects


def offset(first, second):
    if len(first) != len(second):
        return None
    return max((abs(a - b) for one, two in zip(sorted(first), sorted(second))
                for a, b in zip(one, two)), default=0.0)


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def inside(rect, box, tolerance):
    return (rect[0] >= box[0] - tolerance and rect[1] >= box[1] - tolerance
            and rect[2] <= box[2] + tolerance and rect[3] <= box[3] + tolerance)


def overlaps(rect, box):
    return rect[2] > box[0] and rect[0] < box[2] and rect[3] > box[1] and rect[1] < box[3]


def check_lef(report, views, layout, tolerance):
    report.line("LEF abstract against the final top database (um)")
    die = keepout = path = None
    path_layers = ()
    pins, supplies, straps = {}, {}, {}
    instances = path_instances = None
    for fields in layout:
        if fields[0] == "die":
            die = tuple(float(x) for x in fields[1:5])
        elif fields[0] == "keepout":
            keepout = tuple(float(x) for x in fields[1:5])
        elif fields[0] == "keepout_instances":
            instances = int(fields[1])
        elif fields[0] == "path":
            path = tuple(float(x) for x in fields[1:5])
            path_layers = tuple(fields[5:])
        elif fields[0] == "path_instances":
            path_instances = int(fields[1])
        elif fields[0] in ("pin", "supply", "strap"):
            target = {"pin": pins, "supply": supplies, "strap": straps}[fields[0]]
            target.setdefault(fields[1], {}).setdefault(fields[2], []).append(
                tuple(float(x) for x in fields[3:7]))
    if die is None or keepout is None or instances is None:
        raise CheckError("layout figures lack the die, the keep-out or its cell count")
    if path is not None and (path_instances is None or not path_layers):
        raise CheckError("layout figures give the sensor path without its layers or its cell count")

    size, lef_pins, obstructions = read_lef(views / "vrf_top.lef")
    report.verdict(abs(size[0] - (die[2] - die[0])) <= tolerance and abs(size[1] - (die[3] - die[1])) <= tolerance,
                   f"size {size[0]} x {size[1]} (database {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f})")

    signal_pins = {name: rects for name, rects in lef_pins.items() if name not in supplies}
    missing = sorted(set(pins) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(pins))
    worst, worst_pin, unmatched = 0.0, "", []
    for name in sorted(set(pins) & set(signal_pins)):
        if set(pins[name]) != set(signal_pins[name]):
            unmatched.append(name)
            continue
        for layer in pins[name]:
            moved = offset(pins[name][layer], signal_pins[name][layer])
            if moved is None:
                unmatched.append(name)
            elif moved > worst:
                worst, worst_pin = moved, name
    report.verdict(not missing and not extra and not unmatched,
                   f"signal pins {len(signal_pins)} (database {len(pins)}), missing {len(missing)}, "
                   f"extra {len(extra)}, other layer or shape count {len(unmatched)} "
                   f"{' '.join((missing + extra + unmatched)[:5])}")
    report.verdict(worst <= tolerance, f"largest signal pin offset {worst:.4f}"
                   + (f" ({worst_pin})" if worst_pin else ""))

    # supply pins are the straps; the database's own pins on M8 and M9
    # (short stubs at the edge on M8) must lie within them
    for name in ("VDD", "VSS"):
        written = lef_pins.get(name, {})
        moved, counts, outside = [], [], 0
        for layer in ("M8", "M9"):
            rects = written.get(layer, [])
            moved.append(offset(straps.get(name, {}).get(layer, []), rects))
            counts.append(f"{layer} {len(rects)}")
            for pin in supplies.get(name, {}).get(layer, []):
                if not any(inside(pin, rect, tolerance) for rect in rects):
                    outside += 1
        ok = set(written) == {"M8", "M9"} and None not in moved and max(moved) <= tolerance and outside == 0
        largest = max((m for m in moved if m is not None), default=0.0)
        report.verdict(ok, f"{name} pins {' '.join(counts)} against its straps, largest offset "
                       f"{largest:.4f}{'' if None not in moved else ', strap count differs'}, "
                       f"{outside} database pins outside them")

    die_area = area(die)
    keepout_area = area(keepout)
    for layer in OPEN_LAYERS:
        rects = obstructions.get(layer, [])
        open_areas = [keepout] + ([path] if layer in path_layers else [])
        expected = die_area - sum(area(box) for box in open_areas)
        over = [rect for rect in rects if any(overlaps(rect, box) for box in open_areas)]
        covered = sum(area(rect) for rect in rects)
        where = "the keep-out and the sensor path" if len(open_areas) > 1 else "the keep-out"
        report.verdict(not over and abs(covered - expected) <= tolerance * die_area / 100,
                       f"{layer} blocked {covered:.1f} um2 of {expected:.1f} outside {where}, "
                       f"{len(over)} shapes over it")
    covered = sum(area(rect) for rect in obstructions.get("M7", []))
    report.verdict(abs(covered - die_area) <= tolerance * die_area / 100,
                   f"M7 blocked {covered:.1f} um2 of {die_area:.1f}")
    report.verdict(not any(layer in obstructions for layer in ("M8", "M9")), "M8 and M9 carry no obstruction")
    report.verdict(instances == 0, f"keep-out {' '.join(f'{x:.3f}' for x in keepout)} holds {instances} instances")
    if path is not None:
        report.verdict(path_instances == 0 and path[1] == keepout[3] and path[3] == die[3],
                       f"sensor path {' '.join(f'{x:.3f}' for x in path)} on {' '.join(path_layers)} "
                       f"holds {path_instances} instances")
    return keepout, (path, path_layers), [fields for fields in layout if fields[0] == "block"]


# GDS

def check_gds(report, views, source, keepout, sensor_path, blocks, tolerance):
    report.line("GDS")
    import klayout.db as db

    path = views / "vrf_top.gds"
    report.verdict(sha256(path) == sha256(source), "vrf_top.gds is the final top GDS, byte for byte")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    report.verdict(len(tops) == 1 and tops[0].name == "vrf_top",
                   f"top cells: {' '.join(cell.name for cell in tops)}")
    top = tops[0]

    partition = layout.cell("vrf_partition")
    if partition is None:
        report.verdict(False, "no vrf_partition cell in the GDS")
        return
    own = sum(partition.shapes(layer).size() for layer in layout.layer_indexes())
    total = 0
    for layer in layout.layer_indexes():
        iterator = partition.begin_shapes_rec(layer)
        while not iterator.at_end():
            total += 1
            iterator.next()
    report.verdict(own > 0, f"vrf_partition holds {own} shapes of its own, {total} with its "
                   f"{len(list(partition.each_child_cell()))} subcells, bounding box {partition.dbbox()}")
    for cell in (top, partition):
        placed = {}
        for instance in cell.each_inst():
            name = instance.cell.name
            kind = "standard cells" if "_ASAP7_" in name else "vias" if name.startswith("VIA") else name
            placed[kind] = placed.get(kind, 0) + instance.size()
        report.line(f"{cell.name} places " + ", ".join(f"{kind} {count}" for kind, count in sorted(placed.items())))

    placed = sorted(tuple(round(x, 3) for x in (box.left, box.bottom, box.right, box.top))
                    for box in (instance.dbbox() for instance in top.each_inst()
                                if instance.cell.name == "vrf_partition"))
    expected = sorted(tuple(round(float(x), 3) for x in fields[4:8]) for fields in blocks
                      if fields[2] == "vrf_partition")
    moved = offset(placed, expected)
    report.verdict(moved is not None and moved <= tolerance,
                   f"{len(placed)} partition copies where the database places {len(expected)}, "
                   f"largest offset {moved if moved is not None else 'n/a'}")

    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() or (cell.bbox().empty() and cell.child_cells() == 0))
    report.verdict(all(EMPTY_ALLOWED.match(name) for name in empty),
                   f"empty cells: {' '.join(empty) if empty else 'none'}")

    def shapes_over(box, numbers):
        """shapes of the named GDS layers over a box, its edges left out"""
        unit = layout.dbu
        region = db.Box(round(box[0] / unit) + 1, round(box[1] / unit) + 1,
                        round(box[2] / unit) - 1, round(box[3] / unit) - 1)
        inside = 0
        for layer in layout.layer_indexes():
            if layout.get_info(layer).layer not in numbers:
                continue
            iterator = top.begin_shapes_rec_overlapping(layer, region)
            while not iterator.at_end():
                if not iterator.shape().is_text():
                    inside += 1
                iterator.next()
        return inside

    inside = shapes_over(keepout, LOW_GDS_LAYERS)
    report.verdict(inside == 0, f"{inside} shapes on M1 to M6 or their vias over the keep-out")

    box, layers = sensor_path
    if box is not None:
        numbers = set()
        for name in layers:
            metal = int(name[1:])
            numbers.add(19 if metal == 1 else 10 * metal)
            numbers.update(VIA_GDS_LAYERS.get(metal - 1, ()), VIA_GDS_LAYERS.get(metal, ()))
        inside = shapes_over(box, numbers)
        report.verdict(inside == 0, f"{inside} shapes on {' '.join(layers)} or their vias over the sensor path")


def check_copies(report, views, sources):
    report.line("netlists and parasitics")
    for name, source in sources:
        path = views / name
        same = path.is_file() and sha256(path) == sha256(source)
        report.verdict(same, f"{name} is {source}")
        if name.endswith(".spef"):
            with open(path) as handle:
                head = handle.read(400)
            design = re.search(r'\*DESIGN\s+"([^"]+)"', head)
            level = name.split("_")[0] + "_" + name.split("_")[1]
            report.verdict(design is not None and design.group(1) == level,
                           f"{name} is extracted from {design.group(1) if design else 'no design'}")


def check_sdc(report, views, work, flow_sdc):
    report.line("SDC")
    for mode in MODES:
        path = views / f"vrf_top_{mode}.sdc"
        text = path.read_text()
        sourced = re.findall(r"^\s*source\b.*$", text, re.M)
        paths = re.findall(r"/(?:opt|usr|home|var|tmp)/\S+", text)
        report.verdict(not sourced and not paths,
                       f"{path.name} sources {len(sourced)} files and names {len(paths)} absolute paths")
        log = (work / f"check_sdc_{mode}.log").read_text()
        messages = [line for line in log.splitlines() if re.search(r"\b(Warning|Error)\b", line)]
        report.verdict(not messages, f"{path.name} read alone: {len(messages)} warnings or errors "
                       f"{messages[0] if messages else ''}")
        read = {fields[1]: float(fields[2]) for fields in read_figures(work / f"sdc_{mode}.txt")
                if fields[0] == "clock"}
        source = {}
        for match in re.finditer(r"create_clock\s+-name\s+(\S+)\s+-period\s+([0-9.]+)",
                                 (flow_sdc / f"vrf_top_{mode}.sdc").read_text()):
            source[match.group(1)] = float(match.group(2))
        ok = bool(source) and set(read) == set(source) and all(
            abs(read[name] - source[name]) < 1e-3 for name in source)
        report.verdict(ok, f"{mode} clocks " + ", ".join(
            f"{name} {read.get(name, 'missing')} ps (flow {period})" for name, period in sorted(source.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--flow-sdc", required=True, type=Path)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--tolerance-um", type=float, required=True)
    parser.add_argument("--report", required=True, type=Path)
    args = parser.parse_args()

    report = Report()
    report.line(f"hand-off views of vrf_top in {args.views}")
    report.line(f"tolerances {args.tolerance_ps} ps on timing, {args.tolerance_um} um on positions")
    report.line()
    sources = [("vrf_top.v", args.top_netlist), ("vrf_partition.v", args.partition_netlist)]
    for corner in CORNERS:
        sources += [(f"vrf_top_{corner}.spef", args.top_spef),
                    (f"vrf_partition_{corner}.spef", args.partition_spef)]
    try:
        check_timing(report, args.views, args.work, args.tolerance_ps)
        report.line()
        keepout, path, blocks = check_lef(report, args.views, read_figures(args.work / "layout.txt"),
                                    args.tolerance_um)
        report.line()
        check_gds(report, args.views, args.top_gds, keepout, path, blocks, args.tolerance_um)
        report.line()
        check_copies(report, args.views, sources)
        report.line()
        check_sdc(report, args.views, args.work, args.flow_sdc)
    except (CheckError, OSError, ValueError, IndexError, ImportError) as error:
        report.verdict(False, f"check could not complete: {error}")
    report.line()
    report.line(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} failed")
    args.report.write_text("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
