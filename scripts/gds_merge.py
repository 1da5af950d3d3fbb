#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", nargs="*", default=[], metavar="PATTERN",
                        help="cells that may stay empty, such as macros without a layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # layer map and DEF options of the platform
    # The reader looks for relative LEF paths beside the DEF, and takes a macro
    # whose LEF it misses as a dummy without a size, which misplaces mirrored
    # instances, so the paths are made absolute.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds merge: no cell {args.top} in {args.def_file}")

    # The cells' drawn layouts replace the abstracts that the LEF gave.
    used = {layout.cell(index).name for index in top.called_cells()}
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    dummies = sorted(name for name in used if name not in macros and not name.startswith("VIA"))
    if dummies:
        sys.exit(f"gds merge: no LEF macro for {', '.join(dummies[:10])}")
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, cell_options)

    # library cells that the design does not use leave again
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    missing = sorted(name for name in used if layout.cell(name).is_empty() and not name.startswith("VIA")
                     and not any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty))
    if missing:
        sys.exit(f"gds merge: no layout for {', '.join(missing[:10])}")

    layout.write(args.out)
    print(f"gds merge: {args.out}, {len(used)} cells under {args.top}")


if __name__ == "__main__":
    main()
