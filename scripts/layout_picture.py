# ============================================================================
# layout_picture.py - units, macros and clock gates of a placed layout
# ============================================================================
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

# A cell takes the first unit whose pattern matches its name.
UNITS = [
    ("self-test", 0x000080, r"u_mbist/|/g_collar\[\d\]\.u_collar/"),
    ("lane 0", 0x1f5fbf, r"u_core/u_pass/(u_lane0/|lane_[^/]*\[0\]|[^/]*x_select\[0\]|w_select\[0\]|"
                         r"u_normalizer/lane_step_log\[0\]|g_[^/]*\[0\][^/]*g_built)"),
    ("lane 1", 0x8e44c8, r"u_core/u_pass/(g_lane1\.u_lane1/|lane_[^/]*\[1\]|[^/]*x_select\[1\]|w_select\[1\]|"
                         r"u_normalizer/lane_step_log\[1\]|g_[^/]*\[1\][^/]*g_built)"),
    ("coefficients", 0xc0392b, r"u_core/u_pass/u_coef/"),
    ("history", 0xe67ec0, r"u_core/u_pass/u_history/"),
    ("pass, other", 0x9aa32a, r"u_core/u_pass/"),
    ("engine", 0x2e9e44, r"u_core/u_engine/"),
    ("banks", 0xf08a1c, r"u_core/u_banks/"),
    ("samples", 0x22b5c8, r"u_core/u_samples/"),
    ("control", 0x8b5a2b, r"u_core/u_sequencer/|u_registers/|u_alarm/|u_ring/|u_clock_mux/|u_reset_"),
]
SPARE = r"spare_"
TREE = r"clkbuf_|scan_en_tree_|gate_buffer_"
GATE_MASTER = "sg13g2_lgcp_1"
GATE_NAME = r".*u_gate[^/]*/u_cell$"
MUX_GATE = r"u_clock_mux/"
BUFFER_NAME = r"gate_buffer_"

# Colours of the rest
OTHER = 0xcfcfcf
SPARE_COLOUR = 0x404040
MACRO = 0xe8e8e8
MACRO_FRAME = 0x303030
REGION = 0x000000
GATE = 0xffe000
BUFFER = 0xff2020
TEXT = 0x000000

# Nets with more pins than this are left out when unnamed cells take the
# unit of their neighbours, because clock, reset and scan nets reach every unit.
NEIGHBOUR_PINS = 16

GRID = 0.01


def read_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS" and name not in classes:
                classes[name] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    if not start:
        return ""
    return text[start.end():text.index("END " + name, start.end())]


def plain(name):
    return name.replace("\\", "")


def read_nets(text):
    nets = []
    for statement in section(text, "NETS").split("\n    - ")[1:]:
        head = re.split(r"\s\+ |;", statement, 1)[0]
        pins = [plain(instance) for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head) if instance != "PIN"]
        nets.append(pins)
    return nets


def read_groups(text):
    groups = {}
    for statement in section(text, "GROUPS").split("\n    - ")[1:]:
        head = statement.split("+", 1)[0].split(";", 1)[0].split()
        groups[head[0]] = [plain(member) for member in head[1:]]
    return groups


def unit_of(name):
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def spread(units, nets):
    neighbours = collections.defaultdict(set)
    for pins in nets:
        if len(pins) <= NEIGHBOUR_PINS:
            for pin in pins:
                neighbours[pin].update(pins)
    # Each round, every cell without a unit takes the most common unit of its
    # neighbours that had one at the start of the round.
    changed = True
    while changed:
        found = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = collections.Counter(units[other] for other in neighbours[name]
                                        if other in units and units[other] is not None and units[other] >= 0)
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        units.update(found)
        changed = bool(found)


def draw_text(shapes, string, x, y, height):
    generator = db.TextGenerator.default_generator()
    scale = height / (generator.text(string, GRID, 1.0).bbox().height() * GRID)
    region = generator.text(string, GRID, scale)
    shapes.insert(region.moved(int(round(x / GRID)), int(round(y / GRID))))


def draw_frame(shapes, box, width):
    outer = db.Region(box.enlarged(width).to_itype(GRID))
    shapes.insert(outer - db.Region(box.to_itype(GRID)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, classes = read_lefs(args.lef)
    text = open(args.def_file).read()
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die_match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units_match or not die_match:
        sys.exit("layout_picture: no units or die area in " + args.def_file)
    dbu = int(units_match.group(1))
    die = db.DBox(*[int(value) / dbu for value in die_match.groups()])

    # Placed components
    pattern = re.compile(r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    cells = {}
    macros = []
    missing = set()
    for match in pattern.finditer(section(text, "COMPONENTS")):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            missing.add(master)
            continue
        cell_class = classes.get(master, "")
        # Fill, decap, tap and antenna cells by their LEF class
        if cell_class.startswith("CORE") and cell_class != "CORE":
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        box = db.DBox(int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
        if cell_class.startswith("BLOCK"):
            macros.append((plain(name), box))
        else:
            cells[plain(name)] = (master, box)
    if missing:
        sys.exit("layout_picture: no LEF size for " + " ".join(sorted(missing)))
    if not macros:
        sys.exit("layout_picture: no macro in " + args.def_file)

    # Clock gates, without the clock mux's own and the spares
    gates = [name for name, (master, _) in cells.items()
             if master == GATE_MASTER and re.match(GATE_NAME, name) and not re.match(MUX_GATE, name)]
    if not gates:
        sys.exit("layout_picture: no clock gate (%s named *u_gate*/u_cell) in %s" % (GATE_MASTER, args.def_file))
    buffers = [name for name in cells if re.match(BUFFER_NAME, name)]

    # Units by name, by DEF group and by neighbours
    nets = read_nets(text)
    groups = read_groups(text)
    units = {}
    for name in cells:
        if re.match(SPARE, name):
            units[name] = -1
        elif re.match(TREE, name):
            units[name] = -2
        else:
            units[name] = unit_of(name)
    named = sum(1 for unit in units.values() if unit is not None and unit >= 0)
    for members in groups.values():
        votes = collections.Counter(units[member] for member in members
                                    if units.get(member) is not None and units[member] >= 0)
        if votes:
            unit = max(sorted(votes), key=votes.get)
            for member in members:
                if member in units and units[member] is None:
                    units[member] = unit
    spread(units, nets)
    grouped = sum(1 for unit in units.values() if unit is not None and unit >= 0) - named

    # Gate and buffer pairs by the net between them
    partner = {}
    gate_set = set(gates)
    for pins in nets:
        if len(pins) <= NEIGHBOUR_PINS:
            for buffer in [pin for pin in pins if re.match(BUFFER_NAME, pin)]:
                for gate in [pin for pin in pins if pin in gate_set]:
                    partner[buffer] = gate

    # Layers
    layout = db.Layout()
    layout.dbu = GRID
    top = layout.create_cell("layout")
    names = ["other", "spare"] + ["unit%d" % index for index in range(len(UNITS))] + \
            ["region", "macro", "gate", "buffer", "text"]
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names, 1)}

    # Cells
    for name, (master, box) in cells.items():
        if name in gate_set or name in partner:
            continue
        unit = units[name]
        if unit is None or unit == -2:
            layer = "other"
        elif unit == -1:
            layer = "spare"
        else:
            layer = "unit%d" % unit
        top.shapes(layers[layer]).insert(box)

    for region in re.findall(r"- \S+ ((?:\( -?\d+ -?\d+ \) ?)+)", section(text, "REGIONS")):
        corners = [int(value) / dbu for value in re.findall(r"-?\d+", region)]
        for index in range(0, len(corners), 4):
            draw_frame(top.shapes(layers["region"]), db.DBox(*corners[index:index + 4]), die.height() * 0.006)

    # Macros and their names
    label_height = die.height() * 0.045
    for name, box in macros:
        top.shapes(layers["macro"]).insert(box)
        label = re.sub(r"^u_", "", name.split("/")[-2] if "/" in name else name)
        draw_text(top.shapes(layers["text"]), label, box.left + label_height * 0.5,
                  box.center().y - label_height * 0.5, label_height)

    # Gates and buffers are drawn larger than they are so that they show
    # at README size, each buffer on the side of its gate where it stands.
    marker = die.height() * 0.03
    for gate in gates:
        centre = cells[gate][1].center()
        top.shapes(layers["gate"]).insert(db.DBox(centre.x - marker / 2, centre.y - marker / 2,
                                                  centre.x + marker / 2, centre.y + marker / 2))
    for buffer in buffers:
        centre = cells[buffer][1].center()
        if buffer in partner:
            gate = cells[partner[buffer]][1].center()
            dx = centre.x - gate.x
            dy = centre.y - gate.y
            if abs(dx) >= abs(dy):
                centre = db.DPoint(gate.x + (marker if dx >= 0 else -marker), gate.y)
            else:
                centre = db.DPoint(gate.x, gate.y + (marker if dy >= 0 else -marker))
        top.shapes(layers["buffer"]).insert(db.DBox(centre.x - marker / 2, centre.y - marker / 2,
                                                    centre.x + marker / 2, centre.y + marker / 2))

    # Legend below the die
    entries = [(name, "unit%d" % index) for index, (name, _, _) in enumerate(UNITS)]
    entries += [("trees, other", "other"), ("spare islands", "spare"), ("SRAM macro", "macro"),
                ("DEF region", "region"), ("clock gate", "gate"), ("gate buffer", "buffer")]
    columns = 5
    text_height = die.height() * 0.05
    pitch_x = die.width() / columns
    pitch_y = text_height * 1.8
    for index, (label, layer) in enumerate(entries):
        x = die.left + (index % columns) * pitch_x
        y = die.bottom - pitch_y * (1 + index // columns) - text_height
        box = db.DBox(x, y, x + text_height * 1.4, y + text_height)
        if layer == "region":
            draw_frame(top.shapes(layers[layer]), box.enlarged(-die.height() * 0.006), die.height() * 0.006)
        else:
            top.shapes(layers[layer]).insert(box)
        draw_text(top.shapes(layers["text"]), label, x + text_height * 2, y, text_height)
    window = top.dbbox().enlarged(die.height() * 0.02)

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    styles = {"other": (OTHER, OTHER), "spare": (SPARE_COLOUR, SPARE_COLOUR), "region": (REGION, REGION),
              "macro": (MACRO, MACRO_FRAME), "gate": (GATE, 0x000000), "buffer": (BUFFER, 0x000000),
              "text": (TEXT, TEXT)}
    for number, (_, colour, _) in enumerate(UNITS):
        styles["unit%d" % number] = (colour, colour)
    # The view draws the last layer of its list on top.
    for name in names:
        properties = lay.LayerProperties()
        properties.source = "%d/0@%d" % (names.index(name) + 1, index + 1)
        properties.fill_color, properties.frame_color = styles[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    height = int(round(args.width * window.height() / window.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, window, False)

    drawn = len(cells) - len(gates) - len(partner)
    unknown = sum(1 for name, unit in units.items() if unit is None and name not in gate_set)
    print("layout_picture: %d macros, %d clock gates, %d gate buffers (%d paired), %d further cells "
          "(%d in a unit by name, %d by group or neighbours, %d in none), wrote %s"
          % (len(macros), len(gates), len(buffers), len(partner), drawn, named, grouped, unknown, args.out))


if __name__ == "__main__":
    main()
