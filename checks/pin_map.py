"""Pin map of the block's LEF abstract, by edge, layer and port group, as an RST table.

Usage: python3 checks/pin_map.py build/flow/views/echo_canceller.lef

The integration notes' pin map is copied from this script's output on the
views of the run that they name. The script reads only the LEF text: the
MACRO's SIZE and each signal PIN's LAYER and RECT lines. It fails on a LEF
without a SIZE, on a signal pin without a shape, and on a pin that touches no
edge of the die.
"""

import re
import sys

# Port groups in the order of the interface document
GROUPS = [
    ("clk, rst_n", re.compile(r"^(clk|rst_n)$")),
    ("ctl_clk, ctl_rst_n, axi_*", re.compile(r"^(ctl_clk|ctl_rst_n|axi_.*)$")),
    ("rx_*, window_*", re.compile(r"^(rx_|window_).*")),
    ("ref_valid, ref_data, ref_ready", re.compile(r"^ref_.*")),
    ("clean_*", re.compile(r"^clean_.*")),
    ("scan_en, scan_in, scan_out", re.compile(r"^scan_.*")),
]
TOLERANCE = 0.0005
APART = 100.0


def fail(message):
    print(f"pin map: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path):
    size = None
    pins = {}
    pin = None
    use = None
    layer = None
    for line in open(path):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "SIZE" and pin is None:
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin, use, layer = fields[1], None, None
            pins[pin] = {"use": None, "shapes": []}
        elif pin is not None and fields[0] == "USE":
            pins[pin]["use"] = fields[1]
        elif pin is not None and fields[0] == "LAYER":
            layer = fields[1]
        elif pin is not None and fields[0] == "RECT":
            pins[pin]["shapes"].append((layer, tuple(float(value) for value in fields[1:5])))
        elif pin is not None and fields[0] == "END" and len(fields) == 2 and fields[1] == pin:
            pin = None
    if size is None:
        fail(f"no SIZE in {path}")
    return size, pins


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_map.py LEF")
    (width, height), pins = read_lef(sys.argv[1])
    rows = {}
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if not pin["shapes"]:
            fail(f"signal pin {name} has no shape")
        boxes = [box for _, box in pin["shapes"]]
        layers = sorted({layer for layer, _ in pin["shapes"]})
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        if abs(x0) < TOLERANCE:
            edge, position = "west", (y0 + y1) / 2
        elif abs(x1 - width) < TOLERANCE:
            edge, position = "east", (y0 + y1) / 2
        elif abs(y1 - height) < TOLERANCE:
            edge, position = "north", (x0 + x1) / 2
        elif abs(y0) < TOLERANCE:
            edge, position = "south", (x0 + x1) / 2
        else:
            fail(f"signal pin {name} touches no edge ({x0} {y0} {x1} {y1})")
        bare = re.sub(r"\[\d+\]$", "", name)
        group = next((label for label, pattern in GROUPS if pattern.match(bare)), None)
        if group is None:
            fail(f"signal pin {name} is in no port group")
        rows.setdefault((edge, "/".join(layers), group), []).append((position, name))
    order = {"west": 0, "east": 1, "north": 2, "south": 3}
    groups = [label for label, _ in GROUPS]
    lines = []
    for (edge, layer, group), items in sorted(rows.items(), key=lambda row: (order[row[0][0]], groups.index(row[0][2]))):
        items.sort()
        axis = "y" if edge in ("west", "east") else "x"
        # Split the group where neighbouring pins lie more than APART um from each other: the largest
        # part gives the span, and the pins of the other parts are named.
        parts = [[items[0]]]
        for item in items[1:]:
            if item[0] - parts[-1][-1][0] > APART:
                parts.append([])
            parts[-1].append(item)
        span = max(parts, key=len)
        text = f"{axis} = {span[0][0]:.1f} to {span[-1][0]:.1f} um"
        others = [item for part in parts if part is not span for item in part]
        if others:
            text += ", except " + ", ".join(f"{name} ({position:.1f} um)" for position, name in others)
        lines.append((edge, layer, str(len(items)), group, text))
    heads = ("Edge", "Layer", "Pins", "Ports", "Position")
    widths = [max(len(head), *(len(line[index]) for line in lines)) for index, head in enumerate(heads)]
    rule = " ".join("=" * width for width in widths)
    print(f"Die {width:.3f} x {height:.3f} um, {sum(len(items) for items in rows.values())} signal pins")
    print(rule)
    print(" ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    for line in lines:
        print(" ".join(field.ljust(width) for field, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
