import os
import sys

import pya

# run as klayout -zz -r flow/sbr_top/merge_blocks.py -rd top=TOP.gds
# -rd blocks="NAME=BLOCK.gds ..." -rd out=OUT.gds
top_gds = globals()["top"]
blocks = dict(entry.split("=", 1) for entry in globals()["blocks"].split())
output = globals()["out"]

layout = pya.Layout()
layout.read(top_gds)
top = layout.top_cell()

for name, path in blocks.items():
    if not os.path.exists(path):
        sys.exit(f"merge_blocks: no layout {path} for {name}")
    stand_in = layout.cell(name)
    if stand_in is None:
        sys.exit(f"merge_blocks: {top.name} places no {name}")
    if not stand_in.is_empty():
        sys.exit(f"merge_blocks: {name} already has a layout in {top_gds}")

    # The block's own library cells are the ones the top already holds, so
    # they are skipped as the block comes in, and its top cell takes the
    # place of the empty stand-in.
    stand_in.name = f"{name}_stand_in"
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(path, options)
    block = layout.cell(name)
    if block is None or block.is_empty():
        sys.exit(f"merge_blocks: {path} has no cell {name} with a layout")
    placed = 0
    for instance in list(top.each_inst()):
        if instance.cell_index == stand_in.cell_index():
            instance.cell_index = block.cell_index()
            placed += 1
    if placed == 0 or stand_in.parent_cells() != 0:
        sys.exit(f"merge_blocks: {name} is placed {placed} times, and the stand-in is still in use")
    stand_in.delete()

    # cells that came in with the block and that nothing places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    print(f"merge_blocks: {name} from {path}, placed {placed} times")

layout.write(output)
print(f"merge_blocks: {top.name} to {output}")
