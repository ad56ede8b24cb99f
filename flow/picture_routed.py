# Picture of the routed layout, drawn by KLayout from the final DEF

import os

import pya

kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_masters = [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
]
lef_files = [
    os.path.join(kit_dir, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit_dir, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit_dir, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(platform_dir, "lef", "bondpad_70x70.lef"),
] + [os.path.join(kit_dir, "sg13g2_sram", "lef", m + ".lef") for m in sram_masters]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(def_file, options, True)

# SRAMs and pads as boxes of their kind. The standard cells stay hidden, so
# that the wires over them show.
layout = view.cellview(0).layout()
top = layout.top_cell()
kinds = [
    ("SRAM", 0xc08030, lambda name: name.startswith("RM_IHPSG13")),
    ("PAD", 0x808080, lambda name: name.startswith("sg13g2_IOPad") or name.startswith("bondpad")),
]
for number, (kind, color, match) in enumerate(kinds):
    index = layout.layer(pya.LayerInfo(1000 + number, 0, kind))
    for instance in top.each_inst():
        if match(layout.cell(instance.cell_index).name):
            top.shapes(index).insert(instance.bbox())

# Routing layers, from the lowest to the top metals
wires = {
    "Metal2": 0x4080ff,
    "Metal3": 0x40b040,
    "Metal4": 0xe04040,
    "Metal5": 0xb040d0,
    "TopMetal1": 0xe09000,
    "TopMetal2": 0x202020,
}
colors = {kind: color for kind, color, match in kinds}
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = properties.source_name
    layer_name = name.split(".")[0] if "." in name else name
    properties.visible = False
    if name in colors:
        properties.fill_color = colors[name]
        properties.frame_color = colors[name]
        properties.dither_pattern = 2
        properties.transparent = True
        properties.visible = True
    elif layer_name in wires and not name.endswith("PIN") and not name.endswith("OBS"):
        properties.fill_color = wires[layer_name]
        properties.frame_color = wires[layer_name]
        properties.dither_pattern = 0
        properties.transparent = True
        properties.visible = True
    view.set_layer_properties(layers, properties)
    layers.next()

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1600)
