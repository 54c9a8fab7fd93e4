# Layout picture from a DEF or GDS

# Usage: layout_png.py OUT.png LAYOUT [LEF ...]
# A DEF is read with the LEF views given after it; the picture shows cells,
# macros and routing up to M7, with the power mesh on M8 and M9 left out.
import sys

import klayout.db as db
import klayout.lay as lay

out, layout_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
print(f"layout_png: reading {layout_path}")

options = db.LoadLayoutOptions()
if lefs:
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout_path, options, True)
view.max_hier()

hidden = ("M8", "M9", "V8", "VIA8", "Pad")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if any(node.source.startswith(name) or node.name.startswith(name) for name in hidden):
        node.visible = False
        view.set_layer_properties(iterator, node)
    iterator.next()

view.zoom_fit()
view.save_image(out, 980, 700)
print(f"layout_png: wrote {out}")
