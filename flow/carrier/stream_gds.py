# Carrier partition: GDS from the final DEF, with the kit's cell and SRAM layouts

import pya

PIN_DATATYPE = 2
DRAWING_DATATYPE = 0
LABEL_DATATYPE = 25

# Metals of the kit that carry pins: GDS layer numbers
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

# DEF with the cells as LEF outlines
# The files come as klayout's -rd variables: design_def, map and lefs here,
# layouts and gds_out below.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# Cell layouts
# Every cell but the top and the router's vias is emptied and then filled
# from the kit's GDS, whose cells have the same names.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in layouts.split():
    layout.read(path)

missing = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()]
if missing:
    raise RuntimeError(f"cells without a layout: {' '.join(sorted(missing)[:10])}")

# Pin shapes and labels
# The kit's layer map draws each pin on its metal's drawing and pin datatypes
# and puts its name on the label datatype, where the decks look for it. A pin
# shape that the drawn metal misses is copied to it, and a stream without
# labels fails.
pins = 0
copied = 0
labels = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    drawn = pya.Region(top.shapes(drawing))
    for shape in top.shapes(pin_layer).each():
        if shape.is_text():
            continue
        pins += 1
        if not (pya.Region(shape.polygon) - drawn).is_empty():
            top.shapes(drawing).insert(shape.polygon)
            copied += 1
    label_layer = layout.find_layer(number, LABEL_DATATYPE)
    if label_layer is not None:
        labels += sum(1 for shape in top.shapes(label_layer).each() if shape.is_text())

if not pins or not labels:
    raise RuntimeError(f"no pins ({pins}) or labels ({labels}) found in the DEF's top cell")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.write_context_info = False
top.write(gds_out, options)
print(f"wrote {gds_out}: top {top.name}, {pins} pin shapes ({copied} copied to drawn metal), {labels} labels")
