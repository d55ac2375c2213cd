# ==============================================================================
# picture.py : small layout picture of a placed or routed DEF
# ==============================================================================

# klayout -b -r picture.py -rd design=X.def -rd lefs="A.lef B.lef" -rd out=X.png

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

wires = globals().get("wires", "0") == "1"

view = lay.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell outlines, SRAM bodies, signal wires and pins. Straps would hide the cells.
layout = view.cellview(0).layout()
styles = {
    "OUTLINE":  ("#3a6ea5", 1),
    "met1.OBS": ("#7030a0", 9),
    "met2":     ("#c00000", -1),
    "met3":     ("#2e7d32", -1),
    "met4":     ("#b8860b", -1),
    "met2.PIN": ("#000000", 0),
    "met3.PIN": ("#000000", 0),
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    color, pattern = styles[info.name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.dither_pattern = pattern if pattern >= 0 else 1
    properties.visible = pattern >= 0 or wires
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(out, 800, 800)
