"""rfc_top GDS merge"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the top's DEF with its cells and the partition's GDS.")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the technology's LEFs and layer map
    # KLayout would also read every LEF beside the DEF, such as an older
    # abstract of the partition, so it reads only the technology's list.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"gds: {args.def_file} has no cell {args.top}", file=sys.stderr)
        return 1
    print(f"gds: read {args.def_file}")

    # Empty every cell that the LEFs drew, keeping the DEF's vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Cell layouts of the kit
    for path in args.cells:
        layout.read(path)
        print(f"gds: read {path}")

    # The partition's GDS holds its own copies of the kit's cells. Its
    # instances go to the cells of this layout by name, so that each kit cell
    # stays one cell, and only cells that are new here are copied.
    block = db.Layout()
    block.read(args.block)
    if abs(block.dbu - layout.dbu) > 1e-12:
        print(f"gds: {args.block} has a database unit of {block.dbu} um, not {layout.dbu}", file=sys.stderr)
        return 1
    block_top = block.top_cell()
    target = layout.cell(block_top.name)
    if target is None:
        print(f"gds: the DEF places no {block_top.name}", file=sys.stderr)
        return 1
    for index in block.layer_indexes():
        target.shapes(layout.layer(block.get_info(index))).insert(block_top.shapes(index))
    cells = {}
    for index in block_top.each_child_cell():
        child = block.cell(index)
        existing = layout.cell(child.name)
        if existing is None:
            existing = layout.create_cell(child.name)
            existing.copy_tree(child)
        elif not existing.is_empty() and existing.bbox() != child.bbox():
            print(f"gds: ERROR {child.name} differs between the top and {args.block}", file=sys.stderr)
            return 1
        cells[index] = existing.cell_index()
    for inst in block_top.each_inst():
        array = inst.cell_inst.dup()
        array.cell_index = cells[inst.cell_index]
        target.insert(array)
    print(f"gds: {block_top.name} from {args.block}, {len(cells)} cells")

    # Keep only what the top uses
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in output.each_cell():
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"gds: ERROR {cell.name} has no layout", file=sys.stderr)
            errors += 1
    for cell in output.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}", file=sys.stderr)
            errors += 1
    if errors:
        return 1
    output.write(args.out)
    print(f"gds: wrote {args.out}, {output.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
