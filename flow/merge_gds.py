"""Stream a routed DEF to GDS with the layouts of the kit's cells and SRAMs.

usage: merge_gds.py DEF GDS
"""

import os
import sys

import klayout.db as db


def kit_paths():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    lefs = [os.environ["KIT_TECH_LEF"], os.environ["KIT_CELL_LEF"]] + os.environ["KIT_MACRO_LEFS"].split()
    cells = [os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    for lef in os.environ["KIT_MACRO_LEFS"].split():
        cells.append(os.path.join(sram, "gds", os.path.basename(lef).replace(".lef", ".gds")))
    return os.path.join(platform, "sg13g2.map"), lefs, cells


def main():
    def_path, gds_path = sys.argv[1:3]
    layer_map, lefs, cell_gds = kit_paths()

    # the DEF with absolute LEF paths, so that vias and pins keep their layers
    # wherever the DEF lies
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = layer_map
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.dbu = 0.001
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    lefdef.produce_fills = True
    lefdef.produce_net_names = True
    lefdef.produce_inst_names = True
    lefdef.produce_pin_names = False
    lefdef.produce_labels = True
    lefdef.produce_lef_labels = False
    lefdef.produce_lef_pins = False
    lefdef.produce_via_geometry = True
    lefdef.macro_resolution_mode = 1
    top = db.Layout()
    top.read(def_path, options)
    top_cell = top.top_cell()

    # the abstracts of the cells give way to their layouts
    wanted = {top.cell(index).name for index in top_cell.called_cells()}
    found = set()
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name not in wanted or cell.name in found:
                continue
            target = top.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            found.add(cell.name)

    missing = sorted(name for name in wanted - found if not name.startswith("VIA") and "_VIA" not in name
                     and not name.startswith("via"))
    missing = [name for name in missing if top.cell(name).bbox().empty() or name.startswith(("sg13g2_", "RM_IHPSG13_"))]
    if missing:
        sys.exit("merge_gds: no layout for %s" % ", ".join(missing))

    top.write(gds_path)
    print("merge_gds: %s, %d cells with layouts, top %s" % (gds_path, len(found), top_cell.name))


if __name__ == "__main__":
    main()
