#!/usr/bin/env python3
"""Global routing overflow of every global route in laypnr's log of the routing step, with
the figure it starts from, the figures of its passes and the figure it ends with.

Usage: overflow_check.py LOG [--pending FILE], or overflow_check.py LOG --fault KIND OUT
for the twin. With --pending, a row "flow-overflow N reason" in FILE lists a miss: routes
that end at most N tracks over the adjusted capacity are printed as LISTED and pass, and
every other failure still fails.
"""
import re
import sys

TAG = re.compile(r"^\[(INFO|WARNING|ERROR) (GRT-\d{4})\] (.*)$")
FIRST_ROUTES = re.compile(r"Overflow of the first routes: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks\.$")
PASS = re.compile(r"Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks\.$")
OVER_ADJUSTED = re.compile(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; all have free tracks\.$")
INCREMENTAL_START = re.compile(
    r"Incremental routing of (\d+) nets left an overflow of (\d+)\. "
    r"Rerouting them with the nets around the congestion, in up to (\d+) passes\.$")
IN_MEMORY = re.compile(r"The global routes already in memory overflow their gcell edges by (\d+) tracks\. ")
INCREMENTAL_LEFT = re.compile(
    r"Incremental routing left (\d+) tracks of overflow above the least that the routes held; "
    r"(\d+) gcell edges have more wires than free tracks")
DIE_FORECAST = re.compile(r"\d+% of the die asks for more than detailed routing can fill, .* and (\d+) gcell edges short of free tracks ")
TABLE_ROW = re.compile(r"^(\w+)\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
MENTION = re.compile(
    r"(?<![\w.$\\])overflow(?![\w$\\])|exceed the adjusted capacity|short of (free )?tracks"
    r"|more wires than free tracks|finished with congestion", re.I)

# Each of these codes reports overflow, so a line of one that does not read as
# expected fails even where the word itself was lost.
OVERFLOW_CODES = {"GRT-9038", "GRT-9010", "GRT-0752", "GRT-1276", "GRT-1288", "GRT-9012", "GRT-0116", "GRT-0096"}


def plant_fault(text, kind):
    """Returns the faulty copy and the FAIL line that the check must print for it."""
    lines = text.split("\n")
    starts = [index for index, line in enumerate(lines) if "] Incremental routing of " in line]
    if kind == "total":
        rows = [index for index, line in enumerate(lines) if line.startswith("Total ") and TABLE_ROW.match(line)]
        if not rows:
            sys.exit("no final congestion table to break")
        # One track more than the log's own figure, so that the line differs from its own.
        row = TABLE_ROW.match(lines[rows[-1]])
        planted = int(row.group(4)) + 1
        lines[rows[-1]] = lines[rows[-1]][:row.start(4)] + str(planted) + lines[rows[-1]][row.end(4):]
        return lines, f"FAIL full global route {len(rows)} ends with an overflow of {planted} in its final congestion table"
    if not starts:
        sys.exit("no incremental route with overflow to break")
    first = starts[0]
    if kind == "incremental":
        lines.insert(first + 1, "[INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.")
        return lines, "FAIL incremental global route 1 ends with 1 tracks over the adjusted capacity on 1 gcell edges"
    if kind == "mangled":
        lines[first] = re.sub(r"an overflow of \d+", "an overflow of some", lines[first])
        return lines, f"FAIL line {first + 1} reports overflow and cannot be read"
    if kind == "unknown":
        lines.insert(first + 1, "[WARNING GRT-0760] Overflow left after the reroute passes: 3 tracks.")
        return lines, f"FAIL line {first + 2} reports overflow and cannot be read"
    if kind == "unreplaced":
        # The same incremental route again after the last full route, with no figure after
        # it. Its number depends on how many incremental routes the log already has, so
        # the line is matched from "starts" on.
        lines.append(lines[first])
        lines.append("[INFO LPN-0001] global_route: wall 0.80 s, cpu 2.60 s, peak 1000 MB")
        overflow = INCREMENTAL_START.search(lines[first]).group(2)
        return lines, (f"starts with an overflow of {overflow} "
                       "and the log gives no figure after its reroute passes")
    sys.exit(f"unknown fault {kind}")


if len(sys.argv) not in (2, 4, 5) or (len(sys.argv) == 5 and sys.argv[2] != "--fault") \
        or (len(sys.argv) == 4 and sys.argv[2] != "--pending"):
    sys.exit(__doc__.strip())
log_path = sys.argv[1]

# LISTED MISS
listed_tracks = None
if len(sys.argv) == 4:
    for row in open(sys.argv[3]):
        fields = row.split()
        if fields and fields[0] == "flow-overflow":
            if len(fields) < 3 or not fields[1].isdigit():
                sys.exit(f"{sys.argv[3]}: the flow-overflow row needs a track count and a reason: {row.strip()}")
            listed_tracks = int(fields[1])
text = open(log_path).read()

if len(sys.argv) == 5:
    faulty, expected = plant_fault(text, sys.argv[3])
    open(sys.argv[4], "w").write("\n".join(faulty))
    print(expected)
    sys.exit(0)

# READ THE LOG
failures = []
routes = []
pending_in_memory = None
current = None
lines = text.split("\n")
index = 0
while index < len(lines):
    line = lines[index]
    number = index + 1
    index += 1
    tag = TAG.match(line)
    code, message = (tag.group(2), tag.group(3)) if tag else (None, line)
    known = code in OVERFLOW_CODES
    if not known and not MENTION.search(line):
        if current and current["kind"] == "incremental" and not line.startswith("wrote "):
            current = None
        continue

    if code == "GRT-9038" and FIRST_ROUTES.match(message):
        tracks, edges, short = map(int, FIRST_ROUTES.match(message).groups())
        if current and current["kind"] == "full" and current["total"] is None:
            # The router starts the route over when the tracks can't carry the wires
            # (GRT-9013), so the earlier start and passes are kept as an abandoned try.
            current["restarts"].append((current["line"], current["start"], current["passes"]))
            current.update(line=number, start=(tracks, edges, short), passes=[])
        else:
            current = {"kind": "full", "line": number, "start": (tracks, edges, short), "passes": [], "restarts": [],
                       "over_adjusted": None, "layers": None, "total": None, "forecast": None}
            routes.append(current)
    elif code == "GRT-9038" and PASS.match(message) and current and current["kind"] == "full" and current["total"] is None:
        current["passes"].append(tuple(map(int, PASS.match(message).groups())))
    elif code == "GRT-9010" and OVER_ADJUSTED.match(message):
        edges, tracks = map(int, OVER_ADJUSTED.match(message).groups())
        if current and current["kind"] == "full" and current["total"] is None:
            current["over_adjusted"] = (tracks, edges)
        else:
            if not (current and current["kind"] == "incremental" and current["final"] is None):
                current = {"kind": "incremental", "line": number, "in_memory": pending_in_memory,
                           "start": None, "final": None}
                routes.append(current)
                pending_in_memory = None
            current["final"] = ("over adjusted", tracks, edges)
    elif code == "GRT-0752" and INCREMENTAL_START.match(message):
        nets, overflow, passes = map(int, INCREMENTAL_START.match(message).groups())
        current = {"kind": "incremental", "line": number, "in_memory": pending_in_memory,
                   "start": (overflow, nets, passes), "final": None}
        routes.append(current)
        pending_in_memory = None
    elif code == "GRT-1276" and IN_MEMORY.match(message):
        pending_in_memory = (int(IN_MEMORY.match(message).group(1)), number)
        current = None
    elif code == "GRT-1288" and INCREMENTAL_LEFT.match(message):
        tracks, edges = map(int, INCREMENTAL_LEFT.match(message).groups())
        if not (current and current["kind"] == "incremental" and current["final"] is None):
            current = {"kind": "incremental", "line": number, "in_memory": pending_in_memory,
                       "start": None, "final": None}
            routes.append(current)
            pending_in_memory = None
        current["final"] = ("left", tracks, edges)
    elif code == "GRT-9012" and DIE_FORECAST.match(message):
        short = int(DIE_FORECAST.match(message).group(1))
        if routes and routes[-1]["kind"] == "full" and routes[-1]["forecast"] is None:
            routes[-1]["forecast"] = short
        elif short:
            failures.append(f"line {number}: {short} gcell edges are short of free tracks (GRT-9012)")
    elif code == "GRT-0096" and message == "Final congestion report:" and current and current["kind"] == "full":
        layers = {}
        while index < len(lines) and lines[index].strip() and not TAG.match(lines[index]) \
                and not lines[index].startswith("Total"):
            row = TABLE_ROW.match(lines[index])
            if row:
                layers[row.group(1)] = int(row.group(4))
            index += 1
        row = TABLE_ROW.match(lines[index]) if index < len(lines) else None
        if not row or row.group(1) != "Total":
            failures.append(f"the final congestion table of line {number} has no readable total row")
        else:
            current["layers"] = layers
            current["total"] = int(row.group(4))
            index += 1
    elif code == "GRT-0116":
        failures.append(f"line {number}: the router ends a global route with congestion: {message}")
    else:
        failures.append(f"line {number} reports overflow and cannot be read: {line.strip()}")

# JUDGE EACH ROUTE
# A route is judged by the figure it ends with. A route whose last figure is not zero and
# that prints no figure after it has not shown that it ends clean, so it fails, unless a
# later full route replaces it.
full_count = incremental_count = 0
for route in routes:
    if route["kind"] == "full":
        full_count += 1
        name = f"full global route {full_count}"
        tracks, edges, short = route["start"]
        for line, (tracks, edges, short), passes in route["restarts"]:
            print(f"{name}, abandoned try (line {line}): start {tracks} tracks, {len(passes)} pass figures, then started over")
        tracks, edges, short = route["start"]
        print(f"{name} (line {route['line']}): start {tracks} tracks on {edges} gcell edges, {short} short of tracks")
        if route["passes"]:
            figures = " ".join(str(figure[0]) for figure in route["passes"])
            last = route["passes"][-1]
            print(f"  intermediate, {len(route['passes'])} figures in tracks: {figures}")
            print(f"  last pass figure: {last[0]} tracks on {last[1]} gcell edges, {last[2]} short of tracks")
        if route["over_adjusted"]:
            tracks, edges = route["over_adjusted"]
            print(f"  GRT-9010: {edges} gcell edges over the adjusted capacity by {tracks} tracks")
            if tracks:
                failures.append(f"{name} ends with {tracks} tracks over the adjusted capacity on {edges} gcell edges")
        if route["total"] is None:
            print("  final: no congestion table")
            failures.append(f"{name} has no final congestion table")
            continue
        per_layer = ", ".join(f"{layer} {value}" for layer, value in route["layers"].items())
        print(f"  final congestion table: total {route['total']} ({per_layer})")
        if route["total"]:
            failures.append(f"{name} ends with an overflow of {route['total']} in its final congestion table")
        if route["forecast"]:
            failures.append(f"{name} leaves {route['forecast']} gcell edges short of free tracks (GRT-9012)")
    else:
        incremental_count += 1
        name = f"incremental global route {incremental_count}"
        print(f"{name} (line {route['line']}):")
        last_figure = None
        if route["in_memory"]:
            tracks, number = route["in_memory"]
            print(f"  routes in memory before it (line {number}): {tracks} tracks")
            last_figure = tracks
        if route["start"]:
            overflow, nets, passes = route["start"]
            print(f"  start: an overflow of {overflow} after routing {nets} nets, before up to {passes} reroute passes")
            last_figure = overflow
        if route["final"]:
            kind, tracks, edges = route["final"]
            if kind == "left":
                print(f"  final (GRT-1288): {tracks} tracks above the least held, {edges} gcell edges over free tracks")
                if tracks or edges:
                    failures.append(f"{name} ends with {tracks} tracks of overflow, {edges} gcell edges over free tracks")
            else:
                print(f"  final (GRT-9010): {edges} gcell edges over the adjusted capacity by {tracks} tracks")
                if tracks:
                    failures.append(f"{name} ends with {tracks} tracks over the adjusted capacity on {edges} gcell edges")
        else:
            print("  final: the log prints no figure after the reroute passes")
            later = [other for other in routes if other["kind"] == "full" and other["line"] > route["line"]]
            if last_figure and later:
                # A later route of all nets replaces these routes whole, so what they
                # ended with does not reach detailed routing. It stays unknown, not zero.
                print(f"  not judged: the full route at line {later[0]['line']} routes every net again")
            elif last_figure:
                failures.append(f"{name} starts with an overflow of {last_figure} and the log gives no figure after its reroute passes")

if pending_in_memory:
    failures.append(f"line {pending_in_memory[1]}: routes in memory overflow by {pending_in_memory[0]} tracks and no later figure follows")
if not full_count:
    failures.append("no full global route in the log")
print("not read: incremental routes that print no overflow line, for which the log gives no figure")

# A listed row covers only routes that end over the adjusted capacity by no more than it
# names; an unreadable line, a missing figure or a larger overflow still fails.
COVERED = re.compile(r"ends with (\d+) tracks over the adjusted capacity on \d+ gcell edges$"
                     r"|ends with an overflow of (\d+) in its final congestion table$")
listed = []
if listed_tracks is not None:
    for failure in failures:
        covered = COVERED.search(failure)
        if covered and int(covered.group(1) or covered.group(2)) <= listed_tracks:
            listed.append(failure)
    failures = [failure for failure in failures if failure not in listed]
for failure in listed:
    print("LISTED", failure)
for failure in failures:
    print("FAIL", failure)
if failures:
    verdict = "FAIL"
elif listed:
    verdict = f"LISTED, flow-overflow in {sys.argv[3]} allows {listed_tracks} tracks"
elif listed_tracks is not None:
    verdict = f"FAIL, the flow-overflow row in {sys.argv[3]} lists nothing that fails: remove it"
    failures = ["a listed row under which nothing fails"]
else:
    verdict = "PASS"
print(f"overflow check: {verdict} ({log_path})")
sys.exit(1 if failures else 0)
