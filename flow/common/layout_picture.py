# ============================================================================
# layout_picture.py : PNG of a placed or routed DEF
# ============================================================================
# klayout -zz -r flow/common/layout_picture.py -rd def=X.def -rd lefs=A.lef,B.lef
#         -rd out=X.png [-rd width=1200]
import pya

lefs = [path for path in lefs.split(",") if path]
size = int(globals().get("width", "1200"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(globals()["def"], options)

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = layout.top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.add_missing_layers()

# cell outlines, macro blockages and the top straps only
keep = globals().get("layers", "OUTLINE,M4.BLK,M5").split(",")
node = view.begin_layers()
while not node.at_end():
    info = layout.get_info(node.current().layer_index())
    name = info.name or ""
    node.current().visible = any(name == k or name.startswith(k + ".") and k != "M5" or (k == "M5" and name == "M5") for k in keep)
    if name == "OUTLINE":
        node.current().fill_color = 0xd9d9d9
        node.current().frame_color = 0x606060
    node.next()
view.zoom_fit()

box = layout.top_cell().dbbox()
height = max(1, int(size * box.height() / box.width()))
view.save_image(out, size, height)
