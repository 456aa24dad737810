"""Density of a GDS by layer: whole outline, and the thinnest and densest 800 x 800 um window."""

# $PYTHON_EXE scripts/density_report.py LAYOUT.gds REPORT.txt
#
# The layers are merged as the kit's density deck merges them (drawing, fill and for Activ the
# mask layer, less slits). Windows lie on a 100 um grid from the outline's lower left corner,
# which is finer than the deck's 400 um step, so a window here is never kinder than the deck's.

import sys

import klayout.db as db
import numpy

LAYERS = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], None),
    "GatPoly": ([(5, 0), (5, 22)], None),
    "Metal1": ([(8, 0), (8, 22)], (8, 24)),
    "Metal2": ([(10, 0), (10, 22)], (10, 24)),
    "Metal3": ([(30, 0), (30, 22)], (30, 24)),
    "Metal4": ([(50, 0), (50, 22)], (50, 24)),
    "Metal5": ([(67, 0), (67, 22)], (67, 24)),
    "TopMetal1": ([(126, 0), (126, 22)], (126, 24)),
    "TopMetal2": ([(134, 0), (134, 22)], (134, 24)),
}
WINDOW_UM = 800.0
STEP_UM = 100.0


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj


def layer_tiles(layout, top, outline, shapes, slit):
    processor = db.TilingProcessor()
    processor.tile_size(STEP_UM, STEP_UM)
    processor.tile_origin(outline.left * layout.dbu, outline.bottom * layout.dbu)
    processor.dbu = layout.dbu
    processor.threads = 4
    names = []
    for index, (layer, datatype) in enumerate(shapes):
        found = layout.find_layer(layer, datatype)
        if found is not None:
            processor.input(f"in{index}", layout, top.cell_index(), found)
            names.append(f"in{index}")
    if not names:
        return None
    expression = "(" + " + ".join(names) + ")"
    if slit is not None and layout.find_layer(*slit) is not None:
        processor.input("slit", layout, top.cell_index(), layout.find_layer(*slit))
        expression += " - slit"
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.var("outline", outline)
    processor.queue(f"var r = ({expression}) & (_tile & outline); _output(areas, r.area)")
    processor.execute("density")
    return receiver.areas


def main():
    gds_file, report_file = sys.argv[1:3]
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    outline = top.bbox()
    dbu = layout.dbu
    width = outline.width() * dbu
    height = outline.height() * dbu
    columns = int(numpy.ceil(width / STEP_UM - 1e-6))
    rows = int(numpy.ceil(height / STEP_UM - 1e-6))
    span = int(WINDOW_UM / STEP_UM)
    if columns < span or rows < span:
        sys.exit(f"density_report: {gds_file} is smaller than one window")
    tile_widths = numpy.array([min(STEP_UM, width - i * STEP_UM) for i in range(columns)])
    tile_heights = numpy.array([min(STEP_UM, height - j * STEP_UM) for j in range(rows)])
    tile_areas = numpy.outer(tile_widths, tile_heights)

    lines = [f"layout {gds_file}, outline {width:.2f} x {height:.2f} um",
             f"{'layer':10s} {'global %':>9s} {'window min %':>13s} {'at (um)':>14s} {'window max %':>13s} {'at (um)':>14s}"]
    for name, (shapes, slit) in LAYERS.items():
        areas = layer_tiles(layout, top, outline, shapes, slit)
        if areas is None:
            lines.append(f"{name:10s} {0.0:9.2f} {'empty':>13s}")
            continue
        drawn = numpy.zeros((columns, rows))
        for (ix, iy), area in areas.items():
            if ix >= columns or iy >= rows:
                sys.exit(f"density_report: tile {ix}, {iy} of {name} outside the outline")
            drawn[ix, iy] = area * dbu * dbu
        thinnest = (2.0, None)
        densest = (-1.0, None)
        for i in range(columns - span + 1):
            for j in range(rows - span + 1):
                share = drawn[i:i + span, j:j + span].sum() / tile_areas[i:i + span, j:j + span].sum()
                if share < thinnest[0]:
                    thinnest = (share, (i * STEP_UM, j * STEP_UM))
                if share > densest[0]:
                    densest = (share, (i * STEP_UM, j * STEP_UM))
        lines.append(f"{name:10s} {100 * drawn.sum() / (width * height):9.2f} "
                     f"{100 * thinnest[0]:13.2f} {str(thinnest[1]):>14s} "
                     f"{100 * densest[0]:13.2f} {str(densest[1]):>14s}")
    with open(report_file, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
