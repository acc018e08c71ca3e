#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

TOLERANCE_MW = 0.05
SCAN = "scan and reset buffering"
SPARE = "spare cells"
OTHER = "other"
UNITS = [
    ("u_fetch.", "fetch and program memory"),
    ("u_pmem.", "fetch and program memory"),
    ("u_decode.", "decode"),
    ("u_regfile.", "register file"),
    ("u_lane0.", "lane 0"),
    ("u_lane1.", "lane 1"),
    ("u_lane2.", "lane 2"),
    ("u_lane3.", "lane 3"),
    ("u_xagu.", "X AGU"),
    ("u_yagu.", "Y AGU"),
    ("u_xmem.", "X memory and channel registers"),
    ("u_ymem.", "Y memory and channel registers"),
    ("u_stream_in.", "stream in"),
    ("u_stream_out.", "stream out"),
    ("u_control.", "control"),
    ("u_core_reset.", SCAN),
    ("spare_", SPARE),
]
ROWS = list(dict.fromkeys(unit for _, unit in UNITS if unit not in (SCAN, SPARE))) + [SCAN, SPARE, OTHER]
PORT_UNITS = {
    "result_data": "stream out",
    "result_valid": "stream out",
    "sample_ready": "stream in",
    "done": "control",
    "scan_out": SCAN,
}
SCAN_PINS = {"SI", "SCD", "SCE", "RESET_B"}
FIGURES = {
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
}


class Failure(Exception):
    pass


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text!r}")


# SIGN-OFF RECORD
def read_instances(path):
    lines = read_text(path).splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path}: no header line {header!r}")
    rows = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{index}: {len(fields)} fields, not 6")
        name, cell = fields[:2]
        if name in rows:
            raise Failure(f"{path}:{index}: {name} stands twice")
        values = [number(field, f"{path}:{index}") for field in fields[2:]]
        rows[name] = (cell, *values)
    return rows


def read_clocks(path):
    groups = {}
    clocks = []
    finished = False
    for index, line in enumerate(read_text(path).splitlines(), 1):
        if match := re.fullmatch(r"GROUP (\w+) (\S+)", line):
            groups[match[2]] = match[1]
        elif match := re.fullmatch(r"CLOCK (\S+) (\S+) (\d+)", line):
            clocks.append((match[1], number(match[2], f"{path}:{index}") * 1e9, int(match[3])))
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise Failure(f"{path}:{index}: unread line {line[:80]!r}")
    if not finished or not groups or not clocks:
        raise Failure(f"{path} holds no finished session with groups and clocks")
    return groups, clocks


def read_figures(path):
    try:
        figures = json.loads(read_text(path))["figures"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no figures")
    wanted = ["power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw", *FIGURES.values()]
    if missing := [key for key in wanted if not isinstance(figures.get(key), (int, float))]:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_libraries(path):
    text = read_text(path)
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise Failure(f"{path}: no list of Liberty files")
    return re.findall(r'"([^"]+)"', match[1])


# LIBERTY
def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;')
    stack = []
    voltage = None
    for match in token.finditer(text):
        if match[1]:
            group, argument = match[1], match[2].strip().strip('"')
            stack.append((group, argument))
            if group == "cell":
                cells[argument] = {"pins": {}, "memory": False, "clock_gate": False}
            elif group in ("pin", "bus") and any(kind == "cell" for kind, _ in stack[:-1]):
                cell = next(name for kind, name in reversed(stack) if kind == "cell")
                outer = [name for kind, name in stack[:-1] if kind == "bus"]
                pins = cells[cell]["pins"]
                pins.setdefault(argument, dict(pins[outer[-1]]) if outer else {})
            elif group == "memory" and stack[:-1] and stack[-2][0] == "cell":
                cells[stack[-2][1]]["memory"] = True
        elif match[3]:
            if not stack:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
        elif match[4]:
            key, value = match[4], match[5].strip().strip('"')
            if key == "nom_voltage" and len(stack) == 1:
                voltage = float(value)
            if not stack:
                continue
            kind, name = stack[-1]
            cell = next((name for kind, name in reversed(stack) if kind == "cell"), None)
            if kind in ("pin", "bus") and cell and key in ("direction", "clock"):
                cells[cell]["pins"][name][key] = value
            elif kind == "cell" and key == "clock_gating_integrated_cell":
                cells[name]["clock_gate"] = True
    if stack:
        raise Failure(f"{path}: unbalanced braces")
    return voltage


# NETLIST
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, cells):
    text = read_text(path)
    module = re.search(r"^module (\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise Failure(f"{path}: no module")
    outputs = set()
    instances = {}
    for statement in module[3].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "inout")):
            continue
        if match := re.fullmatch(r"output\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)", statement):
            if match[1] is None:
                outputs.add(match[3])
            else:
                high, low = int(match[1]), int(match[2])
                outputs.update(f"{match[3]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise Failure(f"{path}: unread statement {statement[:80]!r}")
        cell, name = match[1], plain(match[2])
        if cell not in cells:
            raise Failure(f"{path}: {name} is a {cell}, which no Liberty file holds")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*)|[^()]*?)\s*\)", match[3]):
            nets = nets.strip()
            if nets.startswith("{"):
                pins[pin] = [plain(net) for net in nets[1:-1].split(",") if net.strip()]
            else:
                pins[pin] = [plain(nets)] if nets else []
        instances[name] = (cell, pins)
    return instances, outputs


def connect(instances, cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            direction = cells[cell]["pins"].get(pin, {}).get("direction")
            if direction is None:
                raise Failure(f"{name}: the Liberty of {cell} has no pin {pin}")
            for net in nets:
                if direction in ("output", "inout"):
                    drivers.setdefault(name, []).append(net)
                if direction in ("input", "inout"):
                    loads[net].append((name, pin))
    return drivers, loads


# ACTIVITY
def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in read_text(path).splitlines():
        if match := pattern.fullmatch(line):
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


# ATTRIBUTION
def data_labels(instances, cells, groups, drivers, loads, outputs, clock_units):
    memo = {}
    loops = 0

    def endpoint(name, pin):
        cell, _ = instances[name]
        group = groups[name]
        if group == "sequential":
            return SCAN if pin in SCAN_PINS else unit_of(name) or OTHER
        if group == "macro":
            return unit_of(name) or OTHER
        if group == "clock":
            if cells[cell]["clock_gate"]:
                return SCAN if pin in SCAN_PINS else unit_of(name) or OTHER
            return None
        return None

    def port_label(net):
        return PORT_UNITS.get(net.split("[")[0], OTHER)

    for start in instances:
        if start in memo or groups[start] != "combinational":
            continue
        stack = [(start, False)]
        on_path = set()
        while stack:
            name, expanded = stack.pop()
            if name in memo and not expanded:
                continue
            if not expanded:
                stack.append((name, True))
                on_path.add(name)
                for net in drivers.get(name, []):
                    for load, _ in loads.get(net, []):
                        if groups[load] == "combinational" and load not in memo:
                            if load in on_path:
                                loops += 1
                            else:
                                stack.append((load, False))
                continue
            on_path.discard(name)
            labels = set()
            for net in drivers.get(name, []):
                if net in outputs:
                    labels.add(port_label(net))
                for load, pin in loads.get(net, []):
                    if groups[load] == "combinational":
                        labels |= memo.get(load, frozenset())
                    elif (label := endpoint(load, pin)) is not None:
                        labels.add(label)
                    else:
                        labels |= set(clock_units.get(load, {}))
            memo[name] = frozenset(labels)
    return memo, loops


def clock_sinks(instances, cells, groups, drivers, loads):
    memo = {}
    stray = collections.Counter()
    for start in instances:
        if start in memo or groups[start] != "clock":
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in memo:
                continue
            if not expanded:
                stack.append((name, True))
                for net in drivers.get(name, []):
                    for load, _ in loads.get(net, []):
                        if groups[load] == "clock" and load not in memo:
                            stack.append((load, False))
                continue
            sinks = collections.Counter()
            for net in drivers.get(name, []):
                for load, pin in loads.get(net, []):
                    cell = instances[load][0]
                    clock_pin = cells[cell]["pins"].get(pin, {}).get("clock") == "true"
                    if groups[load] == "clock" and load in memo and not cells[cell]["clock_gate"]:
                        sinks.update(memo[load])
                    elif groups[load] == "clock" and cells[cell]["clock_gate"] and clock_pin:
                        sinks.update(memo.get(load, {}))
                    elif groups[load] in ("sequential", "macro") and clock_pin:
                        sinks[unit_of(load) or OTHER] += 1
                    else:
                        stray[f"{cell}/{pin}"] += 1
            memo[name] = sinks
    return memo, stray


def clock_levels(instances, cells, groups, drivers, loads, ports):
    def tree_loads(net):
        return [load for load, _ in loads.get(net, []) if groups[load] == "clock" and not cells[instances[load][0]]["clock_gate"]]

    # Root and delay buffers run from a clock port to the first net that branches.
    root = set()
    chain = [load for port in ports for load in tree_loads(port)]
    while chain:
        name = chain.pop()
        root.add(name)
        following = [load for net in drivers.get(name, []) for load in tree_loads(net)]
        if len(following) == 1 and sum(len(loads.get(net, [])) for net in drivers.get(name, [])) == 1:
            chain.extend(following)
    kinds = {}
    for name in instances:
        if groups[name] != "clock":
            continue
        cell = instances[name][0]
        register_loads = sum(cells[instances[load][0]]["pins"].get(pin, {}).get("clock") == "true"
                             for net in drivers.get(name, []) for load, pin in loads.get(net, []))
        if cells[cell]["clock_gate"]:
            kinds[name] = "clock gates"
        elif register_loads:
            kinds[name] = "leaf buffers"
        elif name in root:
            kinds[name] = "root and delay buffers"
        else:
            kinds[name] = "trunk buffers"
    return kinds


# TABLES
def table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        lines.append("  ".join(value.rjust(width) if column and re.fullmatch(r"[-\d.]*", value) else value.ljust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def section(title, mark="-"):
    return f"\n{title}\n{mark * len(title)}\n"


def read_sinks(path, registers, rows):
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith("instance\tcell\tclock_pin\tinternal_w"):
        raise Failure(f"{path}: no header line")
    sinks = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 11:
            raise Failure(f"{path}:{index}: {len(fields)} fields, not 11")
        values = [number(field, f"{path}:{index}") for field in fields[3:]]
        sinks[fields[0]] = (fields[1], fields[2], *values)
    if missing := sorted(set(registers) - sinks.keys()):
        raise Failure(f"{path}: no clock-pin power for {len(missing)} flip-flops, such as {missing[0]}")
    worst = max(abs(sinks[name][5] - rows[name][4]) for name in registers)
    if worst > 1e-9:
        raise Failure(f"{path}: its session gives a flip-flop {worst * 1e3:.3g} mW away from instances.tsv")
    return {name: sinks[name] for name in registers}, worst


def main():
    parser = argparse.ArgumentParser(description="Breakdown of a sign-off run's workload power")
    parser.add_argument("run", help="sign-off run folder, such as build/signoff/whole")
    parser.add_argument("--sinks", required=True, help="flip-flop clock-pin power written by scripts/power_sinks.tcl")
    args = parser.parse_args()
    run = Path(args.run)
    try:
        print(report(run, Path(args.sinks)))
    except Failure as error:
        print(f"FAIL {error}")
        sys.exit(1)


def report(run, sinks_path):
    rows = read_instances(run / "power/instances.tsv")
    groups, clocks = read_clocks(run / "power/clocks.log")
    figures = read_figures(run / "report.json")
    cells = {}
    voltages = [read_liberty(path, cells) for path in read_libraries(run / "power/power.tcl")]
    macros = {name for name, (cell, *_) in rows.items() if cells.get(cell, {}).get("memory")}
    groups = {name: "macro" if name in macros else groups.get(name, "combinational") for name in rows}
    out = []

    # GROUPS
    total = sum(row[4] for row in rows.values())
    parts = {group: sum(row[4] for name, row in rows.items() if groups[name] == group) for group in FIGURES}
    leakage = sum(row[3] for row in rows.values())
    internal = sum(row[1] for row in rows.values())
    switching = sum(row[2] for row in rows.values())
    counts = collections.Counter(groups.values())
    checks = [("power_mw", total), ("leakage_power_mw", leakage), ("internal_power_mw", internal),
              ("switching_power_mw", switching)] + [(FIGURES[group], parts[group]) for group in FIGURES]
    mismatches = [f"{key} {watts * 1e3:.3f} against {figures[key]:.3f}" for key, watts in checks
                  if abs(watts * 1e3 - figures[key]) > TOLERANCE_MW]

    out.append(section(f"Power of {run}", "="))
    out.append(f"Read power/instances.tsv ({len(rows)} instances), power/clocks.log, report.json, layout/final.v "
               f"and activity/activity.tcl of {run}, and {sinks_path}.")
    out.append(section("By group"))
    group_rows = [(label, counts[group], mw(parts[group]), f"{parts[group] / total * 100:.1f}", f"{figures[FIGURES[group]]:.3f}")
                  for label, group in (("clock network", "clock"), ("sequential", "sequential"),
                                       ("combinational", "combinational"), ("macros", "macro"))]
    group_rows.append(("total", len(rows), mw(total), "100.0", f"{figures['power_mw']:.3f}"))
    group_rows.append(("leakage, all cells", len(rows), mw(leakage), f"{leakage / total * 100:.2f}", f"{figures['leakage_power_mw']:.3f}"))
    out.append(table(["group", "instances", "mW", "%", "report.json mW"], group_rows))
    out.append(f"\nThe four groups add up to power_mw. Leakage is the leakage column over all cells and is already inside "
               f"each group, so it does not add to the total. Internal {mw(internal)} mW and switching {mw(switching)} mW "
               f"make the rest. The groups are those of sign-off: GROUP clock (a cell with a clock on an output) over "
               f"GROUP sequential in power/clocks.log, the memory cells of the Liberty as macros, all else "
               f"combinational (fill, tap and antenna cells included). Every figure matches report.json within "
               f"{TOLERANCE_MW} mW." if not mismatches else "")
    if mismatches:
        raise Failure(f"the groups do not match report.json within {TOLERANCE_MW} mW: {'; '.join(mismatches)}")

    # UNITS
    instances, outputs = read_netlist(run / "layout/final.v", cells)
    if missing := sorted(instances.keys() - rows.keys()):
        raise Failure(f"instances.tsv lacks {len(missing)} instances of final.v, such as {missing[0]}")
    activity = read_activity(run / "activity/activity.tcl")
    drivers, loads = connect(instances, cells)
    clock_units, stray = clock_sinks(instances, cells, groups, drivers, loads)
    labels, loops = data_labels(instances, cells, groups, drivers, loads, outputs, clock_units)
    columns = ["macro", "sequential", "combinational", "clock"]
    units = {unit: dict.fromkeys(columns, 0.0) for unit in ROWS}
    unfed = collections.Counter()
    for name, (cell, _, _, _, watts) in rows.items():
        group = groups[name]
        share = {}
        if name.startswith("spare_"):
            share = {SPARE: 1.0}
        elif group in ("macro", "sequential"):
            share = {unit_of(name) or OTHER: 1.0}
        elif group == "clock":
            sinks = clock_units.get(name)
            count = sum(sinks.values()) if sinks else 0
            share = {unit: value / count for unit, value in sinks.items()} if count else {}
        elif name in labels:
            functional = labels[name] - {SCAN}
            chosen = functional or labels[name]
            share = {unit: 1 / len(chosen) for unit in chosen}
        if not share:
            physical = re.match(r"sg13g2_(fill|decap|antenna)", cell) or name not in instances
            unfed["physical (fill, tap, antenna)" if physical else group] += watts
            share = {OTHER: 1.0}
        for unit, fraction in share.items():
            units[unit][group] += watts * fraction
    out.append(section("By unit"))
    unit_rows = []
    for unit in ROWS:
        values = units[unit]
        unit_rows.append((unit, *(mw(values[column]) for column in columns), mw(sum(values.values()))))
    sums = {column: sum(units[unit][column] for unit in ROWS) for column in columns}
    unit_rows.append(("total", *(mw(sums[column]) for column in columns), mw(sum(sums.values()))))
    out.append(table(["unit", "macros", "sequential", "combinational", "clock network", "total"], unit_rows))
    if abs(sum(sums.values()) - total) * 1e3 > TOLERANCE_MW:
        raise Failure("the unit table does not add up to the total")
    out.append(
        "\nFlip-flops and macros go by their name prefix (u_core_reset with scan and reset, spare_g* with the spare "
        "cells). A combinational cell goes to the units whose flip-flop or macro inputs, clock-gate enables or output "
        "ports it reaches forward through combinational cells in layout/final.v, split equally among them; one that "
        "reaches only scan inputs (SI, SCD, SCE), RESET_B pins or scan_out is scan and reset buffering. A "
        "clock-network cell is split by the register clock pins below it in the tree.")
    other = "; ".join(f"{kind} {mw(watts)} mW" for kind, watts in unfed.most_common() if watts)
    out.append(f"\nOther holds what reaches no endpoint: {other or 'nothing above 0.0005 mW'}. "
               f"Combinational loops cut: {loops}. Clock-network loads that are no register clock pin: "
               f"{sum(stray.values())}" + (f" ({', '.join(f'{key} {count}' for key, count in stray.most_common(4))})." if stray else "."))

    # CLOCK TREE
    registers = [name for name, group in groups.items() if group == "sequential"]
    sinks, worst = read_sinks(sinks_path, registers, rows)
    kinds = clock_levels(instances, cells, groups, drivers, loads, [source for source, _, _ in clocks])
    out.append(section("Clock tree"))
    tree_rows = []
    for kind in ("clock gates", "root and delay buffers", "trunk buffers", "leaf buffers"):
        members = [name for name, value in kinds.items() if value == kind]
        watts = sum(rows[name][4] for name in members)
        tree_rows.append((kind, len(members), mw(sum(rows[name][1] for name in members)),
                          mw(sum(rows[name][2] for name in members)), mw(watts)))
    clock_total = parts["clock"]
    tree_rows.append(("clock network", counts["clock"], mw(sum(rows[name][1] for name in kinds)),
                      mw(sum(rows[name][2] for name in kinds)), mw(clock_total)))
    sink_internal = sum(value[6] for value in sinks.values())
    sink_switching = sum(value[7] for value in sinks.values())
    sink_leakage = sum(value[8] for value in sinks.values())
    tree_rows.append(("flip-flop clock pins (sinks)", len(sinks), mw(sink_internal), mw(sink_switching), mw(sink_internal + sink_switching)))
    tree_rows.append(("clock network and sinks", counts["clock"] + len(sinks), "", "", mw(clock_total + sink_internal + sink_switching)))
    tree_rows.append(("sequential less sinks", len(sinks), "", "", mw(parts["sequential"] - sink_internal - sink_switching)))
    out.append(table(["part", "cells", "internal mW", "switching mW", "total mW"], tree_rows))
    for source, period, count in clocks:
        out.append(f"\nClock {source}: {period:.4g} ns, {count} registers in the sign-off mode.")
    out.append(
        f"\nLeaf buffers drive a register clock pin (flip-flop, macro or clock gate), root and delay buffers run from a "
        f"clock port to the first net that branches, and trunk buffers are the rest, those below the clock gates "
        f"included. Switching power of a clock net, the sinks' pin capacitance included, belongs to its driver in the clock network. Sinks are the internal power of the flip-flops' clock pins, from "
        f"scripts/power_sinks.tcl: it loads the Liberty, layout, parasitics, port loads and activity of "
        f"power/power.tcl, checks each flip-flop against instances.tsv (largest difference {worst * 1e3:.2g} mW), then sets every "
        f"pin of the flip-flops but the clock pin to zero toggles at its own duty, and reads the flip-flops' power "
        f"again; their leakage ({mw(sink_leakage)} mW) is left out of the sinks. The sinks are part of the sequential "
        f"group, and macro clock pins stay in the macros.")

    # NETS
    voltage = voltages[0]
    for title, kept in (("Top 15 nets by switching power", ("clock", "sequential", "combinational")),
                        ("Top 15 nets outside the clock network", ("sequential", "combinational"))):
        out.append(section(title))
        net_rows = []
        ranked = sorted((row[2], name) for name, row in rows.items() if name in drivers and groups[name] in kept)
        for watts, name in reversed(ranked[-15:]):
            cell = rows[name][0]
            output = next(pin for pin, nets in instances[name][1].items()
                          if cells[cell]["pins"][pin].get("direction") == "output" and nets)
            net = instances[name][1][output][0]
            density = activity.get(f"{name}.{output}", (0.0, 0.0))[0]
            capacitance = 2 * watts / (voltage ** 2 * density) * 1e12 if density else 0.0
            net_rows.append((net, f"{name} ({cell})", groups[name], f"{density / 1e6:.1f}", f"{capacitance:.3f}", mw(watts)))
        out.append(table(["net", "driver", "group", "toggles/us", "implied pF", "switching mW"], net_rows))
    out.append(f"\nThe switching power of a net is that of its driver in instances.tsv; toggles are the driver pin's "
               f"in activity/activity.tcl, and the capacitance is 2P / (V^2 x toggle rate) at {voltage} V.")

    # MACROS
    out.append(section("SRAM macros"))
    macro_rows = []
    for name in sorted(macros):
        cell = rows[name][0]
        ports = [port for port in ("A", "B") if f"{port}_MEN" in cells[cell]["pins"]]
        clock = activity.get(f"{name}.A_CLK", (0.0, 0.0))[0] / 2
        access = []
        rate = 0.0
        for port in ports:
            enable = activity.get(f"{name}.{port}_MEN")
            write = activity.get(f"{name}.{port}_WEN")
            read = activity.get(f"{name}.{port}_REN")
            if enable is None or write is None or read is None:
                raise Failure(f"activity.tcl has no {port}_MEN, {port}_WEN or {port}_REN of {name}")
            access.append(f"{port} {enable[1] * 100:.1f}/{read[1] * 100:.1f}/{write[1] * 100:.1f}")
            rate += enable[1] * clock
        energy = rows[name][4] / rate * 1e12 if rate else 0.0
        macro_rows.append((name, cell.replace("RM_IHPSG13_", ""), f"{clock / 1e6:.1f}", ", ".join(access),
                           f"{rate / 1e6:.1f}", f"{energy:.2f}", mw(rows[name][4])))
    out.append(table(["macro", "cell", "clock MHz", "MEN/REN/WEN high %", "enabled Mcycles/s", "pJ per enabled cycle", "mW"], macro_rows))
    out.append("\nThe duties are those of the macro pins in activity/activity.tcl; an enabled cycle is one with MEN high "
               "at the port's clock rate, and its energy is the macro's power over that rate, implied, not read from "
               "the Liberty tables.")
    return "\n".join(out)


if __name__ == "__main__":
    main()
