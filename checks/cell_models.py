# Cell models for netlist simulation

import glob
import gzip
import os
import re

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
VT_FAMILY = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
EMPTY_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Behavioural models for the clock gate, and for flops where UDPs are not supported (Verilator)
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""

SCAN_FLOP_MODEL = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @({edge} CLK)
    QN <= ~(SE ? SI : D);
endmodule
"""

FLOP_MODEL = """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @({edge} CLK)
    QN <= ~D;
endmodule
"""


class ModelError(Exception):
    pass


def split_cell(name):
    match = CELL_NAME.match(name)
    if not match:
        return None, None
    return match.group(1), match.group(2)


def kit_sources():
    files = sorted(glob.glob(os.path.join(KIT, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise ModelError(f"no kit cell models under {KIT}/verilog/stdcell")
    modules = {}
    primitives = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(2))
        for match in re.finditer(r"^primitive (\w+)\b.*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def port_directions(body):
    directions = {}
    for kind, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?([\w\s,]+);", body, re.M):
        for name in names.split(","):
            directions[name.strip()] = kind
    return directions


def liberty_cells(family):
    # Combinational cells only: a pin function is all that is read
    cells = {}
    paths = sorted(glob.glob(os.path.join(KIT, "lib", "NLDM", f"asap7sc7p5t_*_{family}_TT_nldm_*.lib*")))
    for path in paths:
        if "FAKE" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            cell_text = text[match.end():end]
            pins = {}
            pin_starts = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", cell_text, re.M))
            for pin_index, pin in enumerate(pin_starts):
                pin_end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(cell_text)
                pin_text = cell_text[pin.end():pin_end]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_text)
                function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_text)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def liberty_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if "'" in expression or re.search(r"\w\s+\w", expression):
        raise ModelError(f"unsupported Liberty function '{function}'")
    return expression


def liberty_model(name, pins):
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    if not outputs or any(pins[pin][1] is None for pin in outputs):
        raise ModelError(f"{name} has an output without a Liberty function")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  assign {pin} = {liberty_expression(pins[pin][1])};" for pin in outputs]
    lines.append("endmodule")
    return "\n".join(lines) + "\n", {pin: direction for pin, (direction, _) in pins.items()}


def kit_model(name, body):
    # Drop the timing block, and read the delayed signals of its timing checks as the pins themselves
    body = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", body, flags=re.S | re.M)
    delayed = {f"delayed_{pin}" for pin in port_directions(body)}

    def declaration(match):
        names = [item.strip() for item in match.group(1).split(",") if item.strip() not in delayed]
        return f"\twire {', '.join(names)};" if names else ""

    body = re.sub(r"^\s*wire\s+([\w\s,]+);[ \t]*$", declaration, body, flags=re.M)
    for wire in delayed:
        body = re.sub(rf"\b{wire}\b", wire[len("delayed_"):], body)
    return f"module {name}{body}endmodule\n"


def write_models(cells, simulator, path, fakeram_model):
    modules, primitives = kit_sources()
    liberty = {}
    directions = {}
    sources = {}
    parts = ["`timescale 1ns/1ps\n"]
    used_primitives = set()
    for name in sorted(cells):
        if name == "fakeram_256x128":
            if not os.path.exists(fakeram_model):
                raise ModelError(f"SRAM model {fakeram_model} is missing")
            parts.append(open(fakeram_model).read())
            directions[name] = {"rd_out": "output", "addr_in": "input", "we_in": "input",
                                "wd_in": "input", "clk": "input", "ce_in": "input"}
            sources[name] = "project"
            continue
        base, vt = split_cell(name)
        if base is None:
            raise ModelError(f"no model for cell {name}")

        if EMPTY_CELLS.match(base):
            parts.append(f"module {name};\nendmodule\n")
            directions[name] = {}
            sources[name] = "empty"
            continue

        if base.startswith("ICG"):
            parts.append(ICG_MODEL.format(name=name))
            directions[name] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
            sources[name] = "behavioural"
            continue

        sequential = re.match(r"^(SDF|DFF)([HL])(QN)?x\d", base)
        if sequential and simulator == "verilator":
            edge = "posedge" if sequential.group(2) == "H" else "negedge"
            if sequential.group(1) == "SDF":
                parts.append(SCAN_FLOP_MODEL.format(name=name, edge=edge))
                directions[name] = {"QN": "output", "D": "input", "SE": "input", "SI": "input", "CLK": "input"}
            elif sequential.group(3):
                parts.append(FLOP_MODEL.format(name=name, edge=edge))
                directions[name] = {"QN": "output", "D": "input", "CLK": "input"}
            else:
                raise ModelError(f"no two-state model for {name}")
            sources[name] = "behavioural"
            continue

        if base in modules:
            body = modules[base]
            if re.search(r"\baltos_", body) and simulator == "verilator":
                raise ModelError(f"the kit model of {name} needs UDPs, which Verilator lacks")
            used_primitives.update(re.findall(r"\b(altos_\w+)\s*\(", body))
            parts.append(kit_model(name, body))
            directions[name] = port_directions(body)
            sources[name] = "kit"
            continue

        family = VT_FAMILY[vt]
        if family not in liberty:
            liberty[family] = liberty_cells(family)
        if name not in liberty[family]:
            raise ModelError(f"no kit model and no Liberty cell for {name}")
        text, pins = liberty_model(name, liberty[family][name])
        parts.append(text)
        directions[name] = pins
        sources[name] = "liberty"

    for primitive in sorted(used_primitives):
        if primitive not in primitives:
            raise ModelError(f"kit primitive {primitive} not found")
        parts.append(primitives[primitive] + "\n")
    with open(path, "w") as handle:
        handle.write("\n".join(parts))
    return directions, sources
