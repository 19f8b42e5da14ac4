# =============================================================================
# gds_merge.py
# Routed DEF streamed to GDS with the cell layouts
# =============================================================================

import argparse
import re
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    technology = kdb.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    # Cells come in empty from the DEF and take their layouts from the GDS
    # files below, so that no LEF shape stands in for a drawn one.
    config.macro_resolution_mode = 2

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds_merge: no top cell {args.top} in {args.def_file}")
        return 1

    used = {layout.cell(index).name for index in top.called_cells()}
    filled = set()
    for path in args.gds:
        library = kdb.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in used or cell.name in filled:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            filled.add(cell.name)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in used - filled if layout.cell(name).is_empty())
    refused = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    for name in missing:
        print(f"gds_merge: {name} has no layout{'' if name in refused else ' (allowed)'}")
    if refused:
        return 1

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.output)
    print(f"gds_merge: {args.output}, {len(filled)} cell layouts, {len(missing)} empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
