#!/usr/bin/env python3
# ============================================================================
# gds_merge.py: stream a final DEF with cell and macro layouts
# ============================================================================

import glob
import os
import re
import sys

import klayout.db as db

level, build_dir = sys.argv[1], sys.argv[2]
partition_gds = sys.argv[3:]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# The technology's reader options, with every LEF named by its full path so
# that nothing counts from the DEF's folder
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(lef_dir, "fakeregfile_64x64.lef"), os.path.join(lef_dir, "fakeregfile_128x64.lef")]
# A relative LEF path counts from the DEF's folder; one not found there becomes
# an empty dummy macro, and a mirrored (FS) partition then lands one height
# below its place (seen in the top's sign-off run of top 5)
for gds in partition_gds:
    folder = os.path.dirname(os.path.abspath(gds))
    lef = os.path.join(folder, os.path.basename(folder) + ".lef")
    if not os.path.isfile(lef):
        sys.exit(f"ERROR partition LEF {lef} not found")
    lef_files.append(lef)
config.lef_files = lef_files
config.read_lef_with_def = False
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top_index = layout.cell(level).cell_index()

# Abstract cells are emptied and filled again from the layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

sources = sorted(glob.glob(os.path.join(gds_dir, "asap7sc7p5t_28_*_220121a.gds")))
sources += partition_gds
for source in sources:
    layout.read(source)

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(level)
top.copy_tree(layout.cell(level))

# The platform ships no layout for its register files
allowed_empty = re.compile(r"fakeregfile_.*")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

result.write(os.path.join(build_dir, "final.gds"))
print(f"GDS {level} cells {result.cells()} errors {errors}")
sys.exit(1 if errors else 0)
