# ============================================================================
# spare_picture.py - picture of the spare islands and their use
# ============================================================================
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="file of spare names that an ECO used")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    used = set(open(args.used).read().split()) if args.used else set()

    # Layers: die, macros, spares, used spares
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("spares")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "spare", "used"], 1)}
    top.shapes(layers["die"]).insert(db.DBox(die[0], die[1], die[2], die[3]))

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    counts = {"macro": 0, "spare": 0, "used": 0}
    for match in pattern.finditer(components):
        name, master, x, y, orient = match.groups()
        x = int(x) / units
        y = int(y) / units
        width, height = sizes.get(master, (1.0, 1.0))
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        if master.startswith("RM_"):
            kind = "macro"
            box = db.DBox(x, y, x + width, y + height)
        elif name.startswith("spare_"):
            kind = "used" if name in used else "spare"
            # Spares are drawn 8 um larger on each side so that an island
            # shows at the picture's scale.
            box = db.DBox(x - 8, y - 8, x + width + 8, y + height + 8)
        else:
            continue
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    if counts["spare"] + counts["used"] == 0:
        sys.exit("spare_picture: no spare cell in " + args.def_file)
    if used and counts["used"] != len(used):
        sys.exit("spare_picture: %d of %d used spares found" % (counts["used"], len(used)))

    # Drawing
    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"die": (0xffffff, 1), "macro": (0x808080, 1), "spare": (0x2e8b57, 0), "used": (0xd02020, 0)}
    for name, (colour, pattern_index) in colours.items():
        properties = lay.LayerProperties()
        properties.source = "%d/0@%d" % (list(layers).index(name) + 1, index + 1)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern_index
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.out, 1600, 420)
    print("spare_picture: %d macros, %d spare cells, %d used, wrote %s" % (counts["macro"], counts["spare"] + counts["used"], counts["used"], args.out))


if __name__ == "__main__":
    main()
