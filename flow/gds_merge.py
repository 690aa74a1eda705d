"""Stream out a routed DEF with the cell layouts merged in, as one GDS."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that have no layout, by prefix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF files are named here by their full paths, because the kit's
    # technology file counts its own from the folder of the DEF.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds_merge: the DEF has no cell {args.top}")
        return 1

    # Cell layouts replace the abstracts that the DEF reader made from the LEF.
    library_cells = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            library_cells.setdefault(cell.name, (library, cell.cell_index()))

    missing = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or "_VIA" in cell.name:
            continue
        if cell.name not in library_cells:
            if cell.child_cells() == 0 and not any(cell.name.startswith(prefix) for prefix in args.allow_empty):
                missing.append(cell.name)
            continue
        library, index = library_cells[cell.name]
        cell.clear()
        cell.copy_tree(library.cell(index))

    if missing:
        print(f"gds_merge: {len(missing)} cells have no layout, first {', '.join(sorted(missing)[:10])}")
        return 1

    # Written under another name first, so that a broken run leaves no GDS.
    partial = args.out + ".part.gds"
    layout.write(partial)
    os.replace(partial, args.out)
    print(f"gds_merge: wrote {args.out}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
