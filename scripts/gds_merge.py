#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # LEF/DEF READER
    # The LEF paths are given whole, because the .lyt's own paths count from the DEF's folder, and a DEF read from
    # elsewhere would lose its vias with a warning only.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"expected one top cell in {args.def_file}, found {len(tops)}")
    top = tops[0]
    top_name = top.name

    # CELL LAYOUTS
    # The cells that the DEF reader drew from their LEF views are emptied and filled from the kit's GDS.
    masters = macro_names(args.lef)
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used & masters:
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path)
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    kept_empty = []
    for name in sorted(used & masters):
        if layout.cell(name).is_empty():
            if allowed and allowed.fullmatch(name):
                kept_empty.append(name)
            else:
                missing.append(name)
    if missing:
        sys.exit("no layout for cells: " + " ".join(missing))

    layout.write(args.output)
    top = layout.cell(top_name)
    box = top.dbbox()
    print(f"cells used: {len(used & masters)}, without layout (black boxes): {' '.join(kept_empty) or 'none'}")
    print(f"top {top_name}: {box.width():.2f} x {box.height():.2f} um, {top.child_instances()} instances")
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
