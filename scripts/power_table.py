#!/usr/bin/env python3
"""Power of one sign-off power run by class, by unit and by clock gate.

Reads a sign-off report folder (report.json, power/instances.tsv and
activity/activity.tcl), the final netlist that the run judged and the slow
Liberty files, and writes a reStructuredText record that says it was
generated, from what, and by which command.

A register, clock gate or SRAM belongs to the unit that its name gives. A
logic cell or buffer in the data paths takes the units of the registers,
clock gate enables and SRAM inputs whose fan-in cone holds it, in equal
shares; the output ports count as the ports' unit. Cells on clock nets
between the clock ports and the sinks are the clock tree. The enable rate of
a clock gate is its GCLK toggle count over its CLK toggle count in the
workload, which is the fraction of clock cycles whose edge it passes.
"""
import argparse
import collections
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_mix  # noqa: E402

# The first pattern that matches a name gives its unit.
UNITS = [
    (r"^g_lane\[(\d)\]\.u_lane\.(u_angle_pipeline|u_time_gate|u_track_sets)\.", "lane {0} stages"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_histogram_update\.", "lane {0} bank update"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_peak_finder\.", "lane {0} peak finder"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_result_queue\.", "lane {0} result queue"),
    (r"^g_lane\[(\d)\]\.u_lane\.u_bank[01]\.u_macro$", "lane {0} SRAM macros"),
    (r"^u_hit_input\.", "ports: hit input"),
    (r"^u_track_input\.", "ports: track input"),
    (r"^u_result_output\.", "ports: result output"),
    (r"^u_axi_slave\.", "ports: AXI slave"),
    (r"^u_register_file\.", "register file"),
    (r"^u_reset_control\.", "reset control"),
    (r"^scan_lockup_\d+$", "scan lockup latches"),
]
CLOCK_TREE = "clock-tree buffers"
SPARES = "spares, fill, taps and antenna cells"
UNREACHED = "logic reached by no register, gate or port"


def unit_of(name):
    for pattern, unit in UNITS:
        found = re.search(pattern, name)
        if found:
            return unit.format(*found.groups())
    return None


def order(unit):
    keys = [u for _, u in UNITS]
    base = re.sub(r"\d", "{0}", unit)
    lane = re.search(r"lane (\d)", unit)
    if base in keys:
        return (0 if lane else 1, int(lane.group(1)) if lane else 0, keys.index(base))
    return (2, 0, [CLOCK_TREE, SPARES, UNREACHED].index(unit) if unit in (CLOCK_TREE, SPARES, UNREACHED) else 9)


def read_activity(path):
    activity = {}
    line_form = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for line in file:
            found = line_form.match(line.strip())
            if found:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        sys.exit(f"power_table: no activity lines in {path}")
    return activity


def read_instances(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_table: {path} has an unknown header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_table: {path} line {number} has {len(fields)} fields")
            power[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
    return power


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="a sign-off report folder, such as build/signoff/angle_engine")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--source", required=True, help="the run and commit that made the report")
    parser.add_argument("--command", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.report, "report.json")) as file:
        figures = json.load(file)["figures"]
    power = read_instances(os.path.join(arguments.report, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.report, "activity", "activity.tcl"))

    cells = {}
    for lib in arguments.lib:
        cells.update(cell_mix.read_liberty(lib))
    kinds = {name: cell_mix.kind_of(name, cell) for name, cell in cells.items()}
    ports, instances, aliases = cell_mix.read_netlist(arguments.netlist)
    with open(arguments.netlist, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    driver = {}
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(instances):
        if master not in cells:
            sys.exit(f"power_table: no Liberty cell {master} ({name})")
        for pin, nets in pins.items():
            direction = cells[master]["pins"].get(pin, {}).get("direction")
            for net in nets:
                net = resolve(net)
                if net is None:
                    continue
                if direction == "output":
                    driver[net] = index
                elif direction == "input":
                    loads[net].append((index, pin))

    # CLOCK TREE: from each clock port through buffers, inverters and gates.
    clock_cells = set()
    gate_sinks = collections.defaultdict(list)
    stack = [(resolve(port), None) for port in ("clk", "aclk") if port in ports]
    seen = set()
    while stack:
        net, gate = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in loads[net]:
            master, name, pins = instances[index]
            kind = kinds[master]
            if kind in ("buffer", "logic") and not name.startswith("spare_"):
                clock_cells.add(index)
                for out_pin, nets in pins.items():
                    if cells[master]["pins"][out_pin]["direction"] == "output":
                        stack += [(resolve(n), gate) for n in nets]
            elif kind == "clock gate" and pin == "CLK":
                for out_pin, nets in pins.items():
                    if cells[master]["pins"][out_pin]["direction"] == "output":
                        stack += [(resolve(n), index) for n in nets]
            elif kind in ("register", "latch", "SRAM") and cells[master]["pins"][pin].get("clock") == "true":
                gate_sinks[gate].append(index)

    # DATA CONES: each logic cell's share among the units that reach it.
    reach = collections.defaultdict(set)
    drivers = driver_pins(driver)
    for index, (master, name, pins) in enumerate(instances):
        kind = kinds[master]
        if kind not in ("register", "latch", "clock gate", "SRAM") or name.startswith("spare_"):
            continue
        unit = unit_of(name)
        if unit is None:
            sys.exit(f"power_table: {kind} {name} belongs to no listed unit")
        data, other, _ = cell_mix.inputs_of(kind, cells[master], pins)
        for cell in cell_mix.trace(data + other, aliases, drivers, instances, cells, kinds):
            reach[cell].add(unit)
    outputs = [bit for bit, direction in ports.items() if direction == "output"]
    for cell in cell_mix.trace(outputs, aliases, drivers, instances, cells, kinds):
        if not reach[cell]:
            reach[cell].add("ports: output cones")

    by_unit = collections.defaultdict(lambda: [0, [0.0, 0.0, 0.0, 0.0]])
    missing = 0
    for index, (master, name, pins) in enumerate(instances):
        entry = power.get(name)
        if entry is None:
            missing += 1
            continue
        kind = kinds[master]
        values = entry[1]
        if index in clock_cells:
            shares = {CLOCK_TREE: 1.0}
        elif name.startswith("spare_") or kind in ("filler", "tie") or master.startswith(("sg13g2_antenna", "sg13g2_fill", "sg13g2_decap")):
            shares = {SPARES: 1.0}
        elif kind in ("register", "latch", "clock gate", "SRAM"):
            shares = {unit_of(name): 1.0}
        elif reach[index]:
            shares = {unit: 1.0 / len(reach[index]) for unit in reach[index]}
        else:
            shares = {UNREACHED: 1.0}
        for unit, share in shares.items():
            by_unit[unit][0] += share
            for k in range(4):
                by_unit[unit][1][k] += share * values[k]
    if missing:
        sys.exit(f"power_table: {missing} netlist instances have no row in instances.tsv")
    table_total = sum(values[1][3] for values in by_unit.values())

    lines = [arguments.title, "=" * len(arguments.title), "",
             f"Generated by ``scripts/power_table.py`` (``{arguments.command}``); do not edit.",
             f"Source: {arguments.source}. Netlist sha256 {digest[:16]}.", ""]
    lines += ["Classes", "~~~~~~~", "",
              "The sign-off figures of the power run, in mW.", ""]
    rows = [[key.replace("_power_mw", "").replace("power_mw", "total"), f"{figures[key]:.3f}"]
            for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                        "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
            if key in figures]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"):
        if key not in figures:
            sys.exit(f"power_table: report.json has no figure {key}")
    rows.append(["workload length (ns)", f"{figures['workload_ns']:.0f}"])
    lines += cell_mix.table(["Class", "mW"], rows)

    lines += ["Units", "~~~~~", "",
              "Instance power from ``power/instances.tsv``, in mW; logic is shared among the units whose "
              f"registers it feeds. The rows add up to {table_total * 1e3:.3f} mW against the run's "
              f"{figures['power_mw']:.3f} mW.", ""]
    rows = []
    for unit in sorted(by_unit, key=order):
        count, values = by_unit[unit]
        rows.append([unit, f"{count:.0f}", mw(values[0]), mw(values[1]), mw(values[2]), mw(values[3]),
                     f"{100 * values[3] / table_total:.1f}"])
    lines += cell_mix.table(["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "%"], rows)

    lines += ["Clock gates", "~~~~~~~~~~~", "",
              "Enable rate: the gate's GCLK pulses over its CLK pulses in the workload. Sinks: registers, "
              "latches and SRAM clock pins behind the gate, through its subtree. Their power is the "
              "sinks' own, in mW.", ""]
    rows = []
    ungated = gate_sinks.get(None, [])
    for gate in sorted((g for g in gate_sinks if g is not None), key=lambda g: instances[g][1]):
        name = instances[gate][1]
        base = name[:-len(".u_cell")] if name.endswith(".u_cell") else name
        clock = activity.get(f"{name}.CLK")
        gated = activity.get(f"{name}.GCLK")
        if clock is None or gated is None or clock[0] == 0:
            sys.exit(f"power_table: no workload activity on the clock pins of {name}")
        sinks = gate_sinks[gate]
        sink_power = sum(power[instances[s][1]][1][3] for s in sinks)
        rows.append([base, f"{gated[0] / clock[0]:.3f}", str(len(sinks)), mw(sink_power)])
    rows.append(["(no gate)", "1.000", str(len(ungated)), mw(sum(power[instances[s][1]][1][3] for s in ungated))])
    lines += cell_mix.table(["Gate", "Enable rate", "Sinks", "Sink power"], rows)

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines))
    print(f"power_table: {len(instances)} instances, {len(clock_cells)} clock-tree cells, "
          f"{len(gate_sinks) - (1 if None in gate_sinks else 0)} clock gates, {len(ungated)} ungated sinks; "
          f"wrote {arguments.output}")


def driver_pins(driver):
    return {net: (index, None) for net, index in driver.items()}


if __name__ == "__main__":
    main()
