import os
import sys
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
level = os.environ["LEVEL"]
stage_dir = os.environ["STAGE_DIR"]
bank_dir = os.environ["BANK_DIR"]

lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef")]
if level == "dde_top":
    lefs.append(os.path.join(bank_dir, "views", "dde_bank.lef"))
cell_gds = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]

# The platform's technology file carries the layer map. Its LEF paths are relative to
# the DEF's folder, so they are given here in full: without them the vias are lost.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]

layout = pya.Layout()
layout.read(os.path.join(stage_dir, "6_final.def"), options)
top = layout.cell(level)

# cells take their layout from the library's GDS, not from the LEF
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# The bank's own vias are renamed, since the top's DEF may give another via the same
# name. Its standard cells and SRAMs are the ones already read.
if level == "dde_top":
    bank = pya.Layout()
    bank.read(os.path.join(bank_dir, "6_final.gds"))
    source = bank.cell("dde_bank")
    target = layout.cell("dde_bank")
    layers = {}
    for index in bank.layer_indexes():
        info = bank.get_info(index)
        layers[index] = layout.layer(info.layer, info.datatype)
        target.shapes(layers[index]).insert(source.shapes(index))
    mapped = {}
    for instance in source.each_inst():
        child = bank.cell(instance.cell_index)
        if child.name not in mapped:
            shared = "_ASAP7_75t_" in child.name or child.name.startswith("fakeram")
            name = child.name if shared else "dde_bank_" + child.name
            existing = layout.cell(name)
            if existing is None:
                existing = layout.create_cell(name)
                for index in bank.layer_indexes():
                    existing.shapes(layers[index]).insert(child.shapes(index))
            mapped[child.name] = existing.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = mapped[child.name]
        target.insert(array)

# only the design's own tree is written
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(level).copy_tree(layout.cell(level))

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print("error: cell %s has no layout" % cell.name)
        errors += 1
gds = os.path.join(stage_dir, "6_final.gds")
final.write(gds)
print("wrote %s, %d cells" % (gds, final.cells()))

# layout picture
view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
picture = os.path.join(stage_dir, "reports", "6_final.png")
view.save_image(picture, 1600, 1600)
print("layout picture", picture)

sys.exit(1 if errors else 0)
