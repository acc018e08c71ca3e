#!/usr/bin/env python3
"""Fails when a flip-flop on clk, in the netlist that proofs/reset_wiring.ys writes, takes
an asynchronous clear other than the clocked core reset."""

import fnmatch
import json
import sys

# Registers that may take a reset asserting at once, by name in the flattened top level.
# The stages of the core reset synchronizer need no entry, since the check of the core
# reset's source fails when they have an asynchronous control.
EXCEPTIONS = [
    ("u_port_reset.*", "stages of the port reset synchronizer"),
    ("u_stream_out.result_valid", "port flop, low as soon as rst_n asserts"),
    ("u_control.done", "port flop, low as soon as rst_n asserts"),
]

NO_CONTROL = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_RESET = {"$adff", "$adffe"}
ASYNC_LOAD = {"$aldff", "$aldffe"}
SET_CLEAR = {"$dffsr", "$dffsre"}
FLOPS = NO_CONTROL | ASYNC_RESET | ASYNC_LOAD | SET_CLEAR
UNREAD = ("$ff", "$sr", "$dlatch", "$adlatch", "$mem", "$_")


def fail(message):
    print(f"reset-wiring: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: reset_wiring.py NETLIST.json TOP")
    netlist_path, top_name = sys.argv[1], sys.argv[2]
    with open(netlist_path) as netlist_file:
        modules = json.load(netlist_file)["modules"]
    if top_name not in modules:
        fail(f"module {top_name} is not in {netlist_path}")
    top = modules[top_name]
    cells = top["cells"]

    # NET NAMES AND DRIVERS
    names = {}
    for name, net in top["netnames"].items():
        if name.startswith("$"):
            continue
        for bit in net["bits"]:
            names.setdefault(bit, []).append(name)

    def net_name(bit, deepest):
        if isinstance(bit, str):
            return f"constant {bit}"
        candidates = names.get(bit, [])
        if not candidates:
            return f"net {bit}"
        depth = lambda name: (name.count("."), -len(name))
        return max(candidates, key=depth) if deepest else min(candidates, key=depth)

    drivers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if cell["type"].startswith("$"):
                output = port in ("Q", "Y")
            else:
                output = directions.get(port) == "output"
            if output:
                for bit in bits:
                    drivers[bit] = (name, cell)

    def port_bit(port):
        net = top["netnames"].get(port)
        if net is None or len(net["bits"]) != 1:
            fail(f"{top_name} has no one-bit net {port}")
        return net["bits"][0]

    clock = port_bit("clk")
    test_mode = port_bit("test_mode")
    core_reset = port_bit("core_rst_n")

    # CELLS THAT THE CHECK CANNOT READ
    for name, cell in cells.items():
        kind = cell["type"]
        clocked_cell = kind.startswith("$") and "CLK" in cell["connections"]
        if kind.startswith(UNREAD) or (clocked_cell and kind not in FLOPS):
            fail(f"cell {name} of type {kind} is not a flip-flop this check reads")

    # CLOCK DOMAIN
    # clk and the outputs of every clock gate that it feeds, through any depth of gates.
    domain = {clock}
    grown = True
    while grown:
        grown = False
        for cell in cells.values():
            if cell["type"] == "sg13g2_slgcp_1" and cell["connections"]["CLK"][0] in domain:
                gated = cell["connections"]["GCLK"][0]
                if gated not in domain:
                    domain.add(gated)
                    grown = True
    gates = sum(1 for cell in cells.values() if cell["type"] == "sg13g2_slgcp_1")

    # CORE RESET SOURCE
    # Outside test mode the core reset must come from a flop on clk without asynchronous
    # control, so that it asserts and releases only at clk edges.
    source = core_reset
    if source not in drivers:
        fail("core_rst_n has no driver")
    name, cell = drivers[source]
    if cell["type"] == "$mux" and cell["connections"]["S"] == [test_mode]:
        source = cell["connections"]["A"][0]
    if source not in drivers:
        fail(f"the functional source of core_rst_n ({net_name(source, False)}) has no driver")
    name, cell = drivers[source]
    clocked = (cell["type"] in NO_CONTROL and cell["connections"]["CLK"][0] == clock
               and cell["parameters"].get("CLK_POLARITY", "1").endswith("1"))
    source_name = net_name(source, True)
    if clocked:
        print(f"reset-wiring: core_rst_n comes from {source_name}, clocked by clk without "
              "asynchronous control")
    else:
        print(f"reset-wiring: core_rst_n comes from {source_name}, a {cell['type']} that is "
              "not a flop on clk without asynchronous control")

    # FLOPS ON CLK
    def asynchronous_controls(cell):
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        if kind in NO_CONTROL:
            return []
        if kind in ASYNC_RESET:
            return [(connections["ARST"][0], parameters["ARST_POLARITY"])]
        if kind in ASYNC_LOAD:
            return [(connections["ALOAD"][0], parameters["ALOAD_POLARITY"])]
        controls = []
        for port, polarity in (("SET", "SET_POLARITY"), ("CLR", "CLR_POLARITY")):
            for bit in connections[port]:
                controls.append((bit, parameters[polarity]))
        return controls

    registers = {}
    for name, cell in cells.items():
        if cell["type"] not in FLOPS or cell["connections"]["CLK"][0] not in domain:
            continue
        # the reader names each register's flop after it
        if name.startswith("$driver$"):
            register = name[len("$driver$"):]
        else:
            register = net_name(cell["connections"]["Q"][0], True)
        foreign = set()
        for bit, polarity in asynchronous_controls(cell):
            if isinstance(bit, str):
                continue
            if bit == core_reset and not str(polarity).endswith("1"):
                continue
            foreign.add(net_name(bit, False))
        entry = registers.setdefault(register, {"bits": 0, "foreign": set()})
        entry["bits"] += len(cell["connections"]["Q"])
        entry["foreign"] |= foreign

    if not registers:
        fail("no flip-flop is clocked by clk")

    # RESULT
    excused = []
    offending = []
    for register in sorted(registers):
        entry = registers[register]
        if not entry["foreign"]:
            continue
        reason = next((why for pattern, why in EXCEPTIONS if fnmatch.fnmatchcase(register, pattern)),
                      None)
        width = f"{entry['bits']} bit" + ("s" if entry["bits"] != 1 else "")
        line = f"{register} ({width}) from {', '.join(sorted(entry['foreign']))}"
        if reason:
            excused.append(f"{line}: {reason}")
        else:
            offending.append(line)

    bits = sum(entry["bits"] for entry in registers.values())
    print(f"reset-wiring: {len(registers)} registers ({bits} bits) on clk through "
          f"{len(domain) - 1} of {gates} clock gates")
    for line in excused:
        print(f"reset-wiring: exception {line}")
    for line in offending:
        print(f"reset-wiring: other clear {line}")
    if offending or not clocked:
        problems = []
        if not clocked:
            problems.append("the core reset does not change only at clk edges")
        if offending:
            problems.append(f"{len(offending)} registers take another asynchronous clear")
        fail(" and ".join(problems))
    print(f"reset-wiring: PASS, every other register on clk is cleared only by the core reset "
          f"({len(excused)} exceptions)")


if __name__ == "__main__":
    main()
