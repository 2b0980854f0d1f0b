# picture of a DEF with its LEFs, for the README
# usage: klayout -zz -r scripts/layout_image.py -rd def=FILE -rd png=FILE -rd lefs="A B C"
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1

view.zoom_fit()
view.save_image(png, 1400, 1000)
