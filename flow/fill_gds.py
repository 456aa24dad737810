"""Add the kit's Activ and GatPoly fill to the top cell of a streamed GDS."""

# PDK=ihp-sg13g2 klayout -zz -r flow/fill_gds.py -rd output=FILLED.gds INPUT.gds

import os
import sys
import time

import pya

view = pya.CellView.active()
layout = view.layout()
top = view.cell
die = top.bbox()
macros_folder = os.path.join(os.environ["PDK_ROOT"], os.environ["PDK"], "libs.tech/klayout/tech/macros")


def marker(cell, layer, region):
    index = layout.layer(*layer)
    if not cell.shapes(index).is_empty():
        sys.exit(f"fill_gds: {cell.name} already holds shapes on {layout.get_info(index)}")
    cell.shapes(index).insert(region)
    return index


def kit_fill(part):
    start = time.time()
    pya.Macro(os.path.join(macros_folder, f"sg13g2_filler_{part}.lym")).run()
    print(f"fill_gds: {part} in {time.time() - start:.0f} s", flush=True)


# Fill area
# The kit's macros fill the inside of the seal ring (EdgeSeal), which a block does not have. We draw one
# just outside a band along the die edge, so that no fill comes within 3 um of a neighbour.
um = int(1 / layout.dbu)
ring = pya.Region(die.enlarged(3 * um, 3 * um)) - pya.Region(die.enlarged(-3 * um, -3 * um))
cells = pya.Region()
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        cells.insert(instance.bbox())

# Activ and GatPoly
# No device layer may be drawn over a cell, so this fill keeps 1.5 um (AFil.i, the widest of the kit's
# distances) off every cell. Nothing inside the cells can then reach it, and the macro runs on a
# scratch cell that holds only the markers, because on the whole layout it did not finish in 18 minutes.
scratch = layout.create_cell("fill_scratch")
keepout = cells.sized(1.5 * um)
marker(scratch, (39, 0), ring)
marker(scratch, (1, 23), keepout)
marker(scratch, (5, 23), keepout)
view.cell = scratch
kit_fill("ActGatP")
view.cell = top
for instance in scratch.each_inst():
    top.insert(instance.cell_inst)
layout.delete_cell(scratch.cell_index())

# Metal fill is in the database (flow/6_4_fill.tcl). The time stamps are left out, so that the same
# layout gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"fill_gds: {output}")
