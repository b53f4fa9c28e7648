#!/usr/bin/env python3
# ============================================================================
# gds.py  routed DEF merged with cell and macro GDS
# ============================================================================
import argparse
import os
import subprocess
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Kit paths, from the layout settings
# ----------------------------------------------------------------------------
SETTINGS_QUERY = """
source $::env(FLOW_SETTINGS)
puts "top $design_top"
puts "platform $kit_platform"
foreach lef [list $kit_tech_lef $kit_cell_lef {*}$macro_lefs] { puts "lef $lef" }
foreach macro [list $macro_coef $macro_dual] { puts "macro_gds $kit_root/sg13g2_sram/gds/$macro.gds" }
"""


def kit_paths():
    result = subprocess.run(["tclsh"], input=SETTINGS_QUERY, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"gds: settings unreadable: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        values.setdefault(key, []).append(value)
    platform = values["platform"][0]
    return {
        "top": values["top"][0],
        "tech": os.path.join(platform, "sg13g2.lyt"),
        "map": os.path.join(platform, "sg13g2.map"),
        "lefs": values["lef"],
        "gds": [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + values["macro_gds"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    kit = kit_paths()
    for path in [args.def_file, kit["tech"], kit["map"]] + kit["lefs"] + kit["gds"]:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing input {path}")

    # ------------------------------------------------------------------------
    # DEF with the kit's layer map
    # ------------------------------------------------------------------------
    # The technology names its LEF files relative to the DEF's folder, and a
    # DEF read from elsewhere then loses its vias with a warning only. Every
    # LEF and the map are therefore given with absolute paths.
    technology = db.Technology()
    technology.load(kit["tech"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.abspath(kit["map"])
    lefdef.lef_files = [os.path.abspath(path) for path in kit["lefs"]]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(kit["top"])
    if top is None:
        sys.exit(f"gds: no cell {kit['top']} in {args.def_file}")

    # ------------------------------------------------------------------------
    # Cell and macro layouts
    # ------------------------------------------------------------------------
    # Abstract views from the LEF are emptied and filled again from the GDS;
    # vias that the DEF made stay as they are.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    drawn = set()
    for path in kit["gds"]:
        library = db.Layout()
        library.read(path)
        drawn.update(cell.name for cell in library.each_cell())
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(kit["top"])
    merged_top.copy_tree(layout.cell(kit["top"]))

    # Every master placed in the top needs its own GDS; some kit cells inside
    # the macros are empty on purpose and are not checked.
    placed = {merged.cell(index).name for index in merged_top.each_child_cell()}
    missing = sorted(name for name in placed if name not in drawn and not name.startswith("VIA"))
    if missing:
        sys.exit(f"gds: {len(missing)} placed masters have no GDS, first {missing[:10]}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = args.out + ".part"
    merged.write(partial, db.SaveLayoutOptions())
    os.replace(partial, args.out)
    print(f"gds: {args.out}, {sum(1 for _ in merged.each_cell())} cells, "
          f"top {kit['top']} {merged_top.bbox().width() * merged.dbu:.2f} x "
          f"{merged_top.bbox().height() * merged.dbu:.2f} um")


if __name__ == "__main__":
    main()
