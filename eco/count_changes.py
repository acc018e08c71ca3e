#!/usr/bin/env python3
import argparse
import re
import sys

# Fill cells are taken out and put back around every change, so they count on neither side.
FILL = re.compile(r"^sg13g2_(fill|decap)_")
MACRO = re.compile(r"^RM_IHPSG13_")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"count_changes: {error}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"count_changes: no COMPONENTS in {path}")
    cells = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", statement, re.S)
        if not match:
            sys.exit(f"count_changes: unread component in {path}: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place:
            sys.exit(f"count_changes: {name} in {path} is not placed")
        cells[name] = (master, place.group(2), place.group(3), place.group(4))
    if len(cells) != int(section.group(1)):
        sys.exit(f"count_changes: {path} declares {section.group(1)} components and holds {len(cells)}")

    clock_nets = {}
    wires = {}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"count_changes: no NETS in {path}")
    for statement in nets.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = statement.split()[1]
        routed = statement.find("+ ROUTED")
        wires[name] = statement[routed:] if routed >= 0 else ""
        if "+ USE CLOCK" not in statement:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        clock_nets[name] = frozenset(pins)
    return cells, clock_nets, wires


def count(args):
    base, base_clocks, base_wires = read_def(args.base)
    eco, eco_clocks, eco_wires = read_def(args.eco)
    # A metal-only change keeps fill cells too, so --with-fill counts them.
    if not args.with_fill:
        base = {name: cell for name, cell in base.items() if not FILL.match(cell[0])}
        eco = {name: cell for name, cell in eco.items() if not FILL.match(cell[0])}
    if not base_clocks:
        sys.exit(f"count_changes: no clock net in {args.base}")

    # A cell that is resized and also shifted counts as resized and as moved, as in the
    # sign-off figures.
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = set(base) & set(eco)
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    moved = sorted(name for name in kept if base[name][1:] != eco[name][1:])
    rerouted = sorted(name for name, wire in eco_wires.items() if base_wires.get(name) != wire)

    # FROZEN OBJECTS
    # Macros, registers and every cell on a clock net keep master, place and orientation,
    # and each clock net of the base keeps exactly its pins.
    clock_cells = {instance for pins in base_clocks.values() for instance, _ in pins if instance != "PIN"}
    frozen = {name for name, cell in base.items()
              if MACRO.match(cell[0]) or REGISTER.match(cell[0]) or name in clock_cells}
    frozen_changed = sorted(name for name in frozen if eco.get(name) != base[name])
    clocks_changed = sorted(net for net, pins in base_clocks.items() if eco_clocks.get(net) != pins)

    # The sign-off goal counts added, resized and moved cells. The limit here takes removed
    # cells in as well.
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(base)
    print(f"instances in the base, fill {'included' if args.with_fill else 'aside'}: {len(base)}")
    print(f"cells_added {len(added)}")
    print(f"cells_removed {len(removed)}")
    print(f"cells_resized {len(resized)}")
    print(f"cells_moved {len(moved)}")
    print(f"cells_changed {len(added) + len(resized) + len(moved)}")
    print(f"nets_rerouted {len(rerouted)}")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            print(f"  first {title}: {' '.join(names[:5])}")
    both = [name for name in moved if name in resized]
    if both:
        print(f"  resized and moved: {' '.join(both[:5])}")
    print(f"changed {changed} of {len(base)}, {share:.2f} % (limit {args.limit_pct:.1f} %)")
    print(f"frozen cells (macros, registers, clock tree): {len(frozen)}, changed: {len(frozen_changed)}"
          f" {' '.join(frozen_changed[:5])}")
    print(f"clock nets: {len(base_clocks)}, changed: {len(clocks_changed)} {' '.join(clocks_changed[:5])}")

    failed = False
    if share > args.limit_pct:
        print("change count: over the limit")
        failed = True
    if frozen_changed or clocks_changed:
        print("change count: a frozen object changed")
        failed = True
    print("change count: FAIL" if failed else "change count: PASS")
    return 1 if failed else 0


# A copy of a layout with every STEP-th movable standard cell one site to the east, so
# that the count must fail.
def spoil(args):
    text = open(args.eco).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"count_changes: no COMPONENTS in {args.eco}")
    index = 0
    moved = 0

    def shift(match):
        nonlocal index, moved
        master = match.group(2)
        if FILL.match(master) or MACRO.match(master) or REGISTER.match(master):
            return match.group(0)
        index += 1
        if index % args.step:
            return match.group(0)
        moved += 1
        return f"{match.group(1)}( {int(match.group(3)) + args.shift} {match.group(4)} )"

    body = re.sub(r"(- \S+ (\S+)[^;]*?\+ PLACED )\( (-?\d+) (-?\d+) \)", shift, section.group(1))
    open(args.copy, "w").write(text[:section.start(1)] + body + text[section.end(1):])
    print(f"moved {moved} cells by {args.shift} database units in {args.copy}")
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
counting = commands.add_parser("count")
counting.add_argument("base")
counting.add_argument("eco")
counting.add_argument("--limit-pct", type=float, default=3.0)
counting.add_argument("--with-fill", action="store_true")
spoiling = commands.add_parser("spoil")
spoiling.add_argument("eco")
spoiling.add_argument("copy")
spoiling.add_argument("--step", type=int, default=20)
spoiling.add_argument("--shift", type=int, default=480)
args = parser.parse_args()
sys.exit(count(args) if args.command == "count" else spoil(args))
