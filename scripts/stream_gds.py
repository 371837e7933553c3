import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: stream_gds.py DEF GDS MACRO_LEF")
source, target, macro_lef = sys.argv[1:4]
if not os.path.isfile(macro_lef):
    sys.exit(f"no register file view at {macro_lef}")
platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
# cells that the kit ships without a layout keep their LEF abstract
abstract = re.compile(r"fakeregfile_.*")

# DEF with the kit's layer map, and the register file from the flow's own
# view of it. The LEF paths are absolute, since the technology's relative ones
# count from the DEF's folder and a miss drops the vias with only a warning.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/{name}" for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef")] + [os.path.abspath(macro_lef)]
options.lefdef_config.read_lef_with_def = False
# every master from its LEF first, outline and pins, so that a macro without
# a layout keeps them
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()

# cell layouts replace the LEF abstracts
children = {layout.cell(index).name for index in top.each_child_cell()}
masters = {name for name in children if re.fullmatch(r".*_ASAP7_75t_(R|L|SL)", name) or abstract.fullmatch(name)}
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for flavour in ("R", "L", "SL"):
    path = f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds"
    library = db.Layout()
    library.read(path)
    drawn |= {cell.name for cell in library.each_cell()}
    layout.read(path, merge)

# the libraries' unused cells would stand as further top cells
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(name for name in masters if name not in drawn and not abstract.fullmatch(name))
if missing:
    sys.exit(f"cells without a layout: {' '.join(missing)}")

# The routing must have come through with its vias, drawn in the top cell or
# placed as via cells, apart from any inside the cells' own layouts.
vias = 0
for number in (21, 25, 35, 45, 55, 65):
    index = layout.find_layer(number, 0)
    if index is not None:
        vias += top.shapes(index).size()
for instance in top.each_inst():
    if instance.cell.name not in masters:
        vias += instance.size()
if vias == 0:
    sys.exit("the layout has no vias")

layout.write(target)
print(f"{target}: top {top.name}, {len(masters)} masters, {vias} vias, "
      f"abstract {' '.join(sorted(name for name in masters if abstract.fullmatch(name)))}")
