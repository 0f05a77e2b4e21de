#!/usr/bin/env python3
# =============================================================================
# picture.py : placement picture of a level from its DEF
# =============================================================================
# python3 flow/picture.py LEVEL DEF PNG, from the repository's root

import re
import sys
import tkinter

import klayout.db as db
import klayout.lay as lay

WIDTH = 1500

# Drawing order, colour and fill of each kind of instance
KINDS = {
    "die":   (0x000000, 1),
    "tile":  (0x3060c0, 2),
    "sram":  (0xc04040, 2),
    "tap":   (0xb0b0b0, 0),
    "flop":  (0x10a040, 0),
    "cell":  (0xe0a020, 0),
    "pin":   (0x800080, 0),
    "spare": (0xe00000, 0),
}


def level_lefs(level):
    settings = tkinter.Tcl()
    settings.eval("source flow/settings/platform.tcl")
    settings.eval(f"source flow/settings/{level}.tcl")
    return [settings.getvar("tech_lef"), *settings.splitlist(settings.getvar("cell_lefs"))]


# Returns {master (width, height)} and the set of block masters.
def macro_sizes(lef_files):
    sizes = {}
    blocks = set()
    for lef in lef_files:
        macro = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(macro)
    return sizes, blocks


def kind_of(master, blocks):
    if master.startswith("fakeram"):
        return "sram"
    if master in blocks:
        return "tile"
    if master.startswith("TAPCELL"):
        return "tap"
    if re.match(r"(DFF|SDF|DHL|DLL)", master):
        return "flop"
    return "cell"


def main(level, def_file, png):
    sizes, blocks = macro_sizes(level_lefs(level))
    with open(def_file) as text:
        design = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", design).groups()]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(KINDS)}

    def box(kind, x0, y0, x1, y1):
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

    box("die", *die)

    # Placed instances, with the sizes of their LEF masters
    components = design[design.index("\nCOMPONENTS"):design.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", components, re.S):
        name, master, rest = match.groups()
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not placed or master not in sizes:
            continue
        x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
        width, height = sizes[master]
        if placed.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        if name.startswith("spare_"):
            # Grown so that a cluster shows at the picture's scale
            grow = (die[2] - die[0]) / 400
            box("spare", x - grow, y - grow, x + width + grow, y + height + grow)
            continue
        box(kind_of(master, blocks), x, y, x + width, y + height)

    # Ports, drawn larger than their pins so that they show at this scale
    pins = design[design.index("\nPINS"):design.index("END PINS")]
    mark = (die[2] - die[0]) / 500
    for match in re.finditer(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins):
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        box("pin", x - mark, y - mark, x + mark, y + mark)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("top").cell_index(), index)
    for number, (kind, (colour, fill)) in enumerate(KINDS.items()):
        properties = lay.LayerProperties()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = fill
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, WIDTH, int(WIDTH * (die[3] - die[1]) / (die[2] - die[0])) + 20)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: picture.py LEVEL DEF PNG")
    main(*sys.argv[1:])
