# Layout picture
#
# Run as: klayout -zz -rd platform_dir=DIR -rd in_gds=FILE -rd out_png=FILE -r layout_image.py

import os

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.path.abspath(in_gds), True)  # noqa: F821, set by -rd
view.load_layer_props(os.path.join(os.path.abspath(platform_dir), "KLayout", "asap7.lyp"))  # noqa: F821
view.max_hier()
view.zoom_fit()

# Save at the outline's 1:4 aspect, turned so that north is up
view.save_image(os.path.abspath(out_png), 500, 1900)  # noqa: F821
print("image: wrote " + out_png)  # noqa: F821
