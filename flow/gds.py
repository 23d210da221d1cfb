#!/usr/bin/env python3
"""Stream a level's final DEF to GDS with the layouts of its cells, memories and partitions.

Usage: gds.py LEVEL BUILD_ROOT
"""

import subprocess
import sys
from pathlib import Path

import klayout.db as db

METAL_LAYERS = (8, 10, 30, 50, 67, 126, 134)
DRAWING = 0
PIN = 2


def settings(level):
    script = ("source flow/settings/kit.tcl; source flow/settings/%s.tcl; "
              "foreach name {tech_lef cell_lef sram_lef cell_gds sram_gds layer_map partitions} "
              "{ puts \"$name=[set $name]\" }" % level)
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("=", 1) for line in text.splitlines())


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    level, build_root = sys.argv[1], Path(sys.argv[2]).resolve()
    values = settings(level)
    partitions = values["partitions"].split()
    lefs = [values["tech_lef"], values["cell_lef"], values["sram_lef"]]
    lefs += [str(build_root / p / "abstract" / ("%s.lef" % p)) for p in partitions]
    sources = [values["cell_gds"], values["sram_gds"]]
    sources += [str(build_root / p / "final.gds") for p in partitions]
    def_path = build_root / level / "final.def"
    out_path = build_root / level / "final.gds"

    # cells of the DEF stay empty until their own layouts are read; LEF paths are absolute, so
    # the DEF's folder does not matter
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = values["layer_map"]
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layout = db.Layout()
    layout.read(str(def_path), options)
    top = layout.top_cell()
    if top.name != level:
        sys.exit("the DEF's top cell is %s, not %s" % (top.name, level))

    # a cell already read keeps its layout, so the kit's cells inside a partition are shared
    for source in sources:
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(source, options)

    # the libraries' unused cells go
    for cell in [cell for cell in layout.top_cells() if cell.name != level]:
        layout.prune_cell(cell.cell_index(), -1)

    # pins are drawn on the metal's own datatype too, so wires of the level above reach them
    copied = 0
    for number in METAL_LAYERS:
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        for shape in top.shapes(pin).each():
            top.shapes(drawing).insert(shape)
            copied += 1

    # every cell that the DEF places must have come with a layout
    placed = {instance.cell.name for instance in top.each_inst()}
    empty = sorted(name for name in placed if not name.startswith("VIA_") and
                   (layout.cell(name).is_ghost_cell() or layout.cell(name).bbox().empty()))
    if empty:
        sys.exit("cells without a layout: %s" % ", ".join(empty[:20]))
    # no write time in the header, so that the file's digest is the layout's
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(str(out_path), save)
    print("gds: %s, %d cells, %d pin shapes drawn" % (out_path, layout.cells(), copied))
    return 0


if __name__ == "__main__":
    sys.exit(main())
