#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

MACROS = ("fakeram7_", "fakeregfile_")


def main():
    parser = argparse.ArgumentParser(description="Streams the final DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))

    # READ THE DEF
    # The technology names its LEF relative to the DEF's folder, which loses the
    # vias of a DEF read from elsewhere, so every LEF is named by its full path.
    # Cells come in as empty placeholders and take their layout from the kit.
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(platform / "lef" / name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_64x256.lef", "fakeram7_128x64.lef", "fakeram7_256x256.lef", "fakeregfile_128x64.lef")]
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    masters = {layout.cell(index).name for index in top.called_cells()}

    # CELL LAYOUTS
    # The SRAMs have no layout in the kit and stay empty, so that sign-off takes
    # them as black boxes with their LEF pins.
    kit = db.Layout()
    for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
        kit.read(str(platform / "gds" / name))
    missing = []
    for name in sorted(masters):
        cell = layout.cell(name)
        if name.startswith(MACROS):
            cell.clear()
            cell.ghost_cell = False
            continue
        if not cell.is_ghost_cell() and not cell.is_empty():
            continue
        source = kit.cell(name)
        if source is None:
            missing.append(name)
            continue
        cell.clear()
        cell.copy_tree(source)
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells, such as {missing[0]}")

    layout.write(args.out)
    print(f"stream: {args.out} with {len(masters)} cells under {top.name}")


if __name__ == "__main__":
    main()
