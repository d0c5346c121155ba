import sys

import klayout.db as kdb


def library_cell(layout, shift):
    cell = layout.create_cell("AND2x2_ASAP7_75t_L")
    cell.shapes(layout.layer(19, 0)).insert(kdb.Box(0 + shift, 0, 100, 40))
    return cell


def merged(path, filled):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("jc_top")
    block = layout.create_cell("jc_subcarrier")
    gate = library_cell(layout, 0)
    top.insert(kdb.CellInstArray(gate.cell_index(), kdb.Trans(0, 0)))
    top.insert(kdb.CellInstArray(block.cell_index(), kdb.Trans(1000, 0)))
    if filled:
        block.shapes(layout.layer(20, 0)).insert(kdb.Box(0, 0, 500, 50))
    layout.write(path)


def partition(path, shift):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    block = layout.create_cell("jc_subcarrier")
    gate = library_cell(layout, shift)
    block.insert(kdb.CellInstArray(gate.cell_index(), kdb.Trans(200, 0)))
    block.shapes(layout.layer(20, 0)).insert(kdb.Box(0, 0, 500, 50))
    layout.write(path)


folder = sys.argv[1]
merged(f"{folder}/merged.gds", False)
merged(f"{folder}/merged_filled.gds", True)
partition(f"{folder}/partition.gds", 0)
partition(f"{folder}/partition_other.gds", 8)
