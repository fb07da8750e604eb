import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
level = os.environ["LEVEL"]
stage_dir = os.environ["STAGE_DIR"]
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef")]
if level == "dde_top":
    lefs.append(os.path.join(os.environ["BANK_DIR"], "abstract", "dde_bank.lef"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
# cells take their LEF outline, since no GDS is read
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.path.join(stage_dir, "4_place.def"), options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")

# cell outlines, supply straps and pins only; the rails would hide the cells
shown = ("OUTLINE", "M5", "M6", "M7", "M8", "M9")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    name = props.source_name if props.source_name else props.name
    props.visible = any(name.startswith(prefix) for prefix in shown) and "VIA" not in name
    if name.startswith("OUTLINE"):
        props.fill_color = 0x3060c0
        props.frame_color = 0x203060
        props.dither_pattern = 1
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
out = os.path.join(stage_dir, "reports", "4_place.png")
view.save_image(out, 1600, 1600)
print("layout picture", out)
