#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import numpy

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antennanp)")
MACRO = re.compile(r"^RM_IHPSG13_")
GROUP_CELLS = 12


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"spare_report: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"spare_report: no units or components in {path}")
    dbu = float(units.group(1))
    cells = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if not match:
            sys.exit(f"spare_report: unread component in {path}: {statement[:80]}")
        name, master, x, y = match.groups()
        cells.append((name, master, int(x) / dbu, int(y) / dbu))
    if len(cells) != int(section.group(1)):
        sys.exit(f"spare_report: {path} declares {section.group(1)} components and holds {len(cells)}")

    # Bank channels: capture regions and placement blockages
    channels = []
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if not regions or not blockages:
        sys.exit(f"spare_report: no regions or blockages in {path}")
    for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions.group(1)):
        channels.append(tuple(int(value) / dbu for value in box))
    for statement in blockages.group(1).split(";"):
        if "PLACEMENT" in statement and "SOFT" in statement:
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                channels.append(tuple(int(value) / dbu for value in box))
    return cells, channels


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a placed or routed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="cell LEF, for the cell areas")
    parser.add_argument("--max-p99-um", type=float, required=True,
                        help="bound on the 99th percentile of the distance to the nearest group")
    parser.add_argument("--drop-below-um", type=float,
                        help="leave out the groups below this height, as a spoiled input")
    args = parser.parse_args()

    sizes = {}
    master = None
    for line in open(args.lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = float(words[1]) * float(words[3])

    cells, keepouts = read_def(args.def_file)
    groups = collections.defaultdict(list)
    logic = []
    kept_out = []
    area = 0.0
    for name, master, x, y in cells:
        if MACRO.match(master) or PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"spare_report: no size for {master}")
        area += sizes[master]
        match = re.match(r"spare_g(\d+)_", name)
        if match:
            groups[match.group(1)].append((master, x, y))
        elif any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in keepouts):
            kept_out.append((x, y))
        else:
            logic.append((x, y))

    incomplete = [group for group, members in groups.items() if len(members) != GROUP_CELLS]
    spare_area = sum(sizes[master] for members in groups.values() for master, _, _ in members)
    masters = collections.Counter(master for members in groups.values() for master, _, _ in members)
    print(f"spare groups: {len(groups)}, cells {sum(masters.values())}, "
          f"area {spare_area:.0f} um2 of {area:.0f} um2 standard-cell area ({100 * spare_area / area:.2f} %)")
    for name, count in sorted(masters.items()):
        print(f"  {name} {count}")

    centres = {group: (min(x for _, x, _ in members), min(y for _, _, y in members))
               for group, members in groups.items()}
    if args.drop_below_um is not None:
        centres = {group: centre for group, centre in centres.items() if centre[1] >= args.drop_below_um}
        print(f"spoiled: groups below y = {args.drop_below_um:.0f} um left out, {len(centres)} remain")
    if not centres or not logic:
        sys.exit("spare_report: FAIL, no spare groups or no logic cells")

    # Manhattan distance from each logic cell's origin to the nearest group's origin. Cells
    # in the bank channels and under soft blockages, where no group goes, are given apart.
    sites = numpy.array(list(centres.values()))

    def distances(label, cells):
        points = numpy.array(cells)
        nearest = numpy.full(len(points), numpy.inf)
        for site in sites:
            nearest = numpy.minimum(nearest, numpy.abs(points - site).sum(axis=1))
        worst = int(nearest.argmax())
        print(f"{label} {len(points)}: distance to the nearest group median {numpy.median(nearest):.0f} um, "
              f"99th percentile {numpy.percentile(nearest, 99):.0f} um, "
              f"farthest {nearest[worst]:.0f} um at ({points[worst][0]:.0f}, {points[worst][1]:.0f})")
        return numpy.percentile(nearest, 99)

    p99 = distances("logic cells", logic)
    if kept_out:
        distances("cells in bank channels and soft blockages", kept_out)

    failed = False
    if incomplete:
        print(f"FAIL groups without their {GROUP_CELLS} cells: {', '.join(sorted(incomplete))}")
        failed = True
    if p99 > args.max_p99_um:
        print(f"FAIL 99th percentile distance {p99:.0f} um over {args.max_p99_um:.0f} um")
        failed = True
    print("spare cells: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
