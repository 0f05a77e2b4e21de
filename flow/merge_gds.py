#!/usr/bin/env python3
# =============================================================================
# merge_gds.py : final DEF and cell layouts into one GDS
# =============================================================================
# python3 flow/merge_gds.py LEVEL DEF GDS, from the repository's root

import sys
import tkinter

import klayout.db as db


def flow_settings(level):
    settings = tkinter.Tcl()
    settings.eval("source flow/settings/platform.tcl")
    settings.eval(f"source flow/settings/{level}.tcl")
    return settings


def main(level, def_file, gds_file):
    settings = flow_settings(level)
    words = lambda name: settings.splitlist(settings.getvar(name))

    # Reader options of the kit, with every LEF named by its full path
    technology = db.Technology()
    technology.load(settings.getvar("klayout_tech"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [settings.getvar("tech_lef"), *words("cell_lefs")]
    config.paths_relative_to_cwd = True

    # Standard cells come from their own layouts, not from their LEF views.
    libraries = []
    for file in words("cell_gds"):
        library = db.Layout()
        library.read(file)
        libraries.append(library)
    config.macro_layouts = libraries
    known = {cell.name for library in libraries for cell in library.each_cell()}

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(level)
    if top is None:
        sys.exit(f"merge_gds: {def_file} holds no cell {level}")

    # Each placed cell must have a layout; vias are made from the DEF.
    missing = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith(config.via_cellname_prefix) or cell.name.startswith("VIA"):
            continue
        if cell.name not in known:
            missing.add(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    # The ports' pin shapes are copied onto the drawn metal, so that the
    # parent's wires find metal wherever they meet a pin.
    pins = 0
    for info in list(layout.layer_infos()):
        if not info.name.endswith(config.pins_suffix):
            continue
        metal = info.name[: -len(config.pins_suffix)]
        drawn = layout.layer(db.LayerInfo(info.layer, config.routing_datatype, metal))
        region = db.Region(top.shapes(layout.layer(info))) - db.Region(top.shapes(drawn))
        top.shapes(drawn).insert(region)
        pins += region.count()

    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    top.write(gds_file, save)
    print(f"merge_gds: {gds_file}, {sum(1 for _ in top.each_child_cell())} cells, {pins} pin shapes added to the metal")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: merge_gds.py LEVEL DEF GDS")
    main(*sys.argv[1:])
