# ===========================================================================
# placement_picture.py : placed floorplan with its overflow boxes
# ===========================================================================

# Run as klayout -zz -r placement_picture.py -rd boxes=.../boxes.txt -rd png=...

import os
import shutil
import tempfile

import pya

kinds = {
    "core":     (1, "#000000", 0),
    "macro":    (2, "#7f7f7f", 1),
    "cell":     (3, "#4a78c2", 1),
    "overflow": (4, "#e0201a", 1),
}

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in kinds.items()}

counts = {kind: 0 for kind in kinds}
with open(boxes) as source:
    for line in source:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in kinds:
            raise SystemExit(f"{boxes}: unread line '{line.strip()}'")
        x1, y1, x2, y2 = (float(value) for value in fields[1:])
        top.shapes(layers[fields[0]]).insert(pya.DBox(x1, y1, x2, y2))
        counts[fields[0]] += 1
if not counts["core"] or not counts["macro"]:
    raise SystemExit(f"{boxes}: no core or no macro")

# The view reads the boxes back from a scratch GDS file
scratch = tempfile.mkdtemp()
layout.write(os.path.join(scratch, "placement.gds"))
view = pya.LayoutView()
view.load_layout(os.path.join(scratch, "placement.gds"), False)
view.clear_layers()
for kind, (number, colour, filled) in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 620)
shutil.rmtree(scratch)
print(f"wrote {png}: {counts['cell']} cells, {counts['macro']} macros, {counts['overflow']} overflow boxes")
