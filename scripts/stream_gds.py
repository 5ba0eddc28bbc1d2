"""Stream a routed DEF to GDS with the kit's cell layouts, by KLayout.

Usage: python stream_gds.py DEF OUT.gds
Environment: FLOW_HOME (the platform's folder lies under it).
"""
import glob
import os
import sys

import klayout.db as db

def_path, out_path = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

# Reader options from the kit's technology, with absolute LEF paths, because the
# technology's own paths count from the DEF's folder and would lose the vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(lef_dir, name + ".lef") for name in
         ("fakeram_256x64", "fakeram7_256x32", "fakeram_256x128", "fakeram_32x46", "fakeregfile_128x64")]
for path in lefs:
    if not os.path.isfile(path):
        sys.exit(f"missing LEF {path}")
lefdef.lef_files = lefs
lefdef.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
if top is None:
    sys.exit("the DEF gave no top cell")

# Cell layouts replace the abstracts of the same name
cell_names = {layout.cell(index).name for index in top.each_child_cell()}
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds, merge)

# Cells that no library drew are left as their abstracts; only the memories may be
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        missing.append(cell.name)
strays = [name for name in missing if not name.startswith("fake")]
if strays:
    sys.exit("cells without a layout: " + " ".join(sorted(strays)[:20]))

# The kit draws no memory, so the memories go out as empty cells, as in the stock
# flow. Their LEF abstracts put each signal pin 24 nm from the memory's own M4
# supply pins, which the deck reads as spacing faults inside the memory.
memories = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("fake"):
        cell.clear()
        memories.append(cell.name)

# Only the design's tree is written
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(out_path, save)
print(f"wrote {out_path}: top {top.name}, {len(cell_names)} cell kinds, "
      f"{len(missing)} without a layout, {len(memories)} memory cells left empty")
