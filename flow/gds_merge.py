import glob
import os
import sys

import pya

# def_file, gds_file, platform and sensor_lef come from KLayout's -rd options.
black_boxes = ("fakeram", "thermal_sensor")

# LAYERS AND VIEWS
# The platform's technology gives the layer map. Its LEF list is replaced by absolute paths,
# because a relative one counts from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
for vt in ("L", "R", "SL"):
    lef_files.append(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"))
for macro in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeram7_256x256"):
    lef_files.append(os.path.join(platform, "lef", f"{macro}.lef"))
lef_files.append(os.path.abspath(sensor_lef))
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every cell that the DEF reader drew from a LEF abstract is emptied and filled from the kit's
# GDS. Vias stay as the reader made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.lower().startswith("via"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

# The SRAMs and the sensor have no GDS and stay empty boxes, to be read by their LEF.
empty = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.lower().startswith("via"):
        empty.add(cell.name)
unexpected = sorted(name for name in empty if not name.startswith(black_boxes))
print(f"GDS: black boxes {', '.join(sorted(empty - set(unexpected)))}")
if unexpected:
    print(f"GDS: cells without layout: {', '.join(unexpected)}")
    sys.exit(1)

save_options = pya.SaveLayoutOptions()
save_options.select_cell(top.cell_index())
layout.write(gds_file, save_options)
print(f"GDS: wrote {gds_file}")
