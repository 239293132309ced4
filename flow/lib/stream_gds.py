# ------------------------------------------------------------------
# stream_gds.py  DEF to GDS with the kit's cell and macro layouts
# ------------------------------------------------------------------

import os

import pya

kit_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

technology = pya.Technology.create_technology("vigor_sg13g2")
technology.load(os.path.join(kit_tech, "sg13g2.lyt"))
options = technology.load_layout_options

# Paths in the kit's settings count from the DEF's folder, so every
# file is given here in full.
lefdef = options.lefdef_config
lefdef.map_file            = os.path.join(kit_tech, "sg13g2.map")
lefdef.lef_files           = [os.path.abspath(path) for path in lefs.split()]
lefdef.macro_layout_files  = [os.path.abspath(path) for path in layouts.split()]
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def   = False
options.lefdef_config      = lefdef

layout = pya.Layout()
layout.read(os.path.abspath(def_file), options)

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top]:
    raise RuntimeError("expected the single top cell %s, found %s" % (top, " ".join(top_cells)))

# Every cell that the DEF places must come with a layout. Cells deeper
# in a macro may be empty by the kit's design.
placed = layout.cell(top).each_child_cell()
empty = sorted(layout.cell(index).name for index in placed if layout.cell(index).is_empty())
if empty:
    raise RuntimeError("placed cells without a layout: " + " ".join(empty[:20]))

layout.write(gds_file)
print("wrote %s, top %s, %d cells" % (gds_file, top, layout.cells()))
