#!/usr/bin/env python3
import argparse
import collections
import hashlib
import re
import sys

# UNITS
# The first pattern that matches a register's name gives its side, so the
# datapath parts of the peak finder and the result queue come before the units
# that hold them.
UNIT_SIDES = [
    (r"\.u_angle_pipeline\.", "angle pipeline", "datapath"),
    (r"\.u_track_sets\.", "track sets", "datapath"),
    (r"\.u_peak_finder\.g_slice\[", "peak finder g_slice", "datapath"),
    (r"\.u_result_queue\.g_entry\[", "result queue g_entry", "datapath"),
    (r"\.u_time_gate\.", "time gate", "control"),
    (r"\.u_histogram_update\.", "histogram and bank update", "control"),
    (r"\.u_peak_finder\.", "peak finder", "control"),
    (r"\.u_result_queue\.", "result queue", "control"),
    (r"^u_result_output\.", "result output", "control"),
    (r"^u_hit_input\.", "hit input", "control"),
    (r"^u_track_input\.", "track input", "control"),
    (r"^u_register_file\.", "register file", "control"),
    (r"^u_axi_slave\.", "AXI slave", "control"),
    (r"^u_reset_control\.", "reset control", "control"),
    (r"^scan_lockup_\d+$", "scan lockup latches", "control"),
    (r"\.u_bank[01]\.u_macro$", "SRAM inputs", "control"),
]

SIDES = ("control", "datapath", "reset and scan", "clock trees")


def unit_of(name):
    for pattern, unit, side in UNIT_SIDES:
        if re.search(pattern, name):
            return unit, side
    return None, None


# LIBERTY
def read_liberty(path):
    cells = {}
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    group = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    with open(path) as file:
        for line in file:
            opened = group.match(line)
            if opened:
                kind, name = opened.groups()
                if kind == "cell" and cell is None:
                    cell = {"pins": {}, "state": None}
                    cells[name.strip()] = cell
                    cell_depth = depth + 1
                elif cell is not None and depth == cell_depth and kind in ("pin", "bus"):
                    pin = {"direction": None, "function": None, "clock": "false"}
                    cell["pins"][name.strip()] = pin
                    pin_depth = depth + 1
                elif cell is not None and depth == cell_depth and kind in ("ff", "latch", "statetable", "memory"):
                    cell["state"] = cell["state"] or kind
            elif cell is not None:
                found = attribute.match(line)
                if found:
                    key, value = found.groups()
                    if key == "clock_gating_integrated_cell" and depth == cell_depth:
                        cell["state"] = "clock gate"
                    elif pin is not None and depth == pin_depth and key in ("direction", "function", "clock"):
                        pin[key] = value.strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
    return cells


def kind_of(name, cell):
    if cell["state"] == "clock gate":
        return "clock gate"
    if cell["state"] == "memory":
        return "SRAM"
    if cell["state"] == "ff":
        return "register"
    if cell["state"] in ("latch", "statetable"):
        return "latch"
    inputs = {pin for pin, value in cell["pins"].items() if value["direction"] == "input"}
    functions = [value["function"] for value in cell["pins"].values() if value["direction"] == "output"]
    if not functions:
        return "filler"
    if all(function in ("0", "1") for function in functions):
        return "tie"
    if all(function in inputs for function in functions):
        return "delay cell" if "dly" in name else "buffer"
    if None in functions:
        raise ValueError(f"{name} has an output without a function")
    return "logic"


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},.;:=#])|(\S)")


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark, other = match.groups()
        if other:
            raise ValueError(f"unexpected character {other!r} in the netlist")
        if escaped:
            yield ("name", escaped)
        elif word:
            yield ("name", word)
        elif constant:
            yield ("constant", constant)
        elif number:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Statement:
    def __init__(self, tokens):
        self.tokens = tokens
        self.at = 0

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise ValueError(f"expected {value or kind}, found {token[1]!r} in: {self.text()}")
        self.at += 1
        return token[1]

    def text(self):
        return " ".join(value for _, value in self.tokens)[:200]


def read_range(statement):
    if statement.peek() != ("mark", "["):
        return None
    statement.take("mark", "[")
    high = int(statement.take("number"))
    statement.take("mark", ":")
    low = int(statement.take("number"))
    statement.take("mark", "]")
    return high, low


def read_nets(statement, vectors):
    if statement.peek() == ("mark", "{"):
        statement.take("mark", "{")
        nets = read_nets(statement, vectors)
        while statement.peek() == ("mark", ","):
            statement.take("mark", ",")
            nets += read_nets(statement, vectors)
        statement.take("mark", "}")
        return nets
    if statement.peek()[0] == "constant":
        statement.take()
        return [None]
    if statement.peek() == ("mark", ")"):
        return []
    name = statement.take("name")
    if statement.peek() == ("mark", "["):
        statement.take("mark", "[")
        bit = statement.take("number")
        statement.take("mark", "]")
        return [f"{name}[{bit}]"]
    if name in vectors:
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = []
    current = []
    for token in tokens_of(text):
        current.append(token)
        if token == ("mark", ";"):
            statements.append(Statement(current))
            current = []
    if [value for _, value in current] not in ([], ["endmodule"]):
        raise ValueError("the netlist ends inside a statement")

    ports = {}
    vectors = {}
    instances = []
    aliases = {}
    modules = 0
    for statement in statements:
        head = statement.peek()[1]
        if head == "endmodule":
            statement.take()
            head = statement.peek()[1]
        if head == "module":
            modules += 1
            continue
        if head in ("input", "output", "inout", "wire"):
            statement.take()
            span = read_range(statement)
            names = [statement.take("name")]
            while statement.peek() == ("mark", ","):
                statement.take("mark", ",")
                names.append(statement.take("name"))
            statement.take("mark", ";")
            for name in names:
                if span:
                    vectors[name] = span
                if head != "wire":
                    high, low = span or (None, None)
                    bits = [name] if span is None else [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    for bit in bits:
                        ports[bit] = head
            continue
        if head == "assign":
            statement.take()
            left = read_nets(statement, vectors)
            statement.take("mark", "=")
            right = read_nets(statement, vectors)
            statement.take("mark", ";")
            if len(left) != len(right):
                raise ValueError(f"assign of unequal widths: {statement.text()}")
            aliases.update(zip(left, right))
            continue
        master = statement.take("name")
        name = statement.take("name")
        statement.take("mark", "(")
        pins = {}
        while statement.peek() != ("mark", ")"):
            statement.take("mark", ".")
            pin = statement.take("name")
            statement.take("mark", "(")
            pins[pin] = read_nets(statement, vectors)
            statement.take("mark", ")")
            if statement.peek() == ("mark", ","):
                statement.take("mark", ",")
        statement.take("mark", ")")
        statement.take("mark", ";")
        instances.append((master, name, pins))
    if modules != 1:
        raise ValueError(f"the netlist holds {modules} modules, not one flat module")
    return ports, instances, aliases


# CONES
def trace(starts, aliases, driver, instances, cells, kinds):
    reached = set()
    seen = set()
    stack = list(starts)
    while stack:
        net = stack.pop()
        while net in aliases:
            net = aliases[net]
        if net is None or net in seen:
            continue
        seen.add(net)
        if net not in driver:
            continue
        index, _ = driver[net]
        master, _, pins = instances[index]
        if kinds[master] not in ("logic", "buffer", "delay cell"):
            continue
        if index in reached:
            continue
        reached.add(index)
        for pin, nets in pins.items():
            if cells[master]["pins"][pin]["direction"] == "input":
                stack += nets
    return reached


# A sequential cell's data inputs are its D, a clock gate's enable or an
# SRAM's inputs; its other inputs but the clocks are resets and scan pins.
def inputs_of(kind, cell, pins):
    data = []
    other = []
    clocks = []
    for pin, nets in pins.items():
        value = cell["pins"].get(pin, {})
        if value.get("direction") != "input":
            continue
        if value.get("clock") == "true":
            clocks += nets
        elif pin == "D" or (kind == "clock gate" and pin == "GATE") or kind == "SRAM":
            data += nets
        else:
            other += nets
    return data, other, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--layout-log", help="the stage log that names the netlist's sha256")
    parser.add_argument("--source", required=True, help="the run and commit that built the netlist")
    parser.add_argument("--command", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    cells = {}
    for lib in arguments.lib:
        cells.update(read_liberty(lib))
    kinds = {name: kind_of(name, cell) for name, cell in cells.items()}
    ports, instances, aliases = read_netlist(arguments.netlist)

    with open(arguments.netlist, "rb") as file:
        digest = hashlib.sha256(file.read()).hexdigest()
    if arguments.layout_log:
        with open(arguments.layout_log) as file:
            if f"sha256={digest}" not in file.read():
                sys.exit(f"cell_mix: {arguments.layout_log} names no netlist of sha256 {digest}")

    # Drivers and endpoints
    driver = {}
    starts = {side: [] for side in SIDES}
    endpoint_count = collections.Counter()
    sram_inputs = []
    unknown = [master for master, _, _ in instances if master not in cells]
    if unknown:
        sys.exit(f"cell_mix: no Liberty cell for {len(unknown)} instances, such as {unknown[0]}")
    for index, (master, name, pins) in enumerate(instances):
        cell = cells[master]
        for pin, nets in pins.items():
            if pin not in cell["pins"]:
                sys.exit(f"cell_mix: {master} has no pin {pin} ({name})")
            if cell["pins"][pin]["direction"] == "output":
                for net in nets:
                    if net is None:
                        continue
                    if net in driver:
                        sys.exit(f"cell_mix: net {net} has two drivers")
                    driver[net] = (index, pin)
        if kinds[master] not in ("register", "latch", "clock gate", "SRAM"):
            continue
        # Spare flip-flops start no cone: their inputs are ties of their group.
        if name.startswith("spare_"):
            continue
        unit, side = unit_of(name)
        if side is None:
            sys.exit(f"cell_mix: register {name} belongs to no listed unit")
        data, other, clocks = inputs_of(kinds[master], cell, pins)
        if not data:
            sys.exit(f"cell_mix: {master} {name} has no data input")
        starts[side] += data
        if kinds[master] == "SRAM":
            sram_inputs += data
        starts["reset and scan"] += other
        starts["clock trees"] += clocks
        endpoint_count[(side, unit)] += 1
    outputs = [bit for bit, direction in ports.items() if direction == "output"]
    starts["control"] += outputs
    endpoint_count[("control", "output ports")] = len(outputs)

    # Trace back through logic, buffers and delay cells
    reached = {side: trace(starts[side], aliases, driver, instances, cells, kinds) for side in SIDES}
    sram_nets = set(sram_inputs)
    sram_free = [net for net in starts["control"] if net not in sram_nets]
    sram_only = sum(1 for index in reached["control"] - trace(sram_free, aliases, driver, instances, cells, kinds)
                    if kinds[instances[index][0]] == "logic")

    # Counts
    # A cell goes to the first class whose trace reached it.
    by_master = collections.Counter(master for master, _, _ in instances)
    classes = SIDES + ("none",)
    counts = {name: collections.Counter() for name in classes}
    for index, (master, _, _) in enumerate(instances):
        if kinds[master] == "logic":
            name = next((side for side in SIDES if index in reached[side]), "none")
            counts[name][master] += 1
    traced = collections.Counter(instances[index][0] for index in reached["control"])

    write_record(arguments, digest, by_master, kinds, counts, traced, endpoint_count, sram_only)
    totals = {name: sum(counts[name].values()) for name in classes}
    print(f"cell_mix: {sum(totals.values())} logic cells, {totals['control']} in control cones, "
          f"{totals['datapath']} in datapath cones alone, {totals['reset and scan']} on reset and scan "
          f"pins alone, {totals['clock trees']} in clock trees, {totals['none']} reached by no trace; "
          f"wrote {arguments.output}")


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}".rstrip() for value in row[1:]]
    return lines + [""]


def drive_of(master):
    found = re.search(r"_(\d+)$", master)
    return int(found.group(1)) if found else None


# RECORD
def write_record(arguments, digest, by_master, kinds, counts, traced, endpoint_count, sram_only):
    control = counts["control"]
    control_total = sum(control.values())
    logic = sorted((m for m in by_master if kinds[m] == "logic"), key=lambda m: (-by_master[m], m))
    lines = ["Cell mix of the final netlist", "=============================", ""]
    lines += [
        f"This record is generated by ``{arguments.command}`` (``scripts/cell_mix.py``) from "
        f"``{arguments.netlist}`` (sha256 ``{digest[:16]}``), {arguments.source}.",
        "",
        "Every register's D input, every latch's D input, every clock gate's enable, every SRAM input "
        "other than the clocks and every output port is traced back through logic cells, buffers and "
        "delay cells. The trace stops at registers, latches, clock gates, SRAMs, ties and input ports. "
        "A logic cell counts as control if it feeds a control register or an output port, and as datapath "
        "if it feeds datapath registers alone. The SRAMs count as control, because their addresses, "
        "data and enables come from the histogram update and the peak finder's scan. "
        f"Of the logic cells in control cones, {sram_only} reach no control endpoint but the SRAMs. Cells that reach "
        "only resets and scan pins (``RESET_B``, ``SCD``, ``SCE``) or only clock pins are counted on their own.",
        "",
        "Logic cells by cone",
        "-------------------",
        "",
        "Share is the type's part of the control cones.",
        "",
    ]
    rows = []
    for master in logic + [None]:
        row = [f"``{master}``" if master else "All logic cells"]
        values = {name: (counts[name][master] if master else sum(counts[name].values())) for name in counts}
        total = by_master[master] if master else sum(by_master[m] for m in logic)
        share = 100.0 * values["control"] / control_total if control_total else 0.0
        row += [str(total), str(values["control"]), f"{share:.1f}%", str(values["datapath"]),
                str(values["reset and scan"]), str(values["clock trees"]), str(values["none"])]
        rows.append(row)
    lines += table(["Type", "Cells", "Control cones", "Share", "Datapath cones", "Reset and scan only",
                    "Clock trees", "No cone"], rows)

    top = sorted(control, key=lambda m: (-control[m], m))[:6]
    top_share = 100.0 * sum(control[m] for m in top) / control_total if control_total else 0.0
    single = sum(count for master, count in control.items() if drive_of(master) == 1)
    single_share = 100.0 * single / control_total if control_total else 0.0
    lines += [
        f"The control cones hold {control_total} logic cells. Their six most common types "
        f"({', '.join(f'``{m}``' for m in top)}) make up {top_share:.1f}% of them, and "
        f"{single_share:.1f}% of the control cells are of drive 1.",
        "",
    ]

    lines += ["Endpoints", "---------", "", "Each register, latch, clock gate and SRAM counts once, "
              "and each output port bit once.", ""]
    rows = [[side, unit, str(count)] for (side, unit), count in
            sorted(endpoint_count.items(), key=lambda item: (SIDES.index(item[0][0]), item[0][1].lower()))]
    lines += table(["Side", "Unit", "Endpoints"], rows)

    lines += ["Other cells", "-----------", "",
              "Buffers and delay cells are traced through but counted apart, with the registers, latches, "
              "clock gates, SRAMs, ties and fillers. The last column counts those that the control trace "
              "passed.", ""]
    order = ["register", "latch", "clock gate", "SRAM", "buffer", "delay cell", "tie", "filler"]
    rows = []
    for kind in order:
        for master in sorted((m for m in by_master if kinds[m] == kind), key=lambda m: (-by_master[m], m)):
            rows.append([kind, f"``{master}``", str(by_master[master]),
                         str(traced[master]) if kind in ("buffer", "delay cell") else ""])
    lines += table(["Kind", "Type", "Cells", "In control cones"], rows)
    placed = sum(count for master, count in by_master.items() if kinds[master] != "filler")
    lines += [f"The netlist holds {sum(by_master.values())} instances, {placed} of them other than "
              "fillers, decaps and antenna cells.", ""]

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (ValueError, OSError) as error:
        sys.exit(f"cell_mix: {error}")
