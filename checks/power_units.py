#!/usr/bin/env python3
# Power by group, unit and register group

import argparse
import collections
import json
import math
import os
import re
import sys
import textwrap
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

# The locked limits add this to the power of every macro of the cell, and the per-instance table leaves it out
MACRO_ADDER_MW = {"fakeram_256x128": 2.5}
TOLERANCE_MW = 0.01

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER_CELLS = re.compile(r"^(BUF|INV|CKINVDC|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN", "rd_out"}
INPUT_PINS = re.compile(r"^([A-E]\d?|D|SI|SE|CLK|ENA|clk|ce_in|we_in|addr_in|wd_in)$")
MACRO_CLOCK_BUFFER = re.compile(r"^u_(working|history|coefficient)_\d+_u_macro_clock")

UNITS = [
    (re.compile(r"^u_transform_engine\.u_bank_address\."), "transform_engine: bank_address"),
    (re.compile(r"^u_transform_engine\.g_unit\[\d+\]\.u_row_permutation\."), "transform_engine: row_permutation"),
    (re.compile(r"^u_transform_engine\."), "transform_engine: other"),
    (re.compile(r"^u_canceller\.u_coefficient_updater\."), "coefficient_updater"),
    (re.compile(r"^u_canceller\."), "canceller"),
    (re.compile(r"^u_boundary_tracker\."), "boundary_tracker"),
    (re.compile(r"^u_control_port\."), "control_port"),
    (re.compile(r"^u_(history|working|coefficient)_\d+\."), "SRAMs"),
    (re.compile(r"^[^.]+$"), "top level"),
]
UNIT_ORDER = [name for _, name in UNITS] + ["ports", "clock network", "SRAMs"]


def log(text):
    print(f"power units: {text}", flush=True)


def fail(text):
    print(f"power units: FAIL {text}", flush=True)
    sys.exit(1)


def milliwatts(row):
    return [value * 1e3 for value in row]


def unit_of(name):
    for pattern, unit in UNITS:
        if pattern.match(name):
            return unit
    return None


def register_group(name):
    base = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", base)


def read_instances(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: header is {header}, expected {HEADER}")
        for line_number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {line_number}: {len(fields)} fields instead of 6: {line.strip()[:120]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {line_number}: a power that is not a number: {line.strip()[:120]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {line_number}: a power that is not finite: {line.strip()[:120]}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-12):
                fail(f"{path} line {line_number}: internal, switching and leakage do not add up to the total")
            if fields[0] in power:
                fail(f"{path} line {line_number}: instance {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], milliwatts(values))
    return power


def read_report(path):
    with open(path) as source:
        try:
            report = json.load(source)
        except json.JSONDecodeError as error:
            fail(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail(f"{path} has no 'power' check")
    if check.get("status") != "pass":
        log(f"note: the power check of the report has status '{check.get('status')}'")
    figures = {}
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    for name in names:
        figure = check.get("figures", {}).get(name)
        if not isinstance(figure, dict) or not isinstance(figure.get("value"), (int, float)):
            fail(f"{path}: the power check has no figure '{name}'")
        figures[name] = float(figure["value"])
    return report.get("name", "?"), figures


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


def rst_table(headings, rows, align=None):
    align = align or ["l"] + ["r"] * (len(headings) - 1)
    cells = [headings] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(headings))]
    border = " ".join("=" * width for width in widths)

    def line(row):
        parts = []
        for column, text in enumerate(row):
            parts.append(text.ljust(widths[column]) if align[column] == "l" else text.rjust(widths[column]))
        return " ".join(parts).rstrip()

    return "\n".join([border, line(headings), border] + [line(row) for row in rows] + [border]) + "\n"


def number(value, places=3):
    return f"{value:.{places}f}"


def difference(value):
    return f"{value:+.4f}" if abs(value) >= 5e-5 else "0.0000"


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), width=78)


def share(value, total):
    return f"{100.0 * value / total:.1f} %"


def main():
    parser = argparse.ArgumentParser(description="Power by group, unit and register group")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    start = time.time()

    for path in (arguments.instances, arguments.report, arguments.netlist):
        if not os.path.exists(path):
            fail(f"missing input {path}")
    if not os.path.isdir(os.path.dirname(os.path.abspath(arguments.out))):
        fail(f"no folder for the output {arguments.out}")

    # Read the inputs
    log(f"reading {arguments.report}")
    run_name, figures = read_report(arguments.report)
    log(f"reading {arguments.instances}")
    power = read_instances(arguments.instances)
    log(f"{len(power)} instances in the power table")
    log(f"reading {arguments.netlist}")
    try:
        design = netlist.read(arguments.netlist)
    except netlist.NetlistError as error:
        fail(f"{arguments.netlist}: {error}")
    if design.assigns:
        fail(f"{arguments.netlist}: {len(design.assigns)} assign statements, which the tracing does not follow")
    log(f"{len(design.instances)} instances in module {design.module}")

    # Match the netlist with the power table
    names = [name for _, name, _ in design.instances]
    missing = [name for name in names if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances have no row in the power table, first {missing[0]}")
    in_netlist = set(names)
    physical = 0
    for name, (cell, values) in power.items():
        if name in in_netlist:
            continue
        if any(values) or not PHYSICAL_CELLS.match(cell):
            fail(f"instance {name} ({cell}, {values[3]:.6f} mW) is not in the netlist")
        physical += 1
    log(f"{physical} power-table rows without power are not in the netlist (fill, decap, tap)")

    # Pins and nets
    kinds = []
    drivers = {}
    sinks = collections.defaultdict(list)
    for index, (cell, name, pins) in enumerate(design.instances):
        if power[name][0] != cell:
            fail(f"instance {name} is {cell} in the netlist but {power[name][0]} in the power table")
        if cell in MACRO_ADDER_MW:
            kind = "macro"
        elif "CLK" in pins and "GCLK" in pins:
            kind = "clock gate"
        elif "CLK" in pins:
            kind = "register"
        else:
            kind = "logic"
        kinds.append(kind)
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    if bit in drivers:
                        fail(f"net {bit} has two drivers, {design.instances[drivers[bit][0]][1]} and {name}")
                    drivers[bit] = (index, pin)
            elif INPUT_PINS.match(pin):
                for position, bit in enumerate(bits):
                    sinks[bit].append((index, pin, position))
            else:
                fail(f"pin {pin} of {cell} ({name}) is neither a known input nor a known output")
    outputs = {bit for direction, bits in design.ports.values() if direction == "output" for bit in bits}
    for bit in outputs:
        if bit not in drivers and bit not in sinks:
            log(f"note: output {bit} is driven by no cell")

    def input_net(index, pin):
        bits = design.instances[index][2].get(pin) or []
        return bits[0] if bits else None

    def output_nets(index):
        return [bit for pin, bits in design.instances[index][2].items() if pin in OUTPUT_PINS for bit in bits]

    # Trace the clock network back from every clock pin, then forward over dummy loads
    log("tracing the clock network")
    clock = set()
    clock_nets = set()
    pending = [input_net(index, "CLK") for index, kind in enumerate(kinds) if kind in ("register", "clock gate")]
    pending += [input_net(index, "clk") for index, kind in enumerate(kinds) if kind == "macro"]
    while pending:
        net = pending.pop()
        if net is None or net in clock_nets:
            continue
        clock_nets.add(net)
        if net not in drivers:
            continue
        index, _ = drivers[net]
        cell = design.instances[index][0]
        if kinds[index] == "clock gate":
            clock.add(index)
            pending.append(input_net(index, "CLK"))
        elif kinds[index] == "logic" and BUFFER_CELLS.match(cell):
            clock.add(index)
            pending.append(input_net(index, "A"))
        else:
            fail(f"clock net {net} is driven by {cell} {design.instances[index][1]}, which is not a buffer or gate")
    roots = sorted(net for net in clock_nets if net not in drivers)
    log(f"clock roots: {', '.join(roots)}")
    pending = list(clock_nets)
    while pending:
        net = pending.pop()
        for index, pin, _ in sinks.get(net, []):
            cell = design.instances[index][0]
            if index in clock or kinds[index] != "logic" or not BUFFER_CELLS.match(cell):
                continue
            clock.add(index)
            for bit in output_nets(index):
                if bit not in clock_nets:
                    clock_nets.add(bit)
                    pending.append(bit)
    for index in clock:
        if kinds[index] == "logic":
            kinds[index] = "clock"
    data_loads = sum(1 for net in clock_nets for index, pin, _ in sinks.get(net, [])
                     if kinds[index] == "logic")
    if data_loads:
        log(f"note: {data_loads} logic pins are on clock nets")
    log(f"{len(clock)} cells in the clock network, {kinds.count('clock gate')} of them clock gates")

    # Unit of every register, clock gate and macro pin
    endpoint_unit = {}
    register_unit = {}
    for index, kind in enumerate(kinds):
        name = design.instances[index][1]
        if kind in ("register", "clock gate"):
            unit = unit_of(name)
            if unit is None:
                fail(f"register {name} belongs to no known unit")
            register_unit[index] = unit
            endpoint_unit[index] = unit
    macro_endpoints = {}

    def endpoint(index, pin, position):
        if kinds[index] == "macro":
            key = (index, pin, position)
            if key not in macro_endpoints:
                macro_endpoints[key] = len(design.instances) + len(macro_endpoints)
                endpoint_unit[macro_endpoints[key]] = "SRAMs"
            return macro_endpoints[key]
        return index

    # Reach forward from each logic cell to the first registers and macro pins
    log("tracing logic forward to registers and macro pins")
    reached = {}
    reaches_port = {}
    empty = frozenset()
    state = {}
    for first in range(len(design.instances)):
        if kinds[first] != "logic" or first in reached:
            continue
        stack = [first]
        while stack:
            index = stack[-1]
            if state.get(index) is None:
                state[index] = "open"
                for net in output_nets(index):
                    for successor, _, _ in sinks.get(net, []):
                        if kinds[successor] != "logic" or successor in reached:
                            continue
                        if state.get(successor) == "open":
                            fail(f"combinational loop through {design.instances[successor][1]}")
                        stack.append(successor)
                continue
            stack.pop()
            if index in reached:
                continue
            parts = []
            reaches_port[index] = False
            for net in output_nets(index):
                if net in outputs:
                    reaches_port[index] = True
                for successor, pin, position in sinks.get(net, []):
                    if kinds[successor] == "logic":
                        parts.append(reached[successor])
                        reaches_port[index] = reaches_port[index] or reaches_port[successor]
                    elif kinds[successor] in ("register", "clock gate", "macro"):
                        parts.append(frozenset((endpoint(successor, pin, position),)))
            if not parts:
                reached[index] = empty
            elif len(parts) == 1:
                reached[index] = parts[0]
            else:
                reached[index] = frozenset().union(*parts)
            state[index] = "done"
    log(f"{len(reached)} logic cells traced")

    # Assign logic cells by majority of reached endpoints
    logic_unit = {}
    for index, endpoints in reached.items():
        if not endpoints:
            logic_unit[index] = "ports"
            continue
        counts = collections.Counter(endpoint_unit[endpoint] for endpoint in endpoints)
        logic_unit[index] = max(counts, key=lambda unit: (counts[unit], -UNIT_ORDER.index(unit)))

    # Power by group
    log("adding up the groups")
    groups = collections.OrderedDict()
    macros = []
    adder_total = 0.0
    for index, (cell, name, _) in enumerate(design.instances):
        values = power[name][1]
        kind = kinds[index]
        if kind == "macro":
            macros.append((name, values))
            adder_total += MACRO_ADDER_MW[cell]
            continue
        if kind == "clock gate":
            group = "clock network: clock gates"
        elif kind == "clock" and MACRO_CLOCK_BUFFER.match(name):
            group = "clock network: SRAM clock buffers"
        elif kind == "clock" and name.startswith("clkload"):
            group = "clock network: dummy loads"
        elif kind == "clock":
            group = "clock network: tree buffers and inverters"
        elif kind == "register":
            group = "sequential cells"
        else:
            group = "combinational cells"
        entry = groups.setdefault(group, [0, [0.0] * 4])
        entry[0] += 1
        add(entry[1], values)
    macros.sort()
    macro_sum = [0.0] * 4
    for _, values in macros:
        add(macro_sum, values)
    table_sum = [0.0] * 4
    for _, (cell, values) in power.items():
        add(table_sum, values)
    grand_total = table_sum[3] + adder_total

    # Compare with the report
    comparison = [
        ("total", figures["power_mw"], grand_total),
        ("internal", figures["internal_power_mw"], table_sum[0]),
        ("switching", figures["switching_power_mw"], table_sum[1]),
        ("leakage", figures["leakage_power_mw"], table_sum[2]),
        ("macro", figures["macro_power_mw"], macro_sum[3] + adder_total),
        ("clock", figures["clock_power_mw"],
         sum(entry[1][3] for group, entry in groups.items() if group.startswith("clock network"))),
        ("sequential", figures["sequential_power_mw"], groups.get("sequential cells", [0, [0.0] * 4])[1][3]),
        ("combinational", figures["combinational_power_mw"],
         groups.get("combinational cells", [0, [0.0] * 4])[1][3]),
    ]
    for figure, reported, ours in comparison:
        log(f"{figure}: report {reported:.4f} mW, tables {ours:.4f} mW, difference {difference(ours - reported)} mW")
    if abs(grand_total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the table adds up to {table_sum[3]:.4f} mW plus {adder_total:.1f} mW for the macros, "
             f"{grand_total:.4f} mW, but the report gives {figures['power_mw']:.4f} mW")
    for figure, reported, ours in comparison[1:5]:
        if abs(ours - reported) > TOLERANCE_MW:
            fail(f"the {figure} power of the table, {ours:.4f} mW, differs from the report's {reported:.4f} mW")

    # Power by unit
    units = {unit: {"registers": 0, "register_power": 0.0, "logic": 0, "logic_power": 0.0,
                    "other": 0, "other_power": 0.0} for unit in UNIT_ORDER}
    for index, (cell, name, _) in enumerate(design.instances):
        total = power[name][1][3]
        kind = kinds[index]
        if kind == "register":
            entry = units[register_unit[index]]
            entry["registers"] += 1
            entry["register_power"] += total
        elif kind == "logic":
            entry = units[logic_unit[index]]
            entry["logic"] += 1
            entry["logic_power"] += total
        elif kind in ("clock", "clock gate"):
            units["clock network"]["other"] += 1
            units["clock network"]["other_power"] += total
        else:
            units["SRAMs"]["other"] += 1
            units["SRAMs"]["other_power"] += total + MACRO_ADDER_MW[cell]

    # Register groups
    register_groups = {}
    for index, (cell, name, _) in enumerate(design.instances):
        if kinds[index] != "register":
            continue
        group = register_groups.setdefault(register_group(name), [0, [0.0] * 4, register_unit[index]])
        group[0] += 1
        add(group[1], power[name][1])
    register_power = sum(group[1][3] for group in register_groups.values())
    ranked = sorted(register_groups.items(), key=lambda item: -item[1][1][3])[:20]

    # Write the tables
    log(f"writing {arguments.out}")
    rows = []
    for name, values in macros:
        rows.append([f"``{name}``"] + [number(value) for value in values] + [share(values[3], grand_total)])
    per_macro = sorted(set(MACRO_ADDER_MW.values()))
    rows.append([f"fixed adder, {len(macros)} x {', '.join(number(value, 1) for value in per_macro)} mW",
                 "", "", "", number(adder_total), share(adder_total, grand_total)])
    sram_total = macro_sum[3] + adder_total
    rows.append(["**SRAMs**"] + [f"**{number(value)}**" for value in macro_sum[:3]]
                + [f"**{number(sram_total)}**", f"**{share(sram_total, grand_total)}**"])
    group_order = ["clock network: tree buffers and inverters", "clock network: dummy loads",
                   "clock network: clock gates", "clock network: SRAM clock buffers"]
    clock_sum = [0.0] * 4
    for group in group_order:
        count, values = groups.get(group, [0, [0.0] * 4])
        add(clock_sum, values)
        rows.append([f"{group.split(': ')[1]} ({count})"] + [number(value) for value in values]
                    + [share(values[3], grand_total)])
    rows.append(["**clock network**"] + [f"**{number(value)}**" for value in clock_sum]
                + [f"**{share(clock_sum[3], grand_total)}**"])
    for group in ("sequential cells", "combinational cells"):
        count, values = groups.get(group, [0, [0.0] * 4])
        rows.append([f"**{group}** ({count})"] + [f"**{number(value)}**" for value in values]
                    + [f"**{share(values[3], grand_total)}**"])
    rows.append(["**total**"] + [f"**{number(value)}**" for value in table_sum[:3]]
                + [f"**{number(grand_total)}**", "**100.0 %**"])
    group_table = rst_table(["Group", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share"], rows)

    check_rows = [[figure, number(reported, 4), number(ours, 4), difference(ours - reported)]
                  for figure, reported, ours in comparison]
    check_table = rst_table(["Figure", "Report mW", "Tables mW", "Difference mW"], check_rows)

    rows = []
    for unit in UNIT_ORDER:
        entry = units[unit]
        total = entry["register_power"] + entry["logic_power"] + entry["other_power"]
        rows.append([unit, str(entry["registers"]), number(entry["register_power"]), str(entry["logic"]),
                     number(entry["logic_power"]), str(entry["other"]), number(entry["other_power"]),
                     number(total), share(total, grand_total)])
    rows.append(["**total**", str(sum(entry["registers"] for entry in units.values())),
                 number(sum(entry["register_power"] for entry in units.values())),
                 str(sum(entry["logic"] for entry in units.values())),
                 number(sum(entry["logic_power"] for entry in units.values())),
                 str(sum(entry["other"] for entry in units.values())),
                 number(sum(entry["other_power"] for entry in units.values())),
                 number(grand_total), "100.0 %"])
    unit_table = rst_table(["Unit", "Registers", "Registers mW", "Logic cells", "Logic mW", "Other cells",
                            "Other mW", "Total mW", "Share"], rows)

    rows = []
    for group, (bits, values, unit) in ranked:
        rows.append([f"``{group}``", unit, str(bits), number(values[0]), number(values[1]), number(values[3]),
                     number(1e3 * values[3] / bits, 2), share(values[3], register_power)])
    ranked_power = sum(values[3] for _, (_, values, _) in ranked)
    ranked_bits = sum(bits for _, (bits, _, _) in ranked)
    rows.append(["**top 20**", "", str(ranked_bits), "", "", number(ranked_power), "",
                 share(ranked_power, register_power)])
    rows.append(["**all registers**", "", str(sum(group[0] for group in register_groups.values())), "", "",
                 number(register_power), "", "100.0 %"])
    register_table = rst_table(["Register group", "Unit", "Bits", "Internal mW", "Switching mW", "Total mW",
                                "uW per bit", "Share of registers"], rows, align=["l", "l"] + ["r"] * 6)

    ports = units["ports"]
    macro_logic_count = units["SRAMs"]["logic"]
    port_cells = sum(1 for index, unit in logic_unit.items() if unit == "ports" and reaches_port[index])
    port_text = "all of which reach an output port" if port_cells == ports["logic"] else \
        f"{port_cells} of which reach an output port while the others reach nothing"
    grouping = max(max(abs(ours - reported) for _, reported, ours in comparison[4:]), 1e-4)
    adder_text = ", ".join(number(value, 1) for value in per_macro)
    netlist_place = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(arguments.netlist))),
                                 os.path.basename(arguments.netlist))
    sections = [
        "Power by group, unit and register\n=================================\n",
        paragraph(f"""This file is generated by ``checks/power_units.py``. It splits sign-off's
            power of the run ``{run_name}`` (corner TT, sustained workload) over the cells
            of the final netlist ``{netlist_place}``."""),
        "Check against the report\n------------------------\n",
        paragraph(f"""The per-instance table holds the internal, switching and leakage power of
            every cell, {number(table_sum[3])} mW in all. The locked limits add a fixed
            {adder_text} mW to each of the {len(macros)} macros, which the table leaves out. The
            report's total is therefore the table plus {number(adder_total, 1)} mW, and its
            macro figure is the macros' rows plus the same {number(adder_total, 1)} mW. Its
            internal, switching and leakage figures leave the adder out. The total must match
            within {TOLERANCE_MW} mW. The clock, sequential and combinational groups are
            formed here from the netlist, and they agree with the report's own grouping within
            {grouping:.4f} mW."""),
        check_table,
        "Power by group\n--------------\n",
        paragraph(f"""The clock network is every buffer, inverter and clock gate between the clock
            ports ({', '.join(f'``{root}``' for root in roots)}) and the clock pins, with the
            dummy loads that clock tree synthesis adds to the tree. The SRAM clock buffers are
            the flow's own buffers in front of each macro's clock pin. The fixed adder has no
            split into internal, switching and leakage power."""),
        group_table,
        "Power by unit\n-------------\n",
        paragraph(f"""Registers go to the unit in their hierarchical name. A logic cell goes to
            the unit that owns most of the registers, clock gate enables and macro input pins
            that its output reaches through logic. The logic of the SRAMs row
            ({macro_logic_count} cells) therefore drives only or mostly macro inputs (addresses,
            write data and enables), and scan enable buffers go with the registers that they
            drive. The ports row holds the {ports['logic']} cells that reach no register or
            macro pin, {port_text}. The other cells are the
            clock network and the macros, whose power includes the fixed adder."""),
        unit_table,
        "Register groups\n---------------\n",
        paragraph(f"""A group is a register name without its bit index. These are the twenty
            groups, out of {len(register_groups)}, that take the most power. Most of it is the
            internal power of the flip-flops' clock pins, which a register that holds its value
            still draws. The switching power, and the power of the logic that the register
            drives, follow the data."""),
        register_table,
    ]
    with open(arguments.out, "w") as output:
        output.write("\n".join(section if section.endswith("\n") else section + "\n" for section in sections))
    log(f"done in {time.time() - start:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(str(error))
