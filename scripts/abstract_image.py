# Abstract picture

import sys

import pya

# Read the abstract
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [tech_lef]
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(lef, options, True)
layout = view.active_cellview().layout()
present = {layout.get_info(index).name for index in layout.layer_indexes()}
print(f"Read {lef}: {', '.join(sorted(present))}")

# Draw obstructions under pins
# Each occupied layer is obstructed over the whole die but for the pins' clearance, so M4, M5 and M9 are
# drawn and the rest would only cover them.
styles = [
    ("OUTLINE", "#000000", 0, 2),
    ("M4.OBS", "#d8d8d8", 0, 1),
    ("M9.OBS", "#b0c4de", 5, 1),
    ("M9.PIN", "#8fbc8f", 0, 1),
    ("M5.PIN", "#1f4fd0", 0, 4),
    ("M4.PIN", "#d02020", 0, 4),
]
missing = [name for name, _, _, _ in styles if name not in present]
if missing:
    print(f"FAIL: the abstract has no {', '.join(missing)}")
    sys.exit(1)
view.clear_layers()
for name, color, pattern, line_width in styles:
    layer = pya.LayerPropertiesNode()
    layer.source = f"{name}@1"
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        if info.name == name:
            layer.source = f"{info.layer}/{info.datatype}@1"
    layer.fill_color = int(color[1:], 16)
    layer.frame_color = int(color[1:], 16)
    layer.dither_pattern = pattern
    layer.width = line_width
    layer.name = name
    view.insert_layer(view.end_layers(), layer)

# Save the picture
# The die is framed with a margin, so the edge pins stand clear of the picture's border.
view.max_hier()
die = layout.top_cell().dbbox()
box = die.enlarged(die.width() * 0.03, die.width() * 0.03)
height = round(int(width) * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, int(width), height)
print(f"Wrote {image}")
