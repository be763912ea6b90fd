#!/usr/bin/env python3
# ============================================================================
# fold_memory_gates.py
# Memory and its clock gate as one wrapper box
# ============================================================================

"""Writes a copy of a routed netlist in which each memory and the clock gate
of its wrapper become one instance of the wrapper, as a box with the
wrapper's ports of release 1.1, so that the netlist can be compared with
that release's RTL at every other point.

    fold_memory_gates.py NETLIST OUT MEMORY_CELL=WRAPPER ...

A pair is folded only if the gate's output drives the memory's clock pin
alone, directly or through clock buffers that each drive only the next
(these are folded too), and the gate's enable is the memory's ce_in net
through buffers and inverter pairs. Anything else stops the script with exit status 1.
"""

import re
import sys

PINS = {"clk": "clk", "ce_in": "ce", "we_in": "we", "addr_in": "addr", "wd_in": "wdata", "rd_out": "rdata"}
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s+\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,\s*\.|\s*$)", re.S)


def fail(message):
    print(f"FOLD: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 4:
        fail("usage: fold_memory_gates.py NETLIST OUT MEMORY_CELL=WRAPPER ...")
    source, target = sys.argv[1], sys.argv[2]
    wrappers = dict(entry.split("=") for entry in sys.argv[3:])
    text = open(source).read()

    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin.group(1): pin.group(2).strip() for pin in PIN.finditer(body.strip())}
        instances[name.lstrip("\\")] = (cell, pins, match.span())

    drivers = {}
    loads = {}
    for name, (cell, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "QN", "Q", "CON", "SN", "H", "L"):
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    def canonical(net):
        """The net behind buffers and inverters, and the parity of inverters."""
        parity = 0
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return net, parity
            cell, pins, _ = instances[driver]
            if cell.startswith("BUF"):
                net = pins["A"]
            elif cell.startswith("INV"):
                net = pins["A"]
                parity ^= 1
            else:
                return net, parity
        fail(f"{net}: buffer chain too deep")

    cuts = []
    boxes = []
    for name, (cell, pins, span) in sorted(instances.items()):
        if cell not in wrappers:
            continue
        if not name.endswith(".u_mem"):
            fail(f"{name}: a memory outside a wrapper")
        wrapper = name[: -len(".u_mem")]
        gate_name = f"{wrapper}.u_clock_gate.u_icg"
        if gate_name not in instances:
            fail(f"{name}: no clock gate {gate_name}")
        gate_cell, gate_pins, gate_span = instances[gate_name]
        if not gate_cell.startswith("ICG"):
            fail(f"{gate_name}: {gate_cell} is no clock gate")
        # From the gate's output to the memory's clock pin through clock
        # buffers, each of which drives the next alone
        net = gate_pins["GCLK"]
        buffers = []
        while loads.get(net) != [(name, "clk")]:
            following = loads.get(net, [])
            if len(following) != 1 or following[0][1] != "A" or not instances[following[0][0]][0].startswith("BUF"):
                fail(f"{gate_name}: its output is not the clock of {name} alone")
            if len(buffers) == 8:
                fail(f"{gate_name}: more than 8 buffers to the clock of {name}")
            buffers.append(following[0][0])
            net = instances[following[0][0]][1]["Y"]
        if pins["clk"] != net:
            fail(f"{gate_name}: its output is not the clock of {name} alone")
        if canonical(gate_pins["ENA"]) != canonical(pins["ce_in"]):
            fail(f"{gate_name}: enable {gate_pins['ENA']} is not {name}'s ce_in {pins['ce_in']}")
        ports = [f".{PINS['clk']}({gate_pins['CLK']})"]
        for pin in ("ce_in", "we_in", "addr_in", "wd_in", "rd_out"):
            ports.append(f".{PINS[pin]}({pins[pin]})")
        boxes.append(f" {wrappers[cell]} \\{wrapper}  ({', '.join(ports)});\n")
        cuts += [span, gate_span] + [instances[buffer][2] for buffer in buffers]

    if not boxes:
        fail("no memory found")
    cuts.sort()
    pieces = []
    position = 0
    for start, end in cuts:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    folded = "".join(pieces)
    end = folded.rfind("endmodule")
    folded = folded[:end] + "".join(boxes) + folded[end:]
    open(target, "w").write(folded)
    print(f"FOLD: {len(boxes)} memories with their clock gates")


if __name__ == "__main__":
    main()
