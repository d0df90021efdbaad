# Layout picture, about 800 pixels wide
# Placed: klayout -zz -r flow/picture.py -rd boxes=FILE -rd out=PNG
# Routed: klayout -zz -r flow/picture.py -rd gds=FILE -rd out=PNG
import pya

WIDTH = 800

# Colours by instance kind, and by metal layer for a routed picture
KINDS = {"lvt": 0x9ab8d8, "rvt": 0xb8d89a, "slvt": 0xe8b070, "other": 0xb0b0b0,
         "clock": 0xd02020, "macro": 0x306070}
# M1 and M2 are left out of a routed picture: their supply rails would cover the rows.
METALS = [("M3", 30, 0x40a040), ("M4", 40, 0xc08030), ("M5", 50, 0xa040a0), ("M6", 60, 0x30a0a0),
          ("M7", 70, 0xc0c040)]

view = pya.LayoutView()
layer_sources = []
if "boxes" in globals():
    layout = pya.Layout()
    top = layout.create_cell("picture")
    with open(boxes) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                layout.dbu = 1.0 / float(fields[5])
                die = pya.Box(*(int(value) for value in fields[1:5]))
                continue
            kind = fields[0]
            index = layout.layer(list(KINDS).index(kind) + 1, 0)
            top.shapes(index).insert(pya.Box(*(int(value) for value in fields[1:5])))
    top.shapes(layout.layer(100, 0)).insert(die)
    view.show_layout(layout, False)
    layer_sources = [(f"{list(KINDS).index(kind) + 1}/0", color, 0) for kind, color in KINDS.items()]
    layer_sources.insert(0, ("100/0", 0x404040, 1))
else:
    view.load_layout(gds)
    layer_sources = [(f"{number}/0", color, 0) for name, number, color in METALS]

view.clear_layers()
for source, color, hollow in layer_sources:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().layout().top_cell().dbbox()
height = int(round(WIDTH * box.height() / box.width()))
view.save_image(out, WIDTH, height)
print(f"picture: {out} {WIDTH}x{height}")
