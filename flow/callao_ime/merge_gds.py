#!/usr/bin/env python3
# =============================================================================
# merge_gds.py : top DEF, tile and cell layouts into one GDS
# =============================================================================
# python3 flow/callao_ime/merge_gds.py DEF GDS, from the repository's root

import fnmatch
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
from merge_gds import flow_settings  # noqa: E402

LEVEL = "callao_ime"


def main(def_file, gds_file):
    settings = flow_settings(LEVEL)
    words = lambda name: settings.splitlist(settings.getvar(name))

    # Reader options of the kit, with every LEF named by its full path
    technology = db.Technology()
    technology.load(settings.getvar("klayout_tech"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [settings.getvar("tech_lef"), *words("cell_lefs")]
    config.paths_relative_to_cwd = True

    # The tile and the cells come from their own layouts, not from their LEF
    # views. They are read into one library, so that the cells inside the
    # tile's layout are the kit's own and not renamed copies of them. Cells
    # that may have no layout stay empty.
    library = db.Layout()
    once = db.LoadLayoutOptions()
    once.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for file in words("cell_gds"):
        if not os.path.isfile(file):
            sys.exit(f"merge_gds: no layout file {file}")
        library.read(file, once)
    config.macro_layouts = [library]
    known = {cell.name for cell in library.each_cell()}
    empty = words("empty_cells")

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(LEVEL)
    if top is None:
        sys.exit(f"merge_gds: {def_file} holds no cell {LEVEL}")

    missing = set()
    emptied = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith(config.via_cellname_prefix) or cell.name.startswith("VIA"):
            continue
        if cell.name in known:
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty):
            cell.clear()
            emptied.add(cell.name)
        else:
            missing.add(cell.name)
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    # Pin shapes of the ports are copied onto the drawn metal, as in the tile.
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
    print(f"merge_gds: {gds_file}, {sum(1 for _ in top.each_child_cell())} cells, "
          f"{len(emptied)} left empty ({', '.join(sorted(emptied))}), {pins} pin shapes added to the metal")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gds.py DEF GDS")
    main(*sys.argv[1:])
