#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def placed_masters(path):
    masters = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.add(match.group(1))
    if not masters:
        raise SystemExit("def_to_gds: no components in " + path)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the standard cells")
    parser.add_argument("--abstract", default="^$", help="cells with no layout, left empty, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ
    # LEF paths are given in full here: the technology file's own are relative to the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()
    used = {layout.cell(index).name: index for index in top.called_cells()}

    # CELL LAYOUTS
    # Each cell that the DEF places is drawn from the cell layouts in place of its LEF abstract.
    lef_cells = placed_masters(args.def_path)
    drawn = set()
    for gds in args.gds:
        library = db.Layout()
        library.read(gds)
        for cell in library.each_cell():
            if cell.name in used and cell.name not in drawn and cell.name in lef_cells:
                target = layout.cell(used[cell.name])
                target.clear()
                target.copy_tree(cell)
                drawn.add(cell.name)

    # CHECK
    abstract = re.compile(args.abstract)
    missing = sorted(name for name in lef_cells if name not in drawn and not abstract.search(name))

    # The SRAM models have no layout, and their LEF puts supply stripes 24 nm from the signal pins, closer
    # than M4 allows; the cells are left empty, as a model's place holder, and only the wires reach them.
    for name in lef_cells:
        if abstract.search(name) and name in used:
            layout.cell(used[name]).clear()
    if missing:
        print("def_to_gds: cells without a layout: " + " ".join(missing[:20]), file=sys.stderr)
        return 1

    # WRITE
    layout.write(args.out)
    print("def_to_gds: %s, top %s, %d cells drawn from layouts, %d left empty" %
          (args.out, top.name, len(drawn), len(lef_cells) - len(drawn)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
