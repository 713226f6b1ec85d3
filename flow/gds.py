import sys

import pya

# klayout -b -zz -r flow/gds.py -rd def_file=... -rd output=... -rd tech_lef=... -rd lefs="..." -rd gds="..." -rd layer_map=...
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = [tech_lef] + lefs.split()
config.produce_pins = True
config.produce_labels = True
config.produce_lef_pins = True
config.produce_cell_outlines = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name

# cell layouts from the kit's gds replace the lef abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for library in gds.split():
    layout.read(library)

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    print("error: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

# only the design's own tree goes out
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(layout.cell(design))
stream.write(output)

used = sorted({(info.layer, info.datatype) for info in stream.layer_infos()})
print("wrote %s: top %s, %d cells, layers %s" % (output, design, stream.cells(), " ".join("%d/%d" % pair for pair in used)))
