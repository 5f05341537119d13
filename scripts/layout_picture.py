# Layout picture: klayout -zz -r scripts/layout_picture.py -rd layout=DEF -rd picture=PNG
# [-rd markers=RPT], where RPT is a congestion or router report whose boxes are drawn in red,
# [-rd wires=1], which draws the signal wiring on M2 to M7 as well
import glob
import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_256x34", "fakeram_256x128", "fakeram7_64x256")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)

# Flattened, so that the cell abstracts aren't drawn as named frames.
view.cellview(0).cell.flatten(True)

# report markers
marker_file = globals().get("markers", "")
if marker_file:
    layout = view.cellview(0).layout()
    marker_layer = layout.layer(pya.LayerInfo(999, 0, "MARKER"))
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    count = 0
    with open(marker_file) as report:
        for line in report:
            match = pattern.search(line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                view.cellview(0).cell.shapes(marker_layer).insert(pya.DBox(x0, y0, x1, y1))
                count += 1
    print(f"layout picture: {count} markers from {marker_file}")
    view.add_missing_layers()
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# cell outlines, SRAM bodies by their M4 blockage, and the M9 mesh
styles = {
    ("OUTLINE", 0): ("#4a6fa5", "#9db4d6", 1),
    ("M4", 0): ("#7b4fa0", "#c8b0e0", 2),
    ("M9", 0): ("#e0a000", "#f5d67a", 5),
    ("MARKER", 0): ("#d01010", "#ff4040", 0),
}
# with wires: M2 to M7 in their own colours, under the mesh, and no cell outlines, which
# would cover them
if globals().get("wires", "") == "1":
    del styles[("OUTLINE", 0)]
    styles.update({
        ("M2", 0): ("#3c9a5f", "#3c9a5f", 0),
        ("M3", 0): ("#d9822b", "#d9822b", 0),
        ("M5", 0): ("#2f7fd0", "#2f7fd0", 0),
        ("M6", 0): ("#c0397a", "#e8a6c6", 9),
        ("M7", 0): ("#202020", "#202020", 0),
    })
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    info = view.cellview(0).layout().get_info(properties.layer_index())
    key = (info.name.split(".")[0], info.datatype)
    if key in styles:
        frame, fill, pattern = styles[key]
        properties.visible = True
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = pattern
        properties.transparent = key in (("M9", 0), ("M6", 0))
    else:
        properties.visible = False
    view.set_layer_properties(layers, properties)
    layers.next()

view.save_image(picture, 1600, 1100)
