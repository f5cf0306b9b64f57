# Layout picture from a DEF and its LEFs, drawn by KLayout without a display
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", "2000"))
view.save_image(image, width, width // 2 if "tcb_top" in image else width)
