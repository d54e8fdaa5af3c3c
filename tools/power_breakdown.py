#!/usr/bin/env python3
"""Standard-cell power breakdown of one level from a sign-off power run.

Reads the sign-off run's per-instance power (power/instances.tsv), the
activity it was computed with (activity/activity.tcl), its figures
(report.json) and the level's flat netlist (final.v), and writes:

  - power by origin: register, synthesis logic (buffers and inverters apart),
    port buffer, feedthrough, placement repair, design repair, timing repair,
    hold buffer, ECO, clock tree, tie and physical cells; each with its
    internal, switching and leakage power;
  - power by cell and by threshold flavour;
  - the placement-repair and hold buffers grouped by the net that they buffer
    (traced back through buffers to the first driver that is not one);
  - the nets whose switching power is highest, with their toggle rate.

The origin is read from the instance name that the flow gives each inserter
(see doc/power.rst, section Power breakdown), and from the netlist for the
feedthrough input buffers. The sum over standard cells must equal the sign-off
figures clock + sequential + combinational within 0.1%, and every instance of
the table must be in the netlist; otherwise the script exits 1.

With --estimate TABLE, the table is an estimate of flow/power_estimate.tcl
on an intermediate database (with that database's netlist), and is not held
against the sign-off figures.

Usage: power_breakdown.py SIGNOFF_RUN_DIR NETLIST.v [--out FILE] [--nets N]
                          [--estimate INSTANCES.tsv]
"""
import argparse
import collections
import json
import re
import sys

ORIGINS = [
    ("register", "flip-flops and latches"),
    ("clock tree", "clock buffers, inverters, gates and delay cells"),
    ("synthesis logic", "logic gates mapped by synthesis"),
    ("synthesis buffer", "buffers and inverters mapped by synthesis"),
    ("port buffer", "buffer_ports (input*, output*)"),
    ("feedthrough", "feedthrough input buffer and mid-way repeater"),
    ("placement repair", "timing-driven global placement (place*)"),
    ("design repair", "repair_design: wire*, fanout*, load_slew*, split*, max_*"),
    ("timing repair", "repair_timing: rebuffer*, gain*, split*"),
    ("hold buffer", "repair_timing -hold (hold*)"),
    ("eco", "the ECO stage's own buffers (eco_*)"),
    ("tie", "tie cells"),
    ("physical", "taps, fillers and decaps"),
]

CLOCK_NAME = re.compile(
    r"^(clkbuf_|clkload|clknet_|delaybuf_|clk_|ring_clk_|u_partition\d+_(ring_)?clk_trunk)"
    r"|_clock_buffer$|\.u_icg$")
PATTERNS = [
    ("hold buffer", re.compile(r"^hold\d+$")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("feedthrough", re.compile(r"^thru_\w+_repeater_\d+$")),
    ("placement repair", re.compile(r"^place\d+$")),
    ("design repair", re.compile(r"^(wire|fanout|load_slew|max_cap|max_length|split)\d+$")),
    ("timing repair", re.compile(r"^(rebuffer|gain|sizeup|clone)\d+$")),
    ("eco", re.compile(r"^eco_")),
]


def flavour(cell):
    m = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}[m.group(1)] if m else None


def kind(cell):
    base = cell.split("_ASAP7")[0]
    if re.match(r"^(SDF|DFF|DHL|DLL|ASYNC)", base):
        return "sequential"
    if re.match(r"^ICG", base):
        return "clock gate"
    if re.match(r"^(BUF|INV|HB)", base):
        return "buffer"
    if re.match(r"^TIE", base):
        return "tie"
    if re.match(r"^(TAPCELL|DECAP|FILLER)", base):
        return "physical"
    return "logic"


def read_netlist(path):
    """Instances with their cell and pin-to-net map, and the module's ports."""
    text = open(path).read()
    m = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    if not m:
        raise SystemExit(f"power_breakdown: no module in {path}")
    body = m.group(3)
    ports = set()
    for decl in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);", body, re.M):
        for name in decl.group(3).split(","):
            ports.add(name.strip())
    insts = {}
    for inst in re.finditer(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, conns = inst.group(1), inst.group(2).strip(), inst.group(3)
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", conns):
            pins[pin.group(1)] = pin.group(2).strip()
        insts[name.lstrip("\\")] = (cell, pins)
    return ports, insts


OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("run", help="sign-off run folder (build/signoff/LEVEL)")
    ap.add_argument("netlist", help="the level's flat netlist (build/LEVEL/final.v)")
    ap.add_argument("--out", help="write the tables here as well as to stdout")
    ap.add_argument("--nets", type=int, default=20, help="nets to list by switching power")
    ap.add_argument("--estimate", help="an estimate's instances.tsv in place of the sign-off run's")
    args = ap.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report.get("figures", {})
    need = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "power_mw")
    missing = [f for f in need if f not in figures]
    if missing:
        raise SystemExit(f"power_breakdown: report.json lacks {', '.join(missing)}")
    cell_figure = sum(figures[f] for f in need[:3])

    ports, insts = read_netlist(args.netlist)
    if not insts:
        raise SystemExit("power_breakdown: no instances in the netlist")
    # net -> driver instance, net -> loads
    driver, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in insts.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))

    activity = {}
    act_line = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(f"{args.run}/activity/activity.tcl") as f:
        for line in f:
            m = act_line.match(line.rstrip("\n"))
            if m:
                activity[m.group(1).replace("\\", "")] = float(m.group(2))

    rows = []
    table = args.estimate or f"{args.run}/power/instances.tsv"
    with open(table) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_breakdown: unexpected header {header}")
        for number, line in enumerate(f, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"power_breakdown: instances.tsv line {number} has {len(fields)} fields")
            try:
                values = [float(x) for x in fields[2:]]
            except ValueError:
                raise SystemExit(f"power_breakdown: instances.tsv line {number} does not parse")
            rows.append((fields[0], fields[1], *values))

    def is_buffer_cell(cell):
        return re.match(r"^(BUF|HB)", cell) is not None

    def root_of(name):
        """First driver behind a chain of buffers, and the net it drives."""
        seen = 0
        while True:
            cell, pins = insts[name]
            net = pins.get("A")
            if net is None:
                return name, None
            src = driver.get(net)
            if src is None:
                return net, net  # a port
            if not is_buffer_cell(insts[src][0]) or seen > 50:
                return src, net
            name = src
            seen += 1

    def sinks_of(name):
        """Pins that the buffer chain from this cell ends on, by pin name."""
        kinds = set()
        queue, seen = [name], set()
        while queue:
            current = queue.pop()
            if current in seen or len(seen) > 200:
                continue
            seen.add(current)
            out = insts[current][1].get("Y")
            if out is None:
                continue
            if re.sub(r"\[\d+\]$", "", out) in ports:
                kinds.add("port")
            for load, pin in loads.get(out, []):
                if is_buffer_cell(insts[load][0]):
                    queue.append(load)
                elif kind(insts[load][0]) == "sequential":
                    kinds.add("register " + pin)
                elif flavour(insts[load][0]) is None:
                    kinds.add("macro or block pin")
                else:
                    kinds.add("logic")
        return "/".join(sorted(kinds)) or "none"

    def origin(name, cell):
        k = kind(cell)
        if k == "physical":
            return "physical"
        if k == "tie":
            return "tie"
        if CLOCK_NAME.search(name) or k == "clock gate":
            return "clock tree"
        for label, pattern in PATTERNS:
            if pattern.search(name):
                return label
        if k == "sequential":
            return "register"
        if k == "buffer":
            a = insts[name][1].get("A", "")
            if re.match(r"^thru_\w+_in\[", a):
                return "feedthrough"
            return "synthesis buffer"
        return "synthesis logic"

    by_origin = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_cell = collections.defaultdict(lambda: [0, 0.0, ""])
    by_flavour = collections.defaultdict(lambda: [0, 0.0])
    grouped = {"placement repair": collections.defaultdict(lambda: [0, 0.0, 0.0]),
               "hold buffer": collections.defaultdict(lambda: [0, 0.0, 0.0])}
    nets = []
    macro = 0.0
    std_total = 0.0
    std_cells = 0
    absent = []
    for name, cell, internal, switching, leakage, total in rows:
        if flavour(cell) is None:
            macro += total
            continue
        if kind(cell) == "physical":
            # the netlist is written without taps and fill
            e = by_origin["physical"]
            e[0] += 1
            e[1] += internal
            e[2] += switching
            e[3] += leakage
            std_total += total
            continue
        if name not in insts:
            absent.append(name)
            continue
        o = origin(name, cell)
        e = by_origin[o]
        e[0] += 1
        e[1] += internal
        e[2] += switching
        e[3] += leakage
        std_total += total
        if o != "physical":
            std_cells += 1
        c = by_cell[cell]
        c[0] += 1
        c[1] += total
        c[2] = o if not c[2] or c[2] == o else "several"
        f = by_flavour[(flavour(cell), kind(cell))]
        f[0] += 1
        f[1] += total
        if o in grouped:
            root, net = root_of(name)
            label = re.sub(r"\d+", "#", root if root else "?") + " to " + sinks_of(name)
            g = grouped[o][label]
            g[0] += 1
            g[1] += internal
            g[2] += total
        pins = insts[name][1]
        out = next((pins[p] for p in ("Y", "QN", "Q", "GCLK") if p in pins), None)
        if out:
            outpin = next(p for p in ("Y", "QN", "Q", "GCLK") if p in pins)
            rate = activity.get(f"{name}.{outpin}")
            nets.append((switching, out, name, cell, rate, len(loads.get(out, []))))

    if absent:
        raise SystemExit(f"power_breakdown: {len(absent)} instances of the power table are not in the netlist, "
                         f"such as {absent[0]}")
    std_mw = std_total * 1e3
    if not rows:
        raise SystemExit(f"power_breakdown: {table} has no instances")
    if not args.estimate and abs(std_mw - cell_figure) > 1e-3 * cell_figure:
        raise SystemExit(f"power_breakdown: standard cells sum to {std_mw:.3f} mW, the sign-off figures "
                         f"clock + sequential + combinational to {cell_figure:.3f} mW")

    out = []
    p = out.append
    p("written by tools/power_breakdown.py")
    if args.estimate:
        p(f"power ESTIMATE of {report.get('top', report.get('name'))} from {table}, with the activity of {args.run}")
        p(f"standard cells: {std_cells} cells (taps and fill apart), {std_mw:.3f} mW (an estimate, not a sign-off figure)")
        p(f"the sign-off run's own figures, for reference:")
    else:
        p(f"power breakdown of {report.get('top', report.get('name'))} from {args.run}")
    p(f"sign-off figures: power_mw {figures['power_mw']:.3f}, clock {figures['clock_power_mw']:.3f}, "
      f"sequential {figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
      f"macros {figures.get('macro_power_mw', 0.0):.3f} mW")
    if not args.estimate:
        p(f"standard cells: {std_cells} cells (taps and fill apart), {std_mw:.3f} mW, "
          f"equal to the sign-off figures' {cell_figure:.3f} mW")
    p("")
    p(f"{'origin':<18} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9} {'share':>6}")
    for label, _ in ORIGINS:
        if label not in by_origin:
            continue
        n, i, s, l = by_origin[label]
        t = (i + s + l) * 1e3
        p(f"{label:<18} {n:>7} {i*1e3:>9.3f} {s*1e3:>9.3f} {l*1e3:>8.4f} {t:>9.3f} {100*t/std_mw:>5.1f}%")
    p("")
    p("by threshold flavour and kind (mW)")
    for (fl, k), (n, t) in sorted(by_flavour.items(), key=lambda x: -x[1][1]):
        p(f"  {fl:<5} {k:<11} {n:>7} {t*1e3:>8.3f}")
    p("")
    p("cells drawing most (mW)")
    for cell, (n, t, o) in sorted(by_cell.items(), key=lambda x: -x[1][1])[:25]:
        p(f"  {cell:<26} {n:>6} {t*1e3:>8.3f}  {o}")
    for o, groups in grouped.items():
        p("")
        p(f"{o} by the first driver behind the buffers and the pins the chain ends on "
          f"(cells, internal mW, total mW)")
        for label, (n, i, t) in sorted(groups.items(), key=lambda x: -x[1][2])[:15]:
            p(f"  {label:<64} {n:>6} {i*1e3:>8.3f} {t*1e3:>8.3f}")
    p("")
    p(f"nets with the most switching power (driver's switching power, toggles per ns, loads)")
    for s, net, name, cell, rate, fanout in sorted(nets, key=lambda x: -x[0])[:args.nets]:
        r = f"{rate*1e-9:.3f}" if rate is not None else "none"
        p(f"  {net:<40} {s*1e6:>8.2f} uW  {r:>6}  {fanout:>4}  {name} {cell}")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as f:
            f.write(text)


if __name__ == "__main__":
    main()
