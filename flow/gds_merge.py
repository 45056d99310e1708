#!/usr/bin/env python3
# ==============================================================================
#  gds_merge.py  final DEF and kit cell layouts to GDS
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
MACRO_LEFS = [
    "lef/fakeram_256x64.lef",
    "lef/fakeram_32x46.lef",
    "lef/fakeregfile_64x64.lef",
    "lef/fakeram7_64x256.lef",
]
CELL_GDS = [
    "gds/asap7sc7p5t_28_R_220121a.gds",
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
]
OUTLINE = (235, 0)


def platform_path(name):
    return os.path.join(PLATFORM, name)


def read_def(def_file):
    # The technology file gives the layer map. Its LEF paths count from the
    # DEF's folder, so every LEF is named here with its full path instead.
    technology = db.Technology()
    technology.load(platform_path("KLayout/asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [platform_path(name) for name in [TECH_LEF] + CELL_LEFS + MACRO_LEFS]

    # Every master is drawn from its LEF first, so the SRAMs, which have no
    # layout in the kit, keep their outline as black boxes.
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def cell_names(gds_file):
    library = db.Layout()
    library.read(gds_file)
    return {cell.name for cell in library.each_cell()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="fake.*",
                        help="cells that may have no layout and stay as black boxes")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # Masters of the design, before the kit libraries add their other cells
    used = {layout.cell(index).name for index in top.called_cells()}

    # Each kit layout replaces the LEF view of its cell
    laid = set()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in CELL_GDS:
        path = platform_path(gds)
        laid |= cell_names(path)
        layout.read(path, options)

    # A master without a layout is an error, except for the macros, which stay
    # as black boxes holding their LEF pins. The reader draws the vias itself.
    allow_empty = re.compile(args.allow_empty)
    unlaid = {name for name in used if name not in laid and not name.startswith("VIA_")}
    boxes = sorted(name for name in unlaid if allow_empty.fullmatch(name))
    missing = sorted(name for name in unlaid if not allow_empty.fullmatch(name))
    if missing:
        sys.exit(f"gds_merge: no layout for {', '.join(missing)}")

    # Black boxes keep only their outline, because sign-off draws an empty
    # macro's LEF pins itself. Pins drawn here count as top metal, and the
    # abstracts' own gaps (fakeram_256x64's signal pins lie 24 nm from its
    # supply stripes) then fail M4.S.2.
    outline = layout.find_layer(*OUTLINE)
    for name in boxes:
        cell = layout.cell(name)
        for index in layout.layer_indexes():
            if index != outline:
                cell.shapes(index).clear()

    # Library cells that the design does not use are dropped
    keep = set(top.called_cells()) | {top.cell_index()}
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep])

    # Without dates, equal layouts give equal files
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds_merge: {args.out}: {len(used)} masters, {len(used & laid)} from the kit layouts, "
          f"black boxes {', '.join(boxes) if boxes else 'none'}")


if __name__ == "__main__":
    main()
