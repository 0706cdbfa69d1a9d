import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--black-box", action="append", default=[])
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
)]
gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# the platform's layer map and reader settings, with the LEF files named here in full, because the
# technology file lists them relative to a folder of its own
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# the partial blockages of the revision B reserve would land on a layer that the map leaves unnamed
config.produce_placement_blockages = False
config.produce_regions = False

# cells take their drawn layout from the libraries and never the LEF abstract
cell_libraries = []
for path in gds_files:
    library = db.Layout()
    library.read(path)
    cell_libraries.append(library)
config.macro_resolution_mode = 2
config.macro_layouts = cell_libraries

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# every cell below the top must have a layout, except the black boxes, which stay empty cells
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in args.black_box:
        cell.ghost_cell = False
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
for name in orphans:
    layout.delete_cell(layout.cell(name).cell_index())

# zero dates in the library and cell headers, so that the same DEF always gives the same bytes
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.output, save_options)
print(f"gds: {args.output}, {sum(1 for _ in layout.each_cell())} cells, "
      f"{sum(1 for _ in top.each_inst())} instances in {args.top}, {len(orphans)} unused library cells dropped")
