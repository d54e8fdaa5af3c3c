#!/usr/bin/env python3
"""Measure the bus plan's segments on the flat timing paths and write the
flat timing report."""

import argparse
import re
import sys
from pathlib import Path

PARTITIONS = ["u_partition0", "u_partition1", "u_partition2", "u_partition3"]
TITLES = {
    "u_partition0": "u_partition0, outer, west",
    "u_partition1": "u_partition1, inner, west",
    "u_partition2": "u_partition2, inner, east, mirrored",
    "u_partition3": "u_partition3, outer, east, mirrored",
    "spine": "spine, paths that touch no partition",
}
INNER = {"u_partition0": "u_partition1", "u_partition3": "u_partition2"}
RING_BEFORE = {"u_partition0": "spine", "u_partition1": "u_partition0",
               "u_partition2": "u_partition1", "u_partition3": "u_partition2"}
RING_AFTER = {"u_partition0": "u_partition1", "u_partition1": "u_partition2",
              "u_partition2": "u_partition3", "u_partition3": "spine"}
GROUPS = {
    "fwd": "forward data and switches",
    "ret": "return data",
    "cmd": "command and core reset",
    "lane_out": "lane outputs",
    "lane_in": "lane inputs",
    "ring_in": "ring into the node",
    "ring_out": "ring out of the node",
}
RING_GROUPS = ("ring_in", "ring_out")
SEGMENT_ORDER = [
    "fwd_reg_to_pin", "fwd_hop_outer", "fwd_feedthrough", "fwd_pin_to_spine",
    "ret_spine_to_pin", "ret_feedthrough", "ret_hop_outer", "ret_pin_to_reg",
    "cmd_issue_to_pin", "cmd_pin_to_reg", "lane_out_inside", "lane_out_strip",
    "lane_in_strip", "lane_in_inside", "ring_outside", "ring_inside",
]
# scan runs in shift mode only, and the feedthrough ports are timed on the
# outer partitions' paths
UNGROUPED_PORTS = re.compile(r"^(clk|ring_clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|thru_\w+\[\d+\])$")
BIT = r"(\[\d+\])?"

NUMBER = r"-?\d+\.\d+"
PIN_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+[v^]\s+(\S+)\s+\(([^)]*)\)$")
CLOCK_PIN_LINE = re.compile(rf"^\s+({NUMBER})\s+[v^]\s+(\S+)\s+\(([^)]*)\)$")
HIER_LINE = re.compile(r"^\s+(u_partition\d)/(\S+)\s+\(vrf_partition\)$")
STEP_LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[v^]\s+)?(.+)$")
TOTAL_LINE = re.compile(rf"^\s+({NUMBER})\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")


class ReportError(Exception):
    pass


class RouteError(Exception):
    pass


class TimingPath:
    def __init__(self, source):
        self.source = source
        self.start = self.start_text = self.end = self.end_text = None
        self.group = self.kind = self.corner = None
        self.points = []
        self.hier = []
        self.launch_time = self.capture_time = None
        self.uncertainty = 0.0
        self.margin = None
        self.output_port = False
        self.path_delay = False
        self.arrival = self.required = self.slack = None

    @staticmethod
    def clock(text):
        match = re.search(r"clock(?:ed by)? (\w+)$", text)
        return match.group(1) if match else None

    def name(self):
        return f"{self.start} to {self.end}"


def parse_report(report):
    paths = []
    path = None
    section = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        where = f"{report.name}:{number}"
        stripped = line.strip()
        if not stripped or set(stripped) == {"-"} or stripped == "No paths found.":
            continue
        match = re.match(r"^Startpoint: (\S+) \((.+)\)$", line)
        if match:
            if path is not None:
                raise ReportError(f"{where}: the path before has no slack")
            path = TimingPath(where)
            path.start, path.start_text = match.groups()
            section = "header"
            continue
        if path is None:
            raise ReportError(f"{where}: line outside a path: {line!r}")

        if section == "header":
            for pattern, field in ((r"^Endpoint: (\S+) \((.+)\)$", ("end", "end_text")),
                                   (r"^Path Group: (.+)$", ("group",)),
                                   (r"^Path Type: (max|min)$", ("kind",)),
                                   (r"^Corner: (\S+)$", ("corner",))):
                match = re.match(pattern, line)
                if match:
                    for name, value in zip(field, match.groups()):
                        setattr(path, name, value)
                    break
            else:
                if not re.match(r"^\s+Delay\s+Time\s+Description$", line):
                    raise ReportError(f"{where}: unparsed header line {line!r}")
                section = "arrival"
            continue

        match = TOTAL_LINE.match(line)
        if match:
            time, what = float(match.group(1)), match.group(2)
            if section == "arrival" and what == "data arrival time":
                path.arrival = time
                section = "required"
            elif section == "required" and what == "data required time":
                path.required = time
                section = "summary"
            elif section == "summary" and what.startswith("slack"):
                path.slack = time
                check_path(path)
                paths.append(path)
                path = None
            elif section != "summary":
                raise ReportError(f"{where}: {what} out of place")
            continue
        if section == "summary":
            raise ReportError(f"{where}: unparsed summary line {line!r}")

        if section == "arrival":
            match = PIN_LINE.match(line)
            if match:
                path.points.append((float(match.group(2)), match.group(3)))
                continue
            match = HIER_LINE.match(line)
            if match:
                path.hier.append((len(path.points), match.group(1), match.group(2)))
                continue
        elif CLOCK_PIN_LINE.match(line):
            continue
        match = STEP_LINE.match(line)
        if not match:
            raise ReportError(f"{where}: unparsed line {line!r}")
        step, time, what = float(match.group(1)), float(match.group(2)), match.group(3)
        if re.match(r"^clock \w+ \((rise|fall) edge\)$", what):
            if section == "arrival":
                path.launch_time = time
            else:
                path.capture_time = time
        elif re.match(r"^clock network delay \((propagated|ideal)\)$", what) \
                or what in ("clock source latency", "clock reconvergence pessimism"):
            pass
        elif section == "arrival" and what == "input external delay":
            pass
        elif section == "required" and what == "clock uncertainty":
            path.uncertainty = step
        elif section == "required" and re.match(r"^library (setup|hold|recovery|removal) time$", what):
            path.margin = step
        elif section == "required" and what == "output external delay":
            path.output_port = True
        elif section == "required" and what in ("max_delay", "min_delay"):
            path.path_delay = True
        else:
            raise ReportError(f"{where}: unparsed line {line!r}")
    if path is not None:
        raise ReportError(f"{report.name}: the last path has no slack")
    return paths


def check_path(path):
    for field in ("end", "group", "kind", "corner", "launch_time", "capture_time", "arrival", "required"):
        if getattr(path, field) is None:
            raise ReportError(f"{path.source}: the path has no {field.replace('_', ' ')}")
    if not path.points:
        raise ReportError(f"{path.source}: the path has no pins")
    if path.margin is None and not path.output_port:
        raise ReportError(f"{path.source}: the path ends at neither a timing check nor an output port")
    if abs(path.points[-1][0] - path.arrival) > 0.011:
        raise ReportError(f"{path.source}: the last pin is not at the data arrival time")


def location(name):
    match = re.match(r"^(u_partition\d)/", name)
    return match.group(1) if match else "spine"


def route(group, context, path):
    """Start, end, partition pins in order, and the segments between them."""
    inner = INNER.get(context)
    if group == "fwd":
        own = (context, rf"fwd_(data|switch){BIT}")
        if inner:
            pins = [own, (inner, rf"thru_fwd_(data|switch)_in{BIT}"), (inner, rf"thru_fwd_(data|switch)_out{BIT}")]
            return context, "spine", pins, ["fwd_reg_to_pin", "fwd_hop_outer", "fwd_feedthrough", "fwd_pin_to_spine"]
        return context, "spine", [own], ["fwd_reg_to_pin", "fwd_pin_to_spine"]
    if group == "ret":
        own = (context, rf"ret_data{BIT}")
        if inner:
            pins = [(inner, rf"thru_ret_data_in{BIT}"), (inner, rf"thru_ret_data_out{BIT}"), own]
            return "spine", context, pins, ["ret_spine_to_pin", "ret_feedthrough", "ret_hop_outer", "ret_pin_to_reg"]
        return "spine", context, [own], ["ret_spine_to_pin", "ret_pin_to_reg"]
    if group == "cmd":
        return "spine", context, [(context, rf"(cmd_\w+{BIT}|rst)")], ["cmd_issue_to_pin", "cmd_pin_to_reg"]
    if group == "lane_out":
        return context, "port", [(context, rf"lane_op[ab]{BIT}")], ["lane_out_inside", "lane_out_strip"]
    if group == "lane_in":
        return "port", context, [(context, rf"lane_(result|byte_en){BIT}")], ["lane_in_strip", "lane_in_inside"]
    if group == "ring_in":
        receive = (context, rf"(ring_rx_\w+{BIT}|ring_rst|ring_core_rst)")
        source = RING_BEFORE[context]
        if source != "spine" and path.hier and path.hier[0][2].startswith("ring_tx"):
            return source, context, [(source, rf"ring_tx_\w+{BIT}"), receive], ["link"]
        return "spine", context, [receive], ["ring_outside", "ring_inside"]
    target = RING_AFTER[context]
    send = (context, rf"ring_tx_\w+{BIT}")
    if target != "spine":
        return context, target, [send, (target, rf"ring_rx_\w+{BIT}")], ["link"]
    return context, "spine", [send], ["ring_inside", "ring_outside"]


def measure(path, group, context):
    """Segment delays of a bus path, or None for a path of another clock or
    a path delay exception."""
    clock = "ring_clk" if group in RING_GROUPS else "clk"
    if TimingPath.clock(path.start_text) != clock or TimingPath.clock(path.end_text) != clock \
            or path.path_delay:
        return None
    start_at, end_at, pins, segments = route(group, context, path)
    start_kind = "port" if "input port" in path.start_text else location(path.start)
    end_kind = "port" if "output port" in path.end_text else location(path.end)
    crossed = [(inst, port) for _, inst, port in path.hier]
    if not (start_kind == start_at and end_kind == end_at and len(crossed) == len(pins)
            and all(inst == want and re.fullmatch(pattern, port)
                    for (inst, port), (want, pattern) in zip(crossed, pins))):
        steps = [path.start] + [f"{inst}/{port}" for inst, port in crossed] + [path.end]
        raise RouteError(f"{GROUPS[group]} path off its route: {' > '.join(steps)} ({path.source})")

    # A partition pin lies on a net between two pins of the report. For
    # setup the segment before the pin ends at the load and the one after
    # starts at the driver, so the wire across the pin counts in both. For
    # hold the pin takes the driver's arrival, so that two pins on one net
    # are no delay apart.
    # A setup segment that ends at a register includes its setup time, as
    # the budgets do. A hold segment ends at the data pin, because the hold
    # time belongs with the capture register's clock, which only the path
    # slack sees.
    setup = path.kind == "max"
    times = [time for time, _ in path.points]
    arrive, leave = [], [times[0]]
    for index, inst, port in path.hier:
        if index == 0 or index >= len(times):
            raise ReportError(f"{path.source}: {inst}/{port} lacks a pin on one side")
        arrive.append(times[index] if setup else times[index - 1])
        leave.append(times[index - 1])
    arrive.append(times[-1] - path.margin if setup and not path.output_port else times[-1])
    delays = [end - start for start, end in zip(leave, arrive)]

    # each partition port of a link between two nodes has the link budget
    # on its outside and the rest of the cycle inside
    if segments == ["link"]:
        sending, hop, receiving = delays
        return [("ring_inside", sending), ("ring_outside", sending + hop),
                ("ring_outside", hop + receiving), ("ring_inside", receiving)]
    return list(zip(segments, delays))


def read_budgets(bus_plan):
    text = bus_plan.read_text()
    rows = {}
    for block in text.split(".. list-table::")[1:]:
        table = []
        for line in block.splitlines()[1:]:
            if re.match(r"^   \* - ", line):
                table.append([line[7:]])
            elif re.match(r"^     - ", line) and table:
                table[-1].append(line[7:])
            elif re.match(r"^       \S", line) and table:
                table[-1][-1] += " " + line.strip()
            elif line and not line.startswith(" "):
                break
        for entry in table[1:]:
            rows.setdefault(entry[0].replace("``", "").strip(), []).append(entry[1:])

    def value(label, column=0):
        found = rows.get(label, [])
        if len(found) != 1:
            raise ReportError(f"bus plan: budget row '{label}' not found exactly once")
        try:
            return float(found[0][column])
        except (IndexError, ValueError):
            raise ReportError(f"bus plan: row '{label}' has no number in column {column + 2}")

    prose = " ".join(text.split())
    ring = re.search(r"take (\d+) ps on each side of every partition ring port", prose)
    hold = re.search(r"every segment has a minimum delay of (\d+) ps", prose)
    if not ring or not hold:
        raise ReportError("bus plan: the ring link or the hold budget sentence was not found")

    # the spine is flattened into the top, so its pin is no boundary
    budgets = {
        "fwd_reg_to_pin": ("forward register to partition pin", value("forward register to partition pin")),
        "fwd_hop_outer": ("channel hop, outer to inner partition", value("channel hop, outer to inner partition")),
        "fwd_feedthrough": ("feedthrough, thru_fwd_*_in to thru_fwd_*_out",
                            value("feedthrough, thru_fwd_*_in to thru_fwd_*_out")),
        "fwd_pin_to_spine": ("channel hop and spine pin to spine input register",
                             value("channel hop, inner partition to spine") + value("spine pin to spine input register")),
        "ret_spine_to_pin": ("spine output register to spine pin and channel hop",
                             value("spine output register to spine pin") + value("channel hop, spine to inner partition")),
        "ret_feedthrough": ("feedthrough, thru_ret_data_in to thru_ret_data_out",
                            value("feedthrough, thru_ret_data_in to thru_ret_data_out")),
        "ret_hop_outer": ("channel hop, inner to outer partition", value("channel hop, inner to outer partition")),
        "ret_pin_to_reg": ("partition pin to return register", value("partition pin to return register")),
        "cmd_issue_to_pin": ("issue register to partition pin",
                             value("issue register to partition pin, through the south strip")),
        "cmd_pin_to_reg": ("partition pin to command register", value("partition pin to command register")),
        "lane_out_inside": ("inside the partition", value("inside the partition", 0)),
        "lane_out_strip": ("north strip and top port buffer", value("north strip and top port buffer", 0)),
        "lane_in_strip": ("north strip and top port buffer", value("north strip and top port buffer", 1)),
        "lane_in_inside": ("inside the partition", value("inside the partition", 1)),
        "ring_outside": ("link outside the partition port", float(ring.group(1))),
        "ring_inside": ("inside the partition, rest of the cycle", None),
    }
    return budgets, float(hold.group(1))


def read_lines(run_dir, name):
    file = run_dir / name
    if not file.is_file():
        raise ReportError(f"{file} is missing")
    return file.read_text().splitlines()


def read_manifest(run_dir):
    info = {"note": [], "not_signoff": [], "input": [], "clock": [], "annotation": []}
    for line in read_lines(run_dir, "manifest.txt"):
        key, _, rest = line.partition(" ")
        if key in info:
            info[key].append(rest)
        elif key in ("cells_with_missing_arcs", "macro_derates", "complete"):
            info[key] = rest
        else:
            raise ReportError(f"manifest.txt: unparsed line {line!r}")
    if "complete" not in info:
        raise ReportError("the sta run did not complete")
    return info


def read_ends(run_dir):
    ends = {}
    for number, line in enumerate(read_lines(run_dir, "ends.txt"), 1):
        fields = line.split(" ")
        if len(fields) != 6 or fields[0] != "end" or fields[2] not in ("setup", "hold") \
                or not re.fullmatch(NUMBER, fields[3]):
            raise ReportError(f"ends.txt:{number}: unparsed line {line!r}")
        _, context, check, slack, endpoint, start = fields
        table = ends.setdefault((context, check), {})
        if endpoint not in table or float(slack) < table[endpoint][0]:
            table[endpoint] = (float(slack), start)
    return ends


def read_groups(run_dir):
    pins, reports = {}, []
    for number, line in enumerate(read_lines(run_dir, "groups.txt"), 1):
        match = re.match(r"^group (\w+) (u_partition\d) (\d+) (.*)$", line)
        if match and match.group(1) in GROUPS:
            names = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", match.group(4))]
            if len(names) != int(match.group(3)):
                raise ReportError(f"groups.txt:{number}: the pin count does not match")
            pins[(match.group(1), match.group(2))] = names
            continue
        match = re.match(r"^report (\w+) (u_partition\d) (setup|hold) (\d+) (\S+)$", line)
        if match and match.group(1) in GROUPS:
            reports.append((match.group(1), match.group(2), match.group(3), match.group(5)))
            continue
        raise ReportError(f"groups.txt:{number}: unparsed line {line!r}")
    return pins, reports


def input_misses(info, run_dir):
    misses = []
    if info["not_signoff"]:
        misses.append("NOT SIGN-OFF: " + "; ".join(info["not_signoff"]))
    elif len(info["annotation"]) != 2:
        misses.append("parasitic annotation is not reported for both corners")
    for line in info["annotation"]:
        match = re.match(r"^(\w+) unannotated (\d+) loaded (\d+) partial (\d+)", line)
        if not match:
            raise ReportError(f"manifest.txt: unparsed annotation {line!r}")
        if int(match.group(3)) or int(match.group(4)):
            misses.append(f"{match.group(1)} parasitics: {match.group(3)} loaded nets unannotated, "
                          f"{match.group(4)} partly annotated")
    if not re.match(r"^0\b", info.get("cells_with_missing_arcs", "")):
        misses.append(f"cells whose fast view lacks arcs: {info.get('cells_with_missing_arcs')}")
    if not re.fullmatch(r"[1-9]\d*", info.get("macro_derates", "")):
        misses.append("no macro derate was taken from the partition SDC")
    for clock in info["clock"]:
        if not clock.endswith("propagated 1"):
            misses.append(f"clock not propagated: {clock}")
    for line in read_lines(run_dir, "sta.log"):
        if line.strip():
            misses.append(f"sta message: {line.strip()}")
    return misses


# bus plan rows that carry a measured figure, by substitution name
MEASURED_SETUP = {
    "flat_fwd_reg_to_pin": ("fwd", "fwd_reg_to_pin"),
    "flat_fwd_hop_outer": ("fwd", "fwd_hop_outer"),
    "flat_fwd_feedthrough": ("fwd", "fwd_feedthrough"),
    "flat_fwd_pin_to_spine": ("fwd", "fwd_pin_to_spine"),
    "flat_fwd_slack": ("fwd", "slack"),
    "flat_ret_spine_to_pin": ("ret", "ret_spine_to_pin"),
    "flat_ret_feedthrough": ("ret", "ret_feedthrough"),
    "flat_ret_hop_outer": ("ret", "ret_hop_outer"),
    "flat_ret_pin_to_reg": ("ret", "ret_pin_to_reg"),
    "flat_ret_slack": ("ret", "slack"),
    "flat_cmd_issue_to_pin": ("cmd", "cmd_issue_to_pin"),
    "flat_cmd_pin_to_reg": ("cmd", "cmd_pin_to_reg"),
    "flat_cmd_slack": ("cmd", "slack"),
    "flat_lane_out_strip": ("lane_out", "lane_out_strip"),
    "flat_lane_out_inside": ("lane_out", "lane_out_inside"),
    "flat_lane_out_slack": ("lane_out", "slack"),
    "flat_lane_in_strip": ("lane_in", "lane_in_strip"),
    "flat_lane_in_inside": ("lane_in", "lane_in_inside"),
    "flat_lane_in_slack": ("lane_in", "slack"),
    "flat_ring_outside": (RING_GROUPS, "ring_outside"),
    "flat_ring_inside": (RING_GROUPS, "ring_inside"),
    "flat_ring_slack": (RING_GROUPS, "slack"),
}


# hold: the segment that ends at the capturing register or port, and the path slack
MEASURED_HOLD = {
    "flat_hold_fwd": ("fwd", "fwd_pin_to_spine"),
    "flat_hold_fwd_slack": ("fwd", "slack"),
    "flat_hold_ret": ("ret", "ret_pin_to_reg"),
    "flat_hold_ret_slack": ("ret", "slack"),
    "flat_hold_cmd": ("cmd", "cmd_pin_to_reg"),
    "flat_hold_cmd_slack": ("cmd", "slack"),
    "flat_hold_lane_out": ("lane_out", "lane_out_strip"),
    "flat_hold_lane_out_slack": ("lane_out", "slack"),
    "flat_hold_lane_in": ("lane_in", "lane_in_inside"),
    "flat_hold_lane_in_slack": ("lane_in", "slack"),
    "flat_hold_ring": (RING_GROUPS, "ring_inside"),
    "flat_hold_ring_slack": (RING_GROUPS, "slack"),
}


def worst_over_contexts(rows, check, groups, segment):
    """The worst figure of a segment over the four contexts, with the contexts that give it."""
    found = [(row["worst"], context) for (context, row_check, group, row_segment), row in rows.items()
             if row_check == check and group in groups and row_segment == segment]
    if not found:
        raise ReportError(f"no {check} figure for {segment} of {' and '.join(groups)}")
    low = check == "hold" or segment == "slack"
    worst = (min if low else max)(value for value, _ in found)
    contexts = sorted({context for value, context in found if abs(value - worst) < 0.005})
    # nudged, since a difference such as 211.65 is stored just under its half
    shown = round(worst + (1e-6 if worst >= 0 else -1e-6), 1)
    return f"{shown:.1f} ({', '.join('p' + context[-1] for context in contexts)})"


def measured_rst(rows, run_name):
    lines = [".. Generated by tools/flat_budgets.py --measured-rst from the flat timing of",
             "   the run named below. Do not edit it by hand: run the generator again on the",
             "   new run's flat timing output.", "",
             f".. |flat_run| replace:: {run_name}"]
    for name, (groups, segment) in MEASURED_SETUP.items():
        groups = groups if isinstance(groups, tuple) else (groups,)
        lines.append(f".. |{name}| replace:: {worst_over_contexts(rows, 'setup', groups, segment)}")
    for name, (groups, segment) in MEASURED_HOLD.items():
        groups = groups if isinstance(groups, tuple) else (groups,)
        lines.append(f".. |{name}| replace:: {worst_over_contexts(rows, 'hold', groups, segment)}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run-dir", required=True, type=Path)
    parser.add_argument("--bus-plan", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--measured-rst", type=Path,
                        help="write the bus plan's measured figures as an rst include")
    parser.add_argument("--run-name", help="the runs that the flat timing read, for the measured figures")
    args = parser.parse_args()
    if args.measured_rst and not args.run_name:
        parser.error("--measured-rst needs --run-name")

    try:
        info = read_manifest(args.run_dir)
        budgets, hold_budget = read_budgets(args.bus_plan)
        ends = read_ends(args.run_dir)
        group_pins, reports = read_groups(args.run_dir)
        ports = []
        for number, line in enumerate(read_lines(args.run_dir, "ports.txt"), 1):
            match = re.match(r"^port (\S+) (input|output)$", line)
            if not match:
                raise ReportError(f"ports.txt:{number}: unparsed line {line!r}")
            ports.append(match.group(1))
        misses = input_misses(info, args.run_dir)

        # worst segment of every group per context and check
        rows = {}
        others = {}
        crossed = {}
        for group, context, check, name in reports:
            setup = check == "setup"
            for path in parse_report(args.run_dir / "paths" / name):
                if (path.kind, path.corner) != (("max", "slow") if setup else ("min", "fast")):
                    raise ReportError(f"{path.source}: a {path.kind} path at {path.corner} in a {check} report")
                for _, inst, port in path.hier:
                    crossed.setdefault((group, context, check), set()).add(f"{inst}/{port}")
                try:
                    segments = measure(path, group, context)
                except RouteError as error:
                    misses.append(f"{context} {check}: {error}")
                    continue
                if segments is None:
                    others.setdefault((context, check), []).append(path)
                    continue
                worst = {}
                for segment, delay in segments:
                    worst[segment] = (max if setup else min)(worst.get(segment, delay), delay)
                worst["slack"] = path.slack
                cycle = path.capture_time - path.launch_time - abs(path.uncertainty)
                touched = {inst for _, inst, _ in path.hier} | {location(path.start), location(path.end)}
                for inst in touched & set(PARTITIONS):
                    for segment, delay in worst.items():
                        if segment == "slack" or not setup:
                            limit = 0.0 if segment == "slack" else hold_budget
                        elif segment == "ring_inside":
                            limit = cycle - budgets["ring_outside"][1]
                        else:
                            limit = budgets[segment][1]
                        row = rows.setdefault((inst, check, group, segment),
                                              {"paths": 0, "worst": None, "path": None, "limit": limit})
                        row["paths"] += 1
                        row["limit"] = min(row["limit"], limit)
                        if segment == "slack" or not setup:
                            worse = row["worst"] is None or delay < row["worst"]
                        else:
                            worse = row["worst"] is None or delay > row["worst"]
                        if worse:
                            row["worst"], row["path"] = delay, path.name()

        # every port of a group carries a timed bus path, and every port is in a group
        for (group, context), names in sorted(group_pins.items()):
            for check in ("setup", "hold"):
                missing = [name for name in names if name not in crossed.get((group, context, check), set())]
                if missing:
                    misses.append(f"{context} {check} {GROUPS[group]}: no timed path through "
                                  f"{len(missing)} ports, first {missing[0]}")
        grouped = {name.split("/", 1)[1] for names in group_pins.values() for name in names}
        for port in ports:
            if port not in grouped and not UNGROUPED_PORTS.match(port):
                misses.append(f"partition port {port} is in no bus group")
        measured = measured_rst(rows, args.run_name) if args.measured_rst else None
    except (ReportError, OSError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        args.report.write_text(f"FAIL: {error}\n")
        return 1

    out = []
    if info["not_signoff"]:
        out += ["NOT SIGN-OFF: " + "; ".join(info["not_signoff"]), ""]
    out += ["Flat timing of vrf_top with its four vrf_partition instances", ""]
    out += [f"input {line}" for line in info["input"]] + [f"input bus_plan {args.bus_plan}"]
    out += [f"note: {line}" for line in info["note"]]
    out += [f"parasitics {line}" for line in info["annotation"]]
    out += ["",
            "Setup is checked at the slow corner and hold at the fast corner, in ps. For",
            "setup a segment that ends at a partition pin runs to the load pin after it,",
            "and one that starts there runs from the driver pin before it. For hold the",
            "partition pin takes the arrival of the driver pin before it. A setup segment",
            "that ends at a register includes its setup time, and a hold segment ends at",
            "the register's data pin, since its hold time is judged by the path slack."]
    summary = []
    for context in PARTITIONS + ["spine"]:
        out += ["", TITLES[context], "-" * len(TITLES[context])]
        summary.append(TITLES[context])
        for check in ("setup", "hold"):
            table = ends.get((context, check), {})
            if not table:
                misses.append(f"{context} {check}: no timed endpoints")
                out.append(f"{check}: no timed endpoints")
                continue
            slacks = [slack for slack, _ in table.values()]
            negative = [slack for slack in slacks if slack < 0]
            line = (f"{check}: WNS {min(slacks):.2f}  TNS {sum(negative):.2f}  "
                    f"violating endpoints {len(negative)} of {len(slacks)}")
            out.append(line)
            summary.append("  " + line)
            if negative:
                misses.append(f"{context} {check}: WNS {min(slacks):.2f} ps, TNS {sum(negative):.2f} ps")
            for endpoint, (slack, start) in sorted(table.items(), key=lambda item: item[1][0])[:5]:
                out.append(f"  {slack:10.2f}  {start} to {endpoint}")
        if context == "spine":
            continue

        out += ["", f"{'check':6} {'group':26} {'segment':52} {'budget':>10} {'worst':>9} {'paths':>6}  result"]
        for check in ("setup", "hold"):
            for group in GROUPS:
                for segment in SEGMENT_ORDER + ["slack"]:
                    row = rows.get((context, check, group, segment))
                    if row is None:
                        continue
                    if segment == "slack":
                        label, sign, ok = "path slack", ">=", row["worst"] >= row["limit"]
                    elif check == "setup":
                        label, sign, ok = budgets[segment][0], "<=", row["worst"] <= row["limit"] + 1e-6
                    else:
                        label, sign, ok = budgets[segment][0], ">=", row["worst"] >= row["limit"] - 1e-6
                    out.append(f"{check:6} {GROUPS[group]:26} {label:52} {sign} {row['limit']:7.1f} "
                               f"{row['worst']:9.2f} {row['paths']:6d}  {'ok' if ok else 'MISS'}")
                    if not ok:
                        misses.append(f"{context} {check} {GROUPS[group]}, {label}: {row['worst']:.2f} ps "
                                      f"({row['path']})")
        for check in ("setup", "hold"):
            paths = others.get((context, check), [])
            if paths:
                failing = [path for path in paths if path.slack < 0]
                out.append(f"{check}: {len(paths)} paths through the bus ports belong to another clock or a "
                           f"path delay exception and are checked for slack only, {len(failing)} negative")
                if failing:
                    worst = min(failing, key=lambda path: path.slack)
                    misses.append(f"{context} {check}: {len(failing)} paths outside the bus plan have negative "
                                  f"slack, worst {worst.slack:.2f} ps ({worst.name()})")

    misses = list(dict.fromkeys(misses))
    out.append("")
    out.append(f"FAIL: {len(misses)} misses" if misses else "PASS")
    out += [f"  {miss}" for miss in misses]
    if info["not_signoff"]:
        out.append("NOT SIGN-OFF")
    args.report.write_text("\n".join(out) + "\n")
    if measured:
        args.measured_rst.write_text(measured)

    if info["not_signoff"]:
        print("NOT SIGN-OFF")
    print("\n".join(summary))
    print(f"{'FAIL' if misses else 'PASS'}: {len(misses)} misses, report in {args.report}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
