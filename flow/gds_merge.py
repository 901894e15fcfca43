import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LAYER MAP AND VIEWS
# The technology file names the tech LEF by a path that is relative to the DEF's folder, so every LEF is given
# here by its full path instead. Each cell of the kit takes its layout from the kit's GDS; the SRAM macros have
# none and keep their LEF abstract.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform_dir, "lef")
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(lef_dir, f"{name}.lef") for name in ("fakeram_256x128", "fakeram7_256x256")]
config.read_lef_with_def = False

cell_layouts = []
for vt in ("R", "L", "SL"):
    cells = db.Layout()
    cells.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(cells)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

# MERGE
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

missing = sorted(
    cell.name for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("fakeram")
)
if missing:
    sys.exit(f"gds merge: cells without a layout: {' '.join(missing[:20])}")

layout.write(gds_file)
print(f"gds merge: wrote {gds_file}, top cell {top.name}, {layout.cells()} cells")
