#!/usr/bin/env python3
import bisect
import csv
import hashlib
import math
import re
import sys

NETS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    sys.exit(f"ir_compare: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: not a number: {text!r}")
    if not math.isfinite(value):
        fail(f"{where}: not a finite number: {text!r}")
    return value


def tcl_list(text, name, path):
    match = re.search(r"^set ::so::" + name + r" (.*)$", text, re.M)
    if not match:
        fail(f"{path}: no ::so::{name}")
    return match.group(1)


def read_script(path):
    text = read(path)
    volts = number(re.sub(r'"', "", tcl_list(text, "volts", path)), path)
    pairs = re.findall(r'"([^"]+)" "([^"]+)"', tcl_list(text, "watts", path))
    if not pairs:
        fail(f"{path}: no instance powers")
    watts = sum(number(value, f"{path} power of {name}") for name, value in pairs)
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                       tcl_list(text, "sources", path))
    if not boxes:
        fail(f"{path}: no feed points")
    feeds = [(layer, (int(x1) + int(x2)) / 2000.0, (int(y1) + int(y2)) / 2000.0)
             for layer, x1, y1, x2, y2 in boxes]
    return volts, watts, len(pairs), feeds


def read_log(path):
    text = read(path)
    fields = {}
    for key in ("Supply voltage", "Worstcase IR drop", "Number of resistors"):
        match = re.search(r"^" + key + r"\s*: (\S+)", text, re.M)
        if not match:
            fail(f"{path}: no '{key}' line")
        fields[key] = number(match.group(1), path)
    return fields


def read_voltage(path, supply):
    worst = None
    names = set()
    with open_csv(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != VOLTAGE_HEADER:
            fail(f"{path}: unexpected header")
        for row in reader:
            where = f"{path} line {reader.line_num}"
            if len(row) != 6:
                fail(f"{where}: {len(row)} fields")
            drop = abs(number(row[5], where) - supply) * 1000.0
            names.add(row[0])
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], row[2], number(row[3], where), number(row[4], where))
    if worst is None:
        fail(f"{path}: no nodes")
    return worst, len(names)


def read_current(path):
    largest = None
    rows = 0
    with open_csv(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != CURRENT_HEADER:
            fail(f"{path}: unexpected header")
        for row in reader:
            where = f"{path} line {reader.line_num}"
            if len(row) != 7:
                fail(f"{where}: {len(row)} fields")
            amps = number(row[6], where)
            rows += 1
            if largest is None or amps > largest[0]:
                largest = (amps, row[0], number(row[1], where), number(row[2], where))
    if largest is None:
        fail(f"{path}: no segments")
    return largest, rows


def open_csv(path):
    try:
        return open(path, newline="")
    except OSError as error:
        fail(str(error))


def read_grid(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    units = None
    components = None
    lines = []
    with handle:
        inside = False
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if components is None and line.startswith("COMPONENTS "):
                components = int(line.split()[1])
            if line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                lines.append(line)
        else:
            fail(f"{path}: no complete SPECIALNETS section")
    if not units or not components:
        fail(f"{path}: no UNITS DISTANCE MICRONS or COMPONENTS count")
    grid = {}
    for net_text in re.split(r"^\s*- ", "".join(lines), flags=re.M)[1:]:
        name, body = net_text.split(None, 1)
        if name not in NETS:
            continue
        # The first line lists the connections, whose order the writer does not keep.
        wiring = body.split("\n", 1)[1] if "\n" in body else ""
        layers = {}
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", wiring):
            layers[layer] = layers.get(layer, 0) + 1
        rails = {}
        for x1, y, x2 in re.findall(r"Metal1 \d+ \+ SHAPE FOLLOWPIN \( (\d+) (\d+) \) \( (\d+) \d+ \)", wiring):
            rails.setdefault(int(y) / units, []).append((int(x1) / units, int(x2) / units))
        stacks = {}
        for x, y in re.findall(r"Metal1 0 \+ SHAPE STRIPE \( (\d+) (\d+) \) via1_", wiring):
            stacks.setdefault(int(y) / units, []).append(int(x) / units)
        if not rails:
            fail(f"{path}: {name} has no Metal1 followpins")
        grid[name] = {
            "digest": hashlib.sha256(wiring.encode()).hexdigest()[:12],
            "layers": layers,
            "rails": rails,
            "stacks": {y: sorted(xs) for y, xs in stacks.items()},
        }
    for name in NETS:
        if name not in grid:
            fail(f"{path}: no special net {name}")
    return grid, components


def rail_to_stack(grid, x, y):
    # along the rail to its nearest via stack
    rail_y = min(grid["rails"], key=lambda ry: abs(ry - y))
    if abs(rail_y - y) > 2.0:
        return None, None
    segment = [s for s in grid["rails"][rail_y] if s[0] - 1.0 <= x <= s[1] + 1.0]
    stacks = [s for s in grid["stacks"].get(rail_y, [])
              if not segment or segment[0][0] <= s <= segment[0][1]]
    if not stacks:
        return rail_y, math.inf
    k = bisect.bisect_left(stacks, x)
    return rail_y, min(abs(stacks[i] - x) for i in (k - 1, k) if 0 <= i < len(stacks))


def read_run(folder):
    grid, components = read_grid(f"{folder}/layout/final.def")
    run = {}
    for net in NETS:
        volts, watts, instances, feeds = read_script(f"{folder}/ir/{net}.tcl")
        log = read_log(f"{folder}/ir/{net}.log")
        supply = log["Supply voltage"]
        worst, instances_seen = read_voltage(f"{folder}/ir/{net}.voltage.csv", supply)
        # every cell, filler and macro has a pin on each supply net
        if instances_seen != components:
            fail(f"{folder}/ir/{net}.voltage.csv: {instances_seen} instances, the DEF places {components}")
        largest, resistors = read_current(f"{folder}/ir/{net}.current.csv")
        if resistors != int(log["Number of resistors"]):
            fail(f"{folder}/ir/{net}.current.csv: {resistors} segments, the log counts {int(log['Number of resistors'])}")
        logged = log["Worstcase IR drop"] * 1000.0
        if abs(worst[0] - logged) > 0.006 * logged + 0.01:
            fail(f"{folder}/ir/{net}.voltage.csv: worst {worst[0]:.3f} mV, the log says {logged:.3f} mV")
        feed = min(feeds, key=lambda f: math.hypot(f[1] - worst[3], f[2] - worst[4]))
        rail_y, along = rail_to_stack(grid[net], worst[3], worst[4])
        run[net] = {
            "volts": volts, "watts": watts, "instances": instances, "feeds": feeds,
            "worst": worst, "largest": largest, "resistors": resistors,
            "feed": feed, "feed_um": math.hypot(feed[1] - worst[3], feed[2] - worst[4]),
            "rail_y": rail_y, "stack_um": along, "grid": grid[net],
        }
    return run


def main():
    if len(sys.argv) != 3:
        fail("usage: ir_compare.py RUN_A RUN_B (sign-off run folders)")
    folders = sys.argv[1:]
    runs = [read_run(folder) for folder in folders]
    for k, folder in enumerate(folders):
        print(f"run {'AB'[k]}: {folder}")
    print()
    print(f"{'net':4} {'run':3} {'power mW':>9} {'current mA':>10} {'feeds':>5} {'resistors':>9} "
          f"{'worst mV':>8}  {'worst node (x, y) um':22} {'nearest feed':26} {'rail y':>8} {'to stack um':>11}")
    for net in NETS:
        for k, run in enumerate(runs):
            r = run[net]
            drop, name, layer, x, y = r["worst"]
            feed = r["feed"]
            point = f"({x:.1f}, {y:.1f}) {layer}"
            near = f"{feed[0]} ({feed[1]:.1f}, {feed[2]:.1f}) {r['feed_um']:.0f} um"
            print(f"{net:4} {'AB'[k]:3} {r['watts'] * 1000:9.2f} {r['watts'] / r['volts'] * 1000:10.2f} "
                  f"{len(r['feeds']):5d} {r['resistors']:9d} {drop:8.3f}  "
                  f"{point:22} "
                  f"{near:26} "
                  f"{r['rail_y'] if r['rail_y'] is not None else '-':>8} {r['stack_um']:11.1f}")
    print()
    for net in NETS:
        a, b = runs[0][net], runs[1][net]
        print(f"{net}: worst node A at {a['worst'][1]}, B at {b['worst'][1]}")
        print(f"{net}: feed points {'the same' if a['feeds'] == b['feeds'] else 'differ'} "
              f"({len(a['feeds'])} and {len(b['feeds'])}, layers {sorted({f[0] for f in a['feeds'] + b['feeds']})})")
        same = a["grid"]["digest"] == b["grid"]["digest"]
        print(f"{net}: special wiring {'the same' if same else 'differs'} "
              f"(digests {a['grid']['digest']} and {b['grid']['digest']})")
        if not same:
            for layer in sorted(set(a["grid"]["layers"]) | set(b["grid"]["layers"])):
                na, nb = a["grid"]["layers"].get(layer, 0), b["grid"]["layers"].get(layer, 0)
                if na != nb:
                    print(f"  {layer}: {na} and {nb} shapes")
        for k, r in enumerate((a, b)):
            amps, layer, x, y = r["largest"]
            print(f"{net}: largest segment current {'AB'[k]} {amps * 1e3:.3f} mA on {layer} at ({x:.1f}, {y:.1f})")


main()
