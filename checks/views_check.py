#!/usr/bin/env python3
# Hand-off views check

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)
NAME = "echo_canceller"
CORNERS = ["slow", "typical", "fast"]
START = time.time()

# Die frozen at RTL b20ddad, in um
DIE = (324.0, 162.0)
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYER = "M9"
# SRAM master and outline, whose placements in the GDS mark the end of the SRAM row
SRAM = "fakeram_256x128"
SRAM_SIZE = (16.72, 84.0)

# Clocks and budgets of the functional constraints, in ps
PERIOD = {"core_clk": 976.5625, "ctl_clk": 1953.125}
CLOCK_PORT = {"core_clk": "clk", "ctl_clk": "ctl_clk"}
SETUP_UNCERTAINTY = 30.0
HOLD_UNCERTAINTY = 8.0
INPUT_BUDGETS = [
    ("rx_*, window_*", r"^(rx|window)_", "core_clk", 440.0),
    ("ref_valid, ref_data", r"^ref_(valid|data)", "core_clk", 535.0),
    ("rst_n", r"^rst_n$", "core_clk", PERIOD["core_clk"] / 2),
    ("axi_* inputs", r"^axi_", "ctl_clk", 980.0),
    ("ctl_rst_n", r"^ctl_rst_n$", "ctl_clk", PERIOD["ctl_clk"] / 2),
]
OUTPUT_BUDGETS = [
    ("clean_*", r"^clean_", "core_clk", 390.0),
    ("ref_ready", r"^ref_ready$", "core_clk", 535.0),
    ("axi_* outputs", r"^axi_", "ctl_clk", 980.0),
]
# Bits that need no arc: the port ignores the two low address bits, and a response is OKAY (0) or SLVERR (2).
NO_ARC = {"axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_bresp[0]", "axi_rresp[0]"}

failures = []


def log(message):
    print(f"views: {message}", flush=True)


def judge(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)
    if not ok:
        failures.append(item)
    return ok


def finish():
    took = time.time() - START
    if failures:
        print(f"views check: FAIL, {len(failures)} items failed ({', '.join(failures[:8])}), {took:.0f} s", flush=True)
        sys.exit(1)
    print(f"views check: PASS, {took:.0f} s", flush=True)
    sys.exit(0)


def run(command, log_path, timeout=300):
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            return None, f"tool {command[0]} not found"
        except subprocess.TimeoutExpired:
            return None, f"{command[0]} ran past {timeout} s"
    with open(log_path) as handle:
        text = handle.read()
    if result.returncode != 0:
        return text, f"{command[0]} exited with {result.returncode}"
    return text, None


def close(a, b, tolerance=0.0005):
    return abs(a - b) <= tolerance


# Ports of the interface document
def interface_ports():
    path = os.path.join(ROOT, "doc", "interface.rst")
    text = open(path).read()
    match = re.search(r"\nPorts\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, re.S)
    if not match:
        return None, "no Ports section in the interface document"
    lines = match.group(1).splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) != 3:
        return None, "the Ports table of the interface document has no header and body"
    ports = []
    for line in lines[rules[1] + 1:rules[2]]:
        row = re.match(r"``(\w+)``\s+(in|out)\s+(\d+)(.*)$", line)
        if row:
            ports.append((row[1], row[2], int(row[3]), "ignored" in row[4]))
        elif line.strip() and not line.startswith(" "):
            return None, f"unparsed row in the Ports table: {line.strip()}"
    return ports, None


def port_bits(ports):
    bits = {}
    for name, direction, width, _ in ports:
        for index in range(width):
            bits[f"{name}[{index}]" if width > 1 else name] = direction
    return bits


def side_rule(name):
    if re.match(r"^(rx|window|ref)_", name):
        return "west"
    if re.match(r"^clean_", name):
        return "east"
    if re.match(r"^(clk|rst_n|ctl_|axi_)", name):
        return "north"
    if re.match(r"^scan_", name):
        return "south"
    return None


# LEF abstract, read by OpenROAD with the kit's technology
LEF_TCL = r"""
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster echo_canceller]
if {$master eq "NULL"} {
  puts "views: no master"
  exit 1
}
set micron [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
proc um {value} {
  return [format %.4f [expr {$value / $::micron}]]
}
puts "views: class [$master getType]"
puts "views: size [um [$master getWidth]] [um [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "views: pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "views: obstruction [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
puts "views: end"
"""


def check_lef(views, work, tech_lef, ports):
    log(f"reading {views}/{NAME}.lef with {os.path.basename(tech_lef)}")
    script = os.path.join(work, "lef.tcl")
    open(script, "w").write(LEF_TCL)
    os.environ["VIEWS_TECH_LEF"] = tech_lef
    os.environ["VIEWS_LEF"] = os.path.join(views, f"{NAME}.lef")
    text, error = run(["openroad", "-no_splash", "-no_init", "-exit", script], os.path.join(work, "lef.log"))
    if error:
        judge(False, "lef/read", f"{error} (see {work}/lef.log)")
        return None
    problems = [line for line in text.splitlines() if re.search(r"\[(ERROR|WARNING) ODB", line)]
    judge(not problems, "lef/read", f"{len(problems)} errors or warnings from the LEF reader {problems[:3]}")

    size = None
    kind = None
    pins = {}
    obstructions = {}
    ended = False
    for line in text.splitlines():
        if not line.startswith("views: "):
            continue
        fields = line.split()[1:]
        if fields[0] == "size" and len(fields) == 3:
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "class" and len(fields) == 2:
            kind = fields[1]
        elif fields[0] == "pin" and len(fields) == 9:
            name, use, direction, layer = fields[1:5]
            box = tuple(float(value) for value in fields[5:9])
            pins.setdefault(name, {"use": use, "direction": direction, "shapes": []})["shapes"].append((layer, box))
        elif fields[0] == "obstruction" and len(fields) == 6:
            obstructions.setdefault(fields[1], []).append(tuple(float(value) for value in fields[2:6]))
        elif fields[0] == "end" and len(fields) == 1:
            ended = True
        else:
            judge(False, "lef/parse", f"unparsed line '{line}'")
    if not ended or size is None:
        judge(False, "lef/parse", f"the LEF dump stopped early (see {work}/lef.log)")
        return None

    # Outline
    judge(kind == "BLOCK", "lef/class", f"CLASS {kind}")
    judge(close(size[0], DIE[0]) and close(size[1], DIE[1]), "lef/size",
          f"{size[0]:.3f} x {size[1]:.3f} um, frozen die {DIE[0]:.1f} x {DIE[1]:.1f} um")
    width, height = size

    # Port list against the interface
    expected = port_bits(ports)
    signal = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    missing = sorted(set(expected) - set(signal))
    extra = sorted(set(signal) - set(expected))
    judge(not missing and not extra, "lef/ports",
          f"{len(signal)} signal pins, {len(expected)} port bits in the interface; missing {missing[:4]}, extra {extra[:4]}")
    wrong_direction = [name for name, direction in expected.items()
                       if name in signal and signal[name]["direction"] != ("INPUT" if direction == "in" else "OUTPUT")]
    judge(not wrong_direction, "lef/directions", f"{len(wrong_direction)} pins with the wrong direction {wrong_direction[:4]}")

    # Edges and layers of the signal pins
    off_side = []
    off_layer = []
    scan_west = {}
    for name, pin in sorted(signal.items()):
        boxes = [box for _, box in pin["shapes"]]
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        side = "west" if close(x0, 0) else "east" if close(x1, width) else "north" if close(y1, height) \
            else "south" if close(y0, 0) else "inside"
        want = side_rule(name)
        ok = side == want
        # Take 'at the centre' as within 5% of the die width, as the floorplan check does.
        if ok and name in ("clk", "rst_n"):
            ok = abs((x0 + x1) / 2 - width / 2) <= 0.05 * width
        if not ok:
            off_side.append(f"{name} ({side}, {x0:.3f} {y0:.3f})")
        if name.startswith("scan_"):
            scan_west[name] = x0
        layers = sorted({layer for layer, _ in pin["shapes"]} - set(SIGNAL_LAYERS))
        if layers:
            off_layer.append(f"{name} ({', '.join(layers)})")
    judge(not off_side, "lef/pin_sides", f"{len(off_side)} pins off their edge {off_side[:4]}")
    judge(not off_layer, "lef/pin_layers", f"{len(off_layer)} pins outside M1 to M7 {off_layer[:4]}")
    side_count = {}
    for name in signal:
        side_count[side_rule(name)] = side_count.get(side_rule(name), 0) + 1
    log("pins per edge: " + ", ".join(f"{side} {count}" for side, count in sorted(side_count.items(), key=str)))

    # Supply pins
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None:
            judge(False, f"lef/supply/{net}", "no pin")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        judge(pin["use"] == use and layers == [SUPPLY_LAYER], f"lef/supply/{net}",
              f"USE {pin['use']}, {len(pin['shapes'])} shapes on {', '.join(layers)}")

    # Obstructions over the die on every signal layer
    import klayout.db as db
    die = db.Region(db.Box(0, 0, round(width * 1000), round(height * 1000)))
    uncovered = []
    for layer in SIGNAL_LAYERS:
        covered = db.Region()
        for box in obstructions.get(layer, []):
            covered.insert(db.Box(*(round(value * 1000) for value in box)))
        hole = die - covered
        if not hole.is_empty():
            uncovered.append(f"{layer} ({hole.area() / 1e6:.3f} um2 open)")
    judge(not uncovered, "lef/obstructions", f"die covered on M1 to M7, layers with openings {uncovered[:4]}")
    log("obstructed layers: " + ", ".join(sorted(obstructions, key=lambda name: (not name.startswith("M"), name))))
    return {"size": size, "scan_west": scan_west}


# Liberty, linked as a top links the block
STA_TCL = r"""
read_liberty $::env(VIEWS_LIB)
read_verilog $::env(VIEWS_WRAPPER)
link_design views_top
set cell [get_lib_cells */echo_canceller]
puts "views: library [get_name [get_libs *]] cell [get_name $cell]"
foreach pin [get_lib_pins -of_objects $cell] {
  puts "views: port [get_name $pin] [get_property $pin direction]"
}
source $::env(VIEWS_CONSTRAINTS)
foreach port [get_ports -filter "direction == input"] {
  set pin [get_pins block/[get_name $port]]
  puts "views: input [get_name $port] [get_property $pin slack_max] [get_property $pin slack_min]"
}
foreach port [get_ports -filter "direction == output"] {
  puts "views: output [get_name $port] [get_property $port slack_max]"
}
puts "views: end"
"""


def wrapper_netlist(ports):
    declarations = []
    for name, direction, width, _ in ports:
        bus = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {'input' if direction == 'in' else 'output'} {bus}{name};")
    names = [name for name, _, _, _ in ports]
    connections = ", ".join(f".{name}({name})" for name in names)
    return (f"module views_top ({', '.join(names)});\n" + "\n".join(declarations) +
            f"\n  echo_canceller block ({connections});\nendmodule\n")


def clock_tree_latency(text, port):
    group = re.search(r'pin\s*\(\s*"?' + port + r'"?\s*\)\s*\{(.*?)\n    \}', text, re.S)
    if not group:
        return None
    latency = {}
    for kind in ("min", "max"):
        arc = re.search(r"timing_type\s*:\s*" + kind + r"_clock_tree_path\s*;.*?cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*\"([-\d.eE+]+)\"",
                        group.group(1), re.S)
        if not arc:
            return None
        latency[kind] = float(arc.group(1))
    return latency


def check_liberty(views, work, corner, ports, results):
    path = os.path.join(views, f"{NAME}_{corner}.lib")
    log(f"reading {path} in OpenSTA")
    try:
        text = open(path).read()
    except OSError as error:
        judge(False, f"lib/{corner}/read", str(error))
        return

    # Insertion latency from the clock tree arcs
    latency = {}
    for clock, port in CLOCK_PORT.items():
        value = clock_tree_latency(text, port)
        if value is None:
            judge(False, f"lib/{corner}/latency/{port}", "no min and max clock tree path at the pin")
            return
        latency[clock] = value
    conditions = [re.search(rf"nom_{kind}\s*:\s*([-\d.]+)", text) for kind in ("voltage", "temperature")]
    log(f"{corner}: " + (f"{conditions[0][1]} V, {conditions[1][1]} C, " if all(conditions) else "") +
        ", ".join(f"{CLOCK_PORT[clock]} insertion {value['min']:.1f} to {value['max']:.1f} ps"
                  for clock, value in latency.items()))
    results.setdefault("latency", {})[corner] = latency

    # The budgets count from the mean register clock, which lies between the earliest and the latest register.
    # Launching the neighbours' clocks at the latest for setup and at the earliest for hold and output keeps the
    # check on the safe side of the mean wherever the top balances the clock pin.
    lines = ["# Neighbours' clocks, balanced to the block's registers"]
    for clock, period in PERIOD.items():
        lines.append(f"create_clock -name {clock} -period {period} [get_ports {CLOCK_PORT[clock]}]")
        lines.append(f"create_clock -name {clock}_io -period {period}")
        lines.append(f"set_clock_latency -source -max {latency[clock]['max']} [get_clocks {clock}_io]")
        lines.append(f"set_clock_latency -source -min {latency[clock]['min']} [get_clocks {clock}_io]")
    lines.append("set_propagated_clock [get_clocks {core_clk ctl_clk}]")
    lines.append(f"set_clock_uncertainty -setup {SETUP_UNCERTAINTY} [all_clocks]")
    lines.append(f"set_clock_uncertainty -hold {HOLD_UNCERTAINTY} [all_clocks]")
    names = port_bits(ports)
    for direction, budgets, command in (("in", INPUT_BUDGETS, "set_input_delay"), ("out", OUTPUT_BUDGETS, "set_output_delay")):
        for _, pattern, clock, budget in budgets:
            group = [name for name, way in names.items() if way == direction and re.match(pattern, name)]
            if group:
                ports_list = "{" + " ".join(group) + "}"
                lines.append(f"{command} -clock {clock}_io -max {budget} [get_ports {ports_list}]")
                lines.append(f"{command} -clock {clock}_io -min 0 [get_ports {ports_list}]")
    constraints = os.path.join(work, f"{corner}.sdc")
    open(constraints, "w").write("\n".join(lines) + "\n")
    wrapper = os.path.join(work, "views_top.v")
    open(wrapper, "w").write(wrapper_netlist(ports))
    script = os.path.join(work, "lib.tcl")
    open(script, "w").write(STA_TCL)
    os.environ.update(VIEWS_LIB=path, VIEWS_WRAPPER=wrapper, VIEWS_CONSTRAINTS=constraints)
    log_path = os.path.join(work, f"{corner}.log")
    output, error = run(["sta", "-no_init", "-no_splash", "-exit", script], log_path)
    if error:
        judge(False, f"lib/{corner}/read", f"{error} (see {log_path})")
        return
    problems = [line for line in output.splitlines() if re.match(r"(Error|Warning)", line)]
    judge(not problems, f"lib/{corner}/read", f"{len(problems)} errors or warnings from OpenSTA {problems[:2]}")

    library = None
    lib_ports = {}
    inputs = {}
    outputs = {}
    ended = False
    for line in output.splitlines():
        if not line.startswith("views: "):
            continue
        fields = line.split()[1:]
        try:
            if fields[0] == "library" and len(fields) == 4:
                library = (fields[1], fields[3])
            elif fields[0] == "port" and len(fields) == 3:
                lib_ports[fields[1]] = fields[2]
            elif fields[0] == "input" and len(fields) == 4:
                inputs[fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "output" and len(fields) == 3:
                outputs[fields[1]] = float(fields[2])
            elif fields[0] == "end" and len(fields) == 1:
                ended = True
            else:
                raise ValueError
        except ValueError:
            judge(False, f"lib/{corner}/parse", f"unparsed line '{line}'")
    if not ended:
        judge(False, f"lib/{corner}/parse", f"the report stopped early (see {log_path})")
        return
    judge(library == (f"{NAME}_{corner}", NAME), f"lib/{corner}/cell", f"library and cell {library}")
    bus_free = {name for name in lib_ports if not re.search(r"\[\d+:\d+\]$", name)}
    expected = {name for name, _, width, _ in ports if width == 1} | {name for name in port_bits(ports) if "[" in name}
    judge(expected <= bus_free, f"lib/{corner}/ports",
          f"{len(bus_free)} pins and buses, missing {sorted(expected - bus_free)[:4]}")

    # Setup and hold of each input group
    ignored = {name for name, _, _, flag in ports if flag}
    log(f"{corner}: no arc needed on {', '.join(sorted(ignored | NO_ARC))}")
    for label, pattern, clock, budget in INPUT_BUDGETS:
        group = {name: slacks for name, slacks in inputs.items()
                 if names.get(name) == "in" and re.match(pattern, name) and name.split("[")[0] not in ignored
                 and name not in NO_ARC}
        unconstrained = sorted(name for name, slacks in group.items() if any(abs(value) > 1e9 for value in slacks))
        if not group or unconstrained:
            judge(False, f"lib/{corner}/{label}/arcs", f"{len(unconstrained)} of {len(group)} ports without a setup or hold arc {unconstrained[:4]}")
            continue
        allowance = PERIOD[clock] - budget - SETUP_UNCERTAINTY
        setup_port = min(group, key=lambda name: group[name][0])
        hold_port = min(group, key=lambda name: group[name][1])
        setup = group[setup_port][0]
        hold = group[hold_port][1]
        # A control input may be captured on either clock, so only a core input has one window to quote.
        window = f"takes {allowance - setup:.1f} of {allowance:.1f} ps ({PERIOD[clock]:.1f} - {budget:.1f} - " \
            f"{SETUP_UNCERTAINTY:.0f}), " if clock == "core_clk" else f"input delay {budget:.1f} ps, "
        judge(setup >= 0, f"lib/{corner}/{label}/setup", f"{len(group)} ports, worst {setup_port} {window}slack {setup:.1f} ps")
        judge(hold >= 0, f"lib/{corner}/{label}/hold",
              f"worst {hold_port}, slack {hold:.1f} ps with the input changing at the register clock")

    # Clock to output of each output group
    for label, pattern, clock, budget in OUTPUT_BUDGETS:
        group = {name: slack for name, slack in outputs.items()
                 if names.get(name) == "out" and re.match(pattern, name) and name not in NO_ARC}
        unconstrained = sorted(name for name, slack in group.items() if abs(slack) > 1e9)
        if not group or unconstrained:
            judge(False, f"lib/{corner}/{label}/arcs", f"{len(unconstrained)} of {len(group)} ports without a clock-to-output arc {unconstrained[:4]}")
            continue
        allowance = PERIOD[clock] - budget - SETUP_UNCERTAINTY
        worst = min(group, key=group.get)
        judge(group[worst] >= 0, f"lib/{corner}/{label}/clock_to_output",
              f"{len(group)} ports, worst {worst} takes {allowance - group[worst]:.1f} of {allowance:.1f} ps "
              f"({PERIOD[clock]:.1f} - {budget:.1f} - {SETUP_UNCERTAINTY:.0f}), slack {group[worst]:.1f} ps")


# GDS, with the libraries the flow streams it with
def check_gds(views, library_gds, lef):
    import klayout.db as db
    path = os.path.join(views, f"{NAME}.gds")
    log(f"reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        judge(False, "gds/read", str(error).splitlines()[0])
        return
    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == [NAME], "gds/top", f"top cells {tops[:4]}")
    top = layout.cell(NAME)
    if top is None:
        return
    box = top.dbbox()
    if lef:
        width, height = lef["size"]
        judge(close(box.left, 0) and close(box.bottom, 0) and close(box.right, width) and close(box.top, height),
              "gds/bbox", f"({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f}) um, LEF {width:.3f} x {height:.3f} um")
    else:
        judge(False, "gds/bbox", "no LEF size to compare with")

    # Referenced cells without geometry, unless a library gives it
    referenced = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in referenced if layout.cell(name).bbox().empty())
    provided = {}
    for library in library_gds:
        log(f"reading library {library}")
        cells = db.Layout()
        try:
            cells.read(library)
        except RuntimeError as error:
            judge(False, "gds/library", str(error).splitlines()[0])
            continue
        for cell in cells.each_cell():
            if not cell.bbox().empty():
                provided[cell.name] = os.path.basename(library)
    filled = [name for name in empty if name in provided]
    unfilled = [name for name in empty if name not in provided]
    counts = {}
    for instance in top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + instance.size()
    log(f"{len(referenced)} cells referenced, {len(empty)} without geometry in the view, {len(filled)} of them from the libraries")
    judge(not unfilled, "gds/references",
          f"{len(unfilled)} referenced cells without geometry in the view or the libraries: " +
          (", ".join(f"{name} ({counts.get(name, 0)} placed at the top)" for name in unfilled[:4]) or "none"))

    # Scan pins east of the SRAM row, which the GDS places
    outline = db.DBox(0, 0, *SRAM_SIZE)
    row = [outline.transformed(instance.dcplx_trans) for instance in top.each_inst() if instance.cell.name == SRAM]
    if lef and row:
        south = min(item.bottom for item in row)
        row_end = max(item.right for item in row if close(item.bottom, south, 0.01))
        west = {name: x for name, x in lef["scan_west"].items() if x <= row_end}
        judge(not west, "lef/scan_east", f"SRAM row ends at x = {row_end:.3f} um, {len(west)} scan pins west of it {sorted(west)[:4]}")
    else:
        judge(False, "lef/scan_east", f"no {SRAM} placements in the GDS or no LEF pins to place the scan pins against")


# Damaged copies
def damage(views, work, kind):
    copy = os.path.join(work, "views")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for name in os.listdir(views):
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(copy, name))

    def rewrite(name, old, new, count=1):
        text = open(os.path.join(views, name)).read()
        changed = re.sub(old, new, text, count=count, flags=re.S)
        if changed == text:
            print(f"FAIL damage: {kind} found nothing to change in {name}", flush=True)
            sys.exit(2)
        os.remove(os.path.join(copy, name))
        open(os.path.join(copy, name), "w").write(changed)

    if kind == "lef-size":
        rewrite(f"{NAME}.lef", r"SIZE 324 BY 162 ;", "SIZE 330 BY 162 ;")
    elif kind == "lef-pin":
        # Move rx_valid from the west edge into the die
        rewrite(f"{NAME}.lef", r"(PIN rx_valid\b.*?RECT\s+)0 ([\d.]+) 0\.084 ", r"\g<1>40 \g<2> 40.084 ")
    elif kind == "lib-setup":
        # Raise the setup of rx_data[5] far over its budget
        rewrite(f"{NAME}_slow.lib", r'(pin\("rx_data\[5\]"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")[-\d.]+',
                r"\g<1>900.0")
    elif kind in ("gds-top", "gds-empty"):
        import klayout.db as db
        layout = db.Layout()
        layout.read(os.path.join(views, f"{NAME}.gds"))
        if kind == "gds-top":
            layout.cell(NAME).name = "echo_canceler"
        else:
            # Empty a via of the block's own, which no library holds
            via = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_via5_6"))[0]
            layout.cell(via).clear()
        os.remove(os.path.join(copy, f"{NAME}.gds"))
        layout.write(os.path.join(copy, f"{NAME}.gds"))
    else:
        print(f"FAIL damage: unknown kind {kind}", flush=True)
        sys.exit(2)
    log(f"damage: {kind} in {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/flow/views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--library-gds", nargs="*", default=[])
    parser.add_argument("--damage")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.out)
    os.makedirs(work, exist_ok=True)
    views = os.path.abspath(arguments.views)
    if arguments.damage:
        views = damage(views, work, arguments.damage)
    log(f"checking {views}")
    missing = [name for name in [f"{NAME}.lef", f"{NAME}.gds"] + [f"{NAME}_{corner}.lib" for corner in CORNERS]
               if not os.path.isfile(os.path.join(views, name))]
    judge(not missing, "views/files", f"missing {missing}" if missing else "LEF, GDS and three Liberty files present")
    if not os.path.isfile(arguments.tech_lef):
        judge(False, "lef/tech", f"no technology LEF {arguments.tech_lef}")
    if not arguments.library_gds:
        judge(False, "gds/library", "no library GDS given")

    ports, error = interface_ports()
    if error:
        judge(False, "interface", error)
        finish()
    log(f"{len(ports)} ports, {len(port_bits(ports))} bits in the interface document")

    lef = check_lef(views, work, arguments.tech_lef, ports)
    results = {}
    for corner in CORNERS:
        check_liberty(views, work, corner, ports, results)
    check_gds(views, arguments.library_gds, lef)

    # Figures for the integration notes
    latency = results.get("latency", {})
    for corner in CORNERS:
        if corner in latency:
            log(f"insertion latency at {corner}: " + ", ".join(
                f"{CLOCK_PORT[clock]} {value['min']:.1f} to {value['max']:.1f} ps" for clock, value in latency[corner].items()))
    if all(corner in latency for corner in CORNERS):
        ordered = all(latency["slow"][clock]["max"] > latency["typical"][clock]["max"] > latency["fast"][clock]["max"]
                      for clock in PERIOD)
        judge(ordered, "lib/corners", "insertion latency falls from slow to typical to fast")
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        judge(False, "crash", f"{type(error).__name__}: {error}")
        finish()
