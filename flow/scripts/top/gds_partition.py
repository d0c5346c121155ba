import argparse
import sys

import klayout.db as kdb


def content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        items = sorted(str(shape) for shape in cell.shapes(index).each())
        if items:
            shapes[str(layout.get_info(index))] = items
    instances = sorted(
        f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
        for inst in cell.each_inst())
    return shapes, instances


def free_name(layout, name):
    candidate = name
    number = 1
    while layout.cell(candidate) is not None:
        number += 1
        candidate = f"{name}_{number}"
    return candidate


def failed(errors):
    for error in errors:
        print(f"[ERROR] {error}")
    return bool(errors)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--merged", required=True)
    parser.add_argument("--macro", required=True, metavar="NAME=GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    name, path = args.macro.split("=", 1)
    errors = []

    layout = kdb.Layout()
    layout.read(args.merged)
    block = kdb.Layout()
    block.read(path)

    # inputs
    tops = layout.top_cells()
    target = layout.cell(name)
    block_tops = [cell.name for cell in block.top_cells()]
    if len(tops) != 1:
        errors.append(f"{args.merged} has {len(tops)} top cells")
    if target is None:
        errors.append(f"{args.merged} has no cell {name}")
    elif not target.is_empty():
        errors.append(f"{name} in {args.merged} already holds a layout; leave its GDS out of ADDITIONAL_GDS")
    if block_tops != [name]:
        errors.append(f"{path} has the top cells {block_tops}, not {name} alone")
    if layout.dbu != block.dbu:
        errors.append(f"database units differ: {layout.dbu} against {block.dbu}")
    if failed(errors):
        return 1
    design = tops[0].name

    # The merged layout's library cells are kept and the block's copies skipped. A via of the top
    # that has the name of one of the block's vias but other metal is renamed, so that each level
    # keeps its own. pdngen names a via by its cut array and pitch, not by its enclosures.
    shared = 0
    for cell in block.each_cell():
        existing = layout.cell(cell.name)
        if cell.name == name or existing is None:
            continue
        if content(layout, existing) == content(block, cell):
            shared += 1
        elif cell.name.startswith("VIA_"):
            existing.name = free_name(layout, f"{cell.name}_{design}")
            print(f"[INFO] {design}'s {cell.name} differs from {name}'s, renamed to {existing.name}")
        else:
            errors.append(f"{cell.name} differs between {path} and {args.merged}")
    if failed(errors):
        return 1

    # the ghost cell takes the block's layout, every other cell of the same name is skipped
    target.ghost_cell = True
    options = kdb.LoadLayoutOptions()
    options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)

    # result
    for cell in block.each_cell():
        copy = layout.cell(cell.name)
        if copy is None or content(layout, copy) != content(block, cell):
            errors.append(f"{cell.name} is not drawn as in {path}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        errors.append(f"top cells after the merge: {tops}")
    if failed(errors):
        return 1

    layout.write(args.out)
    print(f"[INFO] {name}: {block.cells() - shared} cells from {path}, {shared} cells shared with {design}")
    print(f"[INFO] wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
