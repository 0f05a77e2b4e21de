#!/usr/bin/env python3
# =============================================================================
# readback_layout.py : hand-off LEF against hand-off GDS
# =============================================================================
# python3 scripts/readback_layout.py HANDOFF_DIR LEVEL..., from the repository's root

import os
import re
import sys

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYER_MAP = os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout", "asap7.lyt")

# LEF sizes are in um to 1 nm.
TOLERANCE_UM = 0.0005


def die_layer():
    with open(LAYER_MAP) as stream:
        found = re.search(r"DIEAREA\s*:\s*(\d+)/(\d+)", stream.read())
    if not found:
        raise ValueError(f"no DIEAREA layer in {LAYER_MAP}")
    return int(found.group(1)), int(found.group(2))


def read_lef(path, level):
    """Returns the macro's size, origin and pin names."""
    with open(path) as stream:
        words = re.sub(r"#.*", "", stream.read()).split()
    size = None
    origin = (0.0, 0.0)
    pins = []
    inside = False
    for index, word in enumerate(words):
        following = words[index + 1 : index + 5]
        if word == "MACRO" and following[:1] == [level]:
            inside = True
        elif not inside:
            continue
        elif word == "END" and following[:1] == [level]:
            break
        elif word == "SIZE":
            size = (float(following[0]), float(following[2]))
        elif word == "ORIGIN":
            origin = (float(following[0]), float(following[1]))
        elif word == "PIN":
            pins.append(following[0])
    if not inside:
        raise ValueError(f"{path} holds no MACRO {level}")
    if size is None:
        raise ValueError(f"{path} gives no SIZE for {level}")
    return size, origin, pins


def read_gds(path, level, layer):
    """Returns the top cell's box, its boundary shapes' box and label texts."""
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(level)
    if top is None:
        raise ValueError(f"{path} holds no cell {level}")
    if top.is_empty():
        raise ValueError(f"cell {level} of {path} is empty")
    boundary = db.Box()
    index = layout.find_layer(*layer)
    if index is not None:
        boundary = top.bbox_per_layer(index)
    texts = []
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            texts.append(shape.text_string)
    return top.dbbox(), boundary.to_dtype(layout.dbu), texts


def same(first, second):
    return abs(first - second) <= TOLERANCE_UM


def check_level(handoff, level, layer):
    (width, height), (x_origin, y_origin), pins = read_lef(os.path.join(handoff, level, f"{level}.lef"), level)
    box, boundary, texts = read_gds(os.path.join(handoff, level, f"{level}.gds"), level, layer)

    # The LEF's ORIGIN moves the cell's lower left corner to the origin.
    expected = db.DBox(-x_origin, -y_origin, -x_origin + width, -y_origin + height)
    faults = []
    for name, found in (("cell box", box), ("boundary", boundary)):
        if found.empty():
            faults.append(f"no {name}")
        elif not all(same(a, b) for a, b in zip(
                (found.left, found.bottom, found.right, found.top),
                (expected.left, expected.bottom, expected.right, expected.top))):
            faults.append(f"{name} {found} is not the LEF's {expected}")

    # A pin may carry a label on every layer that it reaches, so names are
    # compared, not shapes.
    lef_names = set(pins)
    gds_names = set(texts)
    if len(pins) != len(lef_names):
        faults.append(f"{len(pins) - len(lef_names)} LEF pins named twice")
    for name, names in (("no GDS label", lef_names - gds_names), ("no LEF pin", gds_names - lef_names)):
        if names:
            faults.append(f"{len(names)} with {name}: {', '.join(sorted(names)[:5])}")

    print(f"LAYOUT {level:<10} LEF {width:.3f} x {height:.3f} um, {len(lef_names)} pins; "
          f"GDS box {box.width():.3f} x {box.height():.3f} um, boundary {boundary.width():.3f} x "
          f"{boundary.height():.3f} um, {len(gds_names)} label names in {len(texts)} texts")
    return faults


def main(handoff, levels):
    layer = die_layer()
    failed = False
    for level in levels:
        try:
            faults = check_level(handoff, level, layer)
        except (OSError, RuntimeError, ValueError) as error:
            faults = [str(error)]
        if faults:
            failed = True
            print(f"LAYOUT FAIL {level}: {'; '.join(faults)}")
        else:
            print(f"LAYOUT PASS {level}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: readback_layout.py HANDOFF_DIR LEVEL...")
    sys.exit(main(sys.argv[1], sys.argv[2:]))
