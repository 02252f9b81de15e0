import glob

import klayout.db as db
import klayout.lay as lay

kit = f"{flow_home}/platforms/asap7"
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [f"{kit}/lef/asap7_tech_1x_201209.lef", *sorted(glob.glob(f"{kit}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))]
lefdef.lef_files += sorted(glob.glob(f"{kit}/lef/fakeram7_*.lef") + glob.glob(f"{kit}/lef/fakeregfile_*.lef"))
lefdef.produce_labels = False
# A routed picture (-rd routed=1) shows the wires of M4 to M7 over the cells; M2 and M3 would cover them.
show_routing = globals().get("routed", "0") == "1"
lefdef.produce_routing = show_routing
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_obstructions = True
lefdef.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.clear_layers()

# the die's own outline is drawn as a frame, apart from the cells' outlines
layout = view.cellview(0).layout()
top = view.cellview(0).cell
outline = layout.find_layer(db.LayerInfo("OUTLINE"))
die = layout.layer(db.LayerInfo("DIE"))
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()

# cell outlines, memories by their M4 obstruction, the keep-out's placement blockage, M4 and M5 pins
styles = {
    "DIE": (0x000000, 0xc0c0c0, 1),
    "OUTLINE": (0x909090, 0x606060, 2),
    "M4.OBS": (0x3060ff, 0x2040c0, 0),
    "PLACEMENT_BLK": (0xff4040, 0xff4040, 5),
    "M4.PIN": (0xffe000, 0xffe000, 0),
    "M5.PIN": (0xffe000, 0xffe000, 0),
}
if show_routing:
    styles.update({
        "M4": (0x303070, 0x303070, 0),
        "M5": (0x505020, 0x505020, 0),
        "M6": (0x502050, 0x502050, 0),
        "M7": (0x205050, 0x205050, 0),
    })
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name not in styles:
        continue
    fill, frame, dither = styles[name]
    properties = lay.LayerProperties()
    properties.source = f"{name}@1"
    properties.source_layer_index = index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 600)
