#!/usr/bin/env python3
# ============================================================================
# pin_table.py - pin table of the block from its DEF
# ============================================================================
import argparse
import hashlib
import re
import sys
from pathlib import Path

EDGE_ORDER = ["north", "south", "west", "east", "core"]
BIT_NAME   = re.compile(r"^(.+)\[(\d+)\]$")


class PinError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def def_header(path):
    """Text of the DEF up to the end of its PINS section."""
    lines = []
    with open(path) as stream:
        for line in stream:
            lines.append(line)
            if line.strip().startswith("END PINS"):
                return "".join(lines)
    raise PinError(f"{path}: no END PINS, the PINS section is missing or cut off")


# DEF orientations as maps of a shape's offset from the pin's origin
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def parse_pin(statement):
    tokens = statement.split()
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
    layer = None
    shapes = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "DIRECTION":
            pin["direction"] = tokens[index + 1].lower()
        elif token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "LAYER":
            layer = tokens[index + 1]
            numbers = [int(value) for value in tokens[index + 2:index + 10] if value.lstrip("-").isdigit()]
            if len(numbers) != 4:
                raise PinError(f"pin {pin['name']}: unreadable LAYER shape")
            shapes.append((layer, numbers))
        elif token in ("FIXED", "PLACED", "COVER"):
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            orientation = tokens[index + 5]
            if orientation not in ORIENTATIONS:
                raise PinError(f"pin {pin['name']}: unknown orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            for shape_layer, (x0, y0, x1, y1) in shapes:
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                pin["shapes"].append((shape_layer, (x + min(ax, bx), y + min(ay, by),
                                                    x + max(ax, bx), y + max(ay, by))))
            shapes = []
        index += 1
    if not pin["shapes"]:
        raise PinError(f"pin {pin['name']} has no placed shape")
    return pin


def read_def(path):
    text = def_header(path)
    units = re.search(r"\bUNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"\bDIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*)^\s*END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise PinError(f"{path}: UNITS, a rectangular DIEAREA or PINS is missing")
    statements = [" ".join(part.split()) for part in section.group(2).split(";")]
    pins = [parse_pin(statement) for statement in statements if statement.startswith("- ")]
    declared = int(section.group(1))
    if len(pins) != declared:
        raise PinError(f"{path}: PINS declares {declared} pins, {len(pins)} were read")
    return int(units.group(1)), [int(value) for value in die.groups()], pins


# ----------------------------------------------------------------------------
# Edges and positions
# ----------------------------------------------------------------------------
def pin_edge(pin, die):
    """The die edge that a pin touches, or core for supply straps."""
    left, bottom, right, top = die
    edges = set()
    for _, (x0, y0, x1, y1) in pin["shapes"]:
        if y1 == top:
            edges.add("north")
        if y0 == bottom:
            edges.add("south")
        if x0 == left:
            edges.add("west")
        if x1 == right:
            edges.add("east")
    if pin["use"] in ("POWER", "GROUND"):
        if edges:
            raise PinError(f"supply pin {pin['name']} reaches the {', '.join(sorted(edges))} edge")
        return "core"
    if len(edges) != 1:
        where = ", ".join(sorted(edges)) if edges else "no edge"
        raise PinError(f"pin {pin['name']} touches {where}, expected exactly one edge")
    return edges.pop()


def centre(box, axis):
    x0, y0, x1, y1 = box
    return (x0 + x1) / 2 if axis == "x" else (y0 + y1) / 2


def describe(pin, die, units):
    edge = pin_edge(pin, die)
    layers = sorted({layer for layer, _ in pin["shapes"]})
    if len(layers) != 1:
        raise PinError(f"pin {pin['name']} has shapes on {', '.join(layers)}")
    axis = "y" if edge in ("west", "east") else "x"
    positions = sorted(centre(box, axis) / units for _, box in pin["shapes"])
    x0, y0, x1, y1 = pin["shapes"][0][1]
    return {
        "name": pin["name"],
        "direction": pin["direction"] or "",
        "edge": edge,
        "layer": layers[0],
        "positions": positions,
        "size": ((x1 - x0) / units, (y1 - y0) / units),
    }


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
def bus_bit(name):
    match = BIT_NAME.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_rows(entries):
    """Bits of one bus in index order along one edge and layer make one row."""
    rows = []
    for edge in EDGE_ORDER:
        on_edge = sorted((entry for entry in entries if entry["edge"] == edge),
                         key=lambda entry: (entry["positions"][0], entry["name"]))
        for entry in on_edge:
            base, bit = bus_bit(entry["name"])
            last = rows[-1] if rows else None
            if (last and bit is not None and last["base"] == base and last["edge"] == edge
                    and last["layer"] == entry["layer"] and last["direction"] == entry["direction"]
                    and last["size"] == entry["size"]):
                step = bit - last["bits"][-1]
                if abs(step) == 1 and (len(last["bits"]) == 1 or step == last["bits"][-1] - last["bits"][-2]):
                    last["bits"].append(bit)
                    last["positions"].append(entry["positions"][0])
                    continue
            rows.append(dict(entry, base=base, bits=[bit] if bit is not None else [],
                             positions=list(entry["positions"])))
    return rows


def row_name(row):
    bits = row["bits"]
    if not bits:
        return row["name"]
    if len(bits) == 1:
        return f"{row['base']}[{bits[0]}]"
    return f"{row['base']}[{bits[0]}:{bits[-1]}]"


def row_position(row):
    positions = row["positions"]
    if len(positions) == 1:
        return f"{positions[0]:.2f}"
    text = f"{positions[0]:.2f} to {positions[-1]:.2f}"
    if row["edge"] == "core":
        pitches = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
        pitch = f", pitch {pitches.pop():.2f}" if len(pitches) == 1 else ""
        text += f" ({len(positions)} straps{pitch})"
    return text


def row_size(row):
    width, height = row["size"]
    if row["edge"] == "core":
        return f"{width:.2f} wide"
    return f"{width:.2f} x {height:.2f}"


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------
def netlist_ports(path, top):
    """Port bits of the top module, from its input and output declarations."""
    text = Path(path).read_text()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise PinError(f"{path}: no module {top}")
    bits = set()
    for kind, width, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);",
                                         module.group(1)):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                bits.add(name)
    if not bits:
        raise PinError(f"{path}: module {top} declares no ports")
    return bits


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def table(rows):
    header = ["Pin", "Direction", "Edge", "Layer", "Position (um)", "Shape (um)"]
    edges = {"core": "over core"}
    cells = [[row_name(row), row["direction"], edges.get(row["edge"], row["edge"]), row["layer"],
              row_position(row), row_size(row)] for row in rows]
    widths = [max(len(line[column]) for line in cells + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in cells:
        lines.append(" ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the pin table of the block from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--netlist", help="netlist whose top-level ports must all have a pin")
    parser.add_argument("--top", default="triangulum")
    parser.add_argument("--source", required=True, help="run and commit of the layout, for the header")
    parser.add_argument("--target", default="pin-table", help="make target named in the header")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        if not Path(options.def_file).is_file():
            raise PinError(f"{options.def_file}: no such DEF")
        units, die, pins = read_def(options.def_file)
        entries = [describe(pin, die, units) for pin in pins]

        if options.netlist:
            ports = netlist_ports(options.netlist, options.top)
            placed = {entry["name"] for entry in entries if entry["edge"] != "core"}
            missing = sorted(ports - placed)
            extra = sorted(placed - ports)
            if missing or extra:
                raise PinError(f"pins and netlist ports differ: no pin for {missing[:5]}, no port for {extra[:5]}")
    except PinError as error:
        print(f"pin_table: FAIL {error}", file=sys.stderr)
        return 1

    digest = hashlib.sha256(Path(options.def_file).read_bytes()).hexdigest()
    rows = group_rows(entries)
    header = (f".. Generated by scripts/pin_table.py from the final DEF of {options.source}\n"
              f"   (sha256 {digest[:12]}). make {options.target} writes it again.\n")
    Path(options.out).write_text(header + "\n" + table(rows) + "\n")

    signal = sum(1 for entry in entries if entry["edge"] != "core")
    print(f"pin_table: {signal} signal pins and {len(entries) - signal} supply pins in {len(rows)} rows, "
          f"written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
