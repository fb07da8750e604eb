import os
import pya

# klayout -zz -r flow/util/gds_image.py with GDS, OUT and SIZE (pixels) in the environment
gds = os.environ["GDS"]
size = int(os.environ.get("SIZE", "500"))

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["OUT"], size, size)
print("layout picture", os.environ["OUT"])
