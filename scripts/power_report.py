#!/usr/bin/env python3
# ============================================================================
# power_report.py
# Power of one level by group, unit and cause
# ============================================================================

"""Reads a sign-off run's power check (power/instances.tsv, activity,
report.json), the level's netlist and the clock-net table of clock_nets.tcl,
and prints the tables of a power analysis record in reStructuredText.

    power_report.py RUN_DIR CLOCK_NETS.tsv --limits LIMITS.toml [--partition RUN_DIR]

The memories' fixed figures come from the limits' [power] macro_mw, and a
partition counts with the power of its own run. The clock rate is the run's
clk period from report.json, which must be the limits' functional period of
clk, so that a run is never read against another grade's limits.

Every group sum is compared with the figure of report.json, and any line or
pin that can't be read stops the script with exit status 1.
"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

SUPPLY_V = 0.7
FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE_CELL = re.compile(r"^ICG")
MEMORY_CELL = re.compile(r"^fakeram")
PARTITION_CELL = re.compile(r"^lrp_part$")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"POWER REPORT: FAIL, {message}")
    sys.exit(1)


def read_report(run):
    try:
        with open(f"{run}/report.json") as report:
            return json.load(report)
    except (OSError, ValueError) as error:
        fail(f"{run}/report.json: {error}")


def clock_period_ns(report, run, limits):
    """The run's clk period, checked against the limits' functional one."""
    period = report.get("figures", {}).get("period_clk_ns")
    if not isinstance(period, (int, float)) or period <= 0:
        fail(f"{run}/report.json: no clk period")
    limit = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
             if "clk" in clock.get("name", []) and "func" in clock.get("modes", [])]
    if len(limit) != 1:
        fail("the limits hold no single functional period of clk")
    if abs(limit[0] - period) > 0.0005:
        fail(f"{run} ran clk at {period} ns, the limits at {limit[0]} ns")
    return period


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: unreadable power")
            rows.append((name, cell, internal, switching, leakage, total))
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("foreach "):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: unread line")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_netlist(path):
    """Instance -> {pin: net} of a flat gate-level netlist."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
            connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        pins[name] = (cell, connections)
    return pins


def read_clock_nets(path):
    nets = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["net", "driver", "cell", "loads", "pin_ff", "wire_ff"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            nets.append((fields[0], fields[1], fields[2], int(fields[3]), float(fields[4]), float(fields[5])))
    return nets


def unit_of(name):
    """The RTL unit of a cell: its first instance level, indices folded."""
    if "." in name:
        return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])
    return None


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("clock_nets")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--partition", help="the partition's own sign-off run")
    options = parser.parse_args()

    with open(options.limits, "rb") as limits:
        limits = tomllib.load(limits)
    fixed = dict(limits.get("power", {}).get("macro_mw", {}))
    report = read_report(options.run)
    period_ns = clock_period_ns(report, options.run, limits)
    clock_hz = 1e9 / period_ns
    if options.partition:
        part_report = read_report(options.partition)
        part_period_ns = part_report.get("figures", {}).get("period_clk_ns")
        if part_period_ns != period_ns:
            fail(f"{options.partition} ran clk at {part_period_ns} ns, {options.run} at {period_ns} ns")
        fixed["lrp_part"] = part_report["checks"]["power"]["figures"]["power_mw"]["value"]

    figures = {name: item["value"] for name, item in report["checks"]["power"]["figures"].items()}
    rows = read_instances(f"{options.run}/power/instances.tsv")
    activity = read_activity(f"{options.run}/activity/activity.tcl")
    netlist = read_netlist(f"{options.run}/layout/final.v")
    clock_nets = read_clock_nets(options.clock_nets)
    clock_rate = activity.get("clk", (0, 0))[0]
    if clock_rate <= 0:
        fail("no activity on clk")

    # Clock network: the drivers of clock nets, as the power check counts them
    clock_drivers = {driver for _, driver, _, _, _, _ in clock_nets}

    # ------------------------------------------------------------------
    # Groups
    # ------------------------------------------------------------------
    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    memory_cells = defaultdict(int)
    for name, cell, internal, switching, leakage, total in rows:
        if PARTITION_CELL.match(cell):
            group = "partitions"
            memory_cells[cell] += 1
        elif MEMORY_CELL.match(cell):
            group = "memories"
            memory_cells[cell] += 1
        elif name in clock_drivers or GATE_CELL.match(cell):
            group = "clock tree"
        elif FLOP_CELL.match(cell):
            group = "registers"
        else:
            group = "combinational"
        entry = groups[group]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += 1
    fixed_mw = sum(fixed.get(cell, 0.0) * count for cell, count in memory_cells.items())
    checks = [("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
              ("combinational", "combinational_power_mw")]
    for group, figure in checks:
        ours = sum(groups[group][:3])
        if abs(ours - figures[figure]) > 0.005 * max(figures[figure], 0.01):
            fail(f"{group}: {ours:.4f} mW here, {figures[figure]:.4f} mW in report.json")
    memory_liberty = sum(groups["memories"][:3])
    missing = [cell for cell in memory_cells if cell not in fixed]
    if missing:
        fail(f"no --fixed figure for {', '.join(missing)}")
    if abs(memory_liberty + fixed_mw - figures["macro_power_mw"]) > 0.005 * figures["macro_power_mw"] + 0.001:
        fail(f"memories: {memory_liberty + fixed_mw:.4f} mW here, {figures['macro_power_mw']:.4f} in report.json")
    group_rows = []
    for group in ("clock tree", "registers", "combinational", "memories"):
        internal, switching, leakage, count = groups[group]
        group_rows.append([group, count, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage)])
    for cell, count in sorted(memory_cells.items()):
        label = "partitions, own runs" if PARTITION_CELL.match(cell) else "memories, fixed figure"
        group_rows.append([label, count, "", "", "", mw(fixed[cell] * count)])
    own = sum(sum(groups[group][:3]) for group in ("clock tree", "registers", "combinational", "memories")) + fixed_mw
    group_rows.append(["all", "", "", "", "", mw(own)])
    table(f"Power by group at TT on the workload, clk at {period_ns} ns, mW "
          f"(power check total {figures['power_mw']:.3f} mW)",
          ["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], group_rows)

    # ------------------------------------------------------------------
    # Units: cells with a hierarchical name, and flow cells by the unit of
    # the register or memory that their output reaches first
    # ------------------------------------------------------------------
    driver_of = {}
    loads_of = defaultdict(list)
    output_pins = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
    for name, (cell, connections) in netlist.items():
        for pin, net in connections.items():
            if pin in output_pins:
                driver_of[net] = name
            else:
                loads_of[net].append(name)
    unit_cache = {}

    def reach(name):
        if name in unit_cache:
            return unit_cache[name]
        unit_cache[name] = "(no unit)"
        frontier = [name]
        seen = {name}
        for _ in range(12):
            found = defaultdict(int)
            following = []
            for current in frontier:
                cell, connections = netlist.get(current, ("", {}))
                for pin, net in connections.items():
                    if pin not in output_pins:
                        continue
                    for load in loads_of.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        unit = unit_of(load)
                        load_cell = netlist[load][0]
                        if FLOP_CELL.match(load_cell) or MEMORY_CELL.match(load_cell) or GATE_CELL.match(load_cell):
                            found[unit or "level's own registers"] += 1
                        elif unit:
                            found[unit] += 1
                        else:
                            following.append(load)
            if found:
                unit_cache[name] = max(found, key=found.get)
                return unit_cache[name]
            frontier = following
            if not frontier:
                break
        return unit_cache[name]

    units = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, cell, internal, switching, leakage, total in rows:
        if cell.startswith(("FILLER", "DECAP", "TAPCELL")) or PARTITION_CELL.match(cell):
            continue
        if name in clock_drivers or GATE_CELL.match(cell) and unit_of(name) is None:
            unit = "clock tree"
        elif unit_of(name):
            unit = unit_of(name)
        elif FLOP_CELL.match(cell):
            unit = "level's own registers"
        elif name not in netlist:
            fail(f"{name} is not in the netlist")
        else:
            unit = reach(name)
        entry = units[unit]
        entry[0] += internal
        entry[1] += switching
        entry[2] += leakage
        entry[3] += 1
    unit_rows = []
    for unit, (internal, switching, leakage, count) in sorted(units.items(), key=lambda item: -sum(item[1][:3])):
        unit_rows.append([unit, count, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage)])
    table("Power by unit, mW (memories' fixed figures left out; flow cells go to the unit their output reaches)",
          ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total"], unit_rows)

    # ------------------------------------------------------------------
    # Memories: clock pin and idle pins
    # ------------------------------------------------------------------
    memory_rows = []
    saving = 0.0
    for name, cell, internal, switching, leakage, total in rows:
        if not MEMORY_CELL.match(cell):
            continue
        clock = activity.get(f"{name}.clk")
        enable = activity.get(f"{name}.ce_in")
        if clock is None or enable is None:
            fail(f"{name}: no activity on clk or ce_in")
        duty = enable[1]
        idle_toggles = 0.0
        for pin_name in ("we_in",) + tuple(f"addr_in[{bit}]" for bit in range(8)) + tuple(f"wd_in[{bit}]" for bit in range(64)):
            pin = activity.get(f"{name}.{pin_name}")
            if pin:
                idle_toggles += pin[0] * (1 - duty)
        edges = clock[0] / 2 / clock_hz
        predicted = internal * max(0.0, 1 - duty / edges) if edges > 0 else 0.0
        saving += predicted
        memory_rows.append([name, f"{edges:.3f}", f"{duty:.3f}", f"{enable[0] / clock_hz:.3f}",
                            mw(internal), f"{idle_toggles / clock_hz:.1f}", mw(predicted)])
    if memory_rows:
        table("Memories: clock edges a cycle, ce duty and toggles a cycle, Liberty internal power, input-pin "
              "toggles a cycle on idle cycles (if independent of ce), and what gating its clock by ce would still save",
              ["Memory", "Edges", "ce duty", "ce toggles", "Internal", "Idle toggles", "Gating saves"], memory_rows)
        print(f"Predicted saving of memory clock gating: {saving:.2f} mW before the gates' own power.")
        print()

    # ------------------------------------------------------------------
    # Registers: clocked cycles on which they keep their value
    # ------------------------------------------------------------------
    register_units = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        if not FLOP_CELL.match(cell):
            continue
        clock_pin = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN") or activity.get(f"{name}.Q")
        if clock_pin is None or output is None:
            fail(f"{name}: no activity on its clock or output")
        unit = unit_of(name) or "level's own registers"
        entry = register_units[unit]
        entry[0] += 1
        clocked = clock_pin[0] / 2
        if clocked < 0.999 * clock_rate / 2:
            entry[1] += 1
        kept = 1 - min(1.0, output[0] / clocked) if clocked > 0 else 1.0
        entry[2] += kept
        entry[3] += internal
        entry[4] += internal * kept
    register_rows = []
    for unit, (count, gated, kept, internal, idle) in sorted(register_units.items(), key=lambda item: -item[1][3]):
        register_rows.append([unit, count, f"{100 * gated / count:.0f}", f"{100 * kept / count:.0f}", mw(internal), mw(idle)])
    table("Registers by unit: count, share behind a clock gate, mean share of clocked cycles that keep the value, "
          "internal power, and the internal power on those cycles (the bound of any further gating)",
          ["Unit", "Registers", "Gated %", "Kept %", "Internal", "On kept cycles"], register_rows)

    gate_rows = []
    for name, (cell, connections) in sorted(netlist.items()):
        if not GATE_CELL.match(cell):
            continue
        enable = activity.get(f"{name}.ENA")
        gated = activity.get(f"{name}.GCLK")
        if enable is None or gated is None:
            fail(f"{name}: no activity on ENA or GCLK")
        gate_rows.append([name, cell, f"{enable[1]:.3f}", f"{gated[0] / clock_rate:.3f}"])
    table("Clock gates: enable duty and gated clock edges against the clock's",
          ["Gate", "Cell", "Enable duty", "Edges"], gate_rows)

    # ------------------------------------------------------------------
    # Clock tree
    # ------------------------------------------------------------------
    by_cell = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    power_of = {name: (internal, switching, leakage) for name, _, internal, switching, leakage, _ in rows}
    for net, driver, cell, loads, pin_ff, wire_ff in clock_nets:
        entry = by_cell[cell]
        entry[0] += 1
        entry[1] += loads
        entry[2] += pin_ff
        entry[3] += wire_ff
        entry[4] += sum(power_of.get(driver, (0, 0, 0)))
    tree_rows = [[cell, count, loads, f"{pin:.0f}", f"{wire:.0f}", mw(power)]
                 for cell, (count, loads, pin, wire, power) in sorted(by_cell.items())]
    totals = [sum(entry[i] for entry in by_cell.values()) for i in range(5)]
    tree_rows.append(["all", totals[0], totals[1], f"{totals[2]:.0f}", f"{totals[3]:.0f}", mw(totals[4])])
    table("Clock tree by driving cell: nets, loads, pin and wire capacitance (fF) and the drivers' power",
          ["Cell", "Nets", "Loads", "Pin fF", "Wire fF", "Power"], tree_rows)
    switched = (totals[2] + totals[3]) * 1e-15 * SUPPLY_V ** 2 * clock_hz * 1e3
    print(f"Clock-tree capacitance switched every cycle: {totals[2] + totals[3]:.0f} fF, "
          f"{switched:.2f} mW at {SUPPLY_V} V, if every net ran ungated.")
    print()

    # ------------------------------------------------------------------
    # Leakage by threshold voltage
    # ------------------------------------------------------------------
    leakage_vt = defaultdict(lambda: [0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        match = VT.search(cell)
        if match and not cell.startswith(("FILLER", "TAPCELL")):
            entry = leakage_vt[match.group(1)]
            entry[0] += 1
            entry[1] += leakage
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    table("Leakage of the kit's cells by threshold voltage (decaps included), mW",
          ["Vt", "Cells", "Leakage"], [[names[vt], count, mw(value)] for vt, (count, value) in sorted(leakage_vt.items())])


if __name__ == "__main__":
    main()
