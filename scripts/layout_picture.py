# ------------------------------------------------------------------------------
# layout_picture.py
# Layout picture of a level for the README
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd lefs="A B"
#         -rd out=PNG -rd width=PIXELS

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (0/0)"
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

pixels = int(width)
box = view.cellview(0).cell.dbbox()
height = int(pixels * box.height() / box.width())
view.zoom_box(box)
view.save_image(out, pixels, height)
