# Picture of a layout from its DEF: klayout -zz -r scripts/layout_image.py
# -rd def=FILE -rd image=FILE.png -rd lefs="TECH.lef CELLS.lef .." [-rd width=PIXELS]
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
pixels = int(globals().get("width", "900"))
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, int(pixels * box.height() / box.width()))
view.zoom_box(box)
view.save_image(image, pixels, height)
