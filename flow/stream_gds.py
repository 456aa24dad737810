"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts merged in."""

import os
import sys

import klayout.db as db


def main():
    def_file, gds_file, top = sys.argv[1:4]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    lefs = sys.argv[4:]
    cell_layouts = [os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")]
    for lef in lefs:
        name = os.path.splitext(os.path.basename(lef))[0]
        if name.startswith("RM_IHPSG13"):
            cell_layouts.append(os.path.join(kit, "libs.ref/sg13g2_sram/gds", name + ".gds"))

    # LEF and DEF reader with the kit's layer map
    # LEF paths are given absolute, since relative ones count from the DEF's folder.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_fills = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = True
    config.produce_lef_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.macro_resolution_mode = 1

    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)

    # Cell layouts replace the LEF abstracts
    cells_by_name = {}
    for index in range(layout.cells()):
        cell = layout.cell(index)
        if cell.name != top:
            cells_by_name[cell.name] = cell
    missing = set(cells_by_name)
    for path in cell_layouts:
        library = db.Layout()
        library.read(path)
        for lib_cell in library.each_cell():
            if lib_cell.name not in cells_by_name:
                continue
            target = cells_by_name[lib_cell.name]
            target.clear()
            target.copy_tree(lib_cell)
            missing.discard(lib_cell.name)
    missing = {name for name in missing if not name.startswith("VIA_")}

    # The reader puts the DEF's fill in a cell of its own, which goes into the top cell.
    fill_cell = layout.cell(top + "_DEF_FILL")
    if fill_cell is not None:
        for instance in list(layout.cell(top).each_inst()):
            if instance.cell_index == fill_cell.cell_index():
                instance.flatten()
        missing.discard(fill_cell.name)
        layout.delete_cell(fill_cell.cell_index())
    if missing:
        sys.exit("stream_gds: no layout for " + ", ".join(sorted(missing)))

    # Without time stamps, a rebuild gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(gds_file, save_options)
    print(f"stream_gds: {gds_file}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
