# Layout picture, about 800 pixels wide
# klayout -zz -r flow/picture.py -rd boxes=FILE -rd out=PNG
import pya

WIDTH = 800
COLUMN = 90.0
GAP = 8.0
TEXT = 4.2

# KLayout dither patterns
SOLID, HOLLOW, DOTTED = 0, 1, 2

# Styles, from the bottom up: colour, dither pattern, frame width in pixels, legend text
# The wide M8 and M9 straps are dotted so that the macros and cells stay visible below them.
# The inset's M7 straps have layers of their own so that they cover its track grid.
STYLES = {
    "cell": (0xd8cfb8, SOLID, 0, "standard cells"),
    "macro": (0x2f3b4c, SOLID, 0, "SRAM macros"),
    "VDD M5": (0xf2a0a0, SOLID, 1, "VDD straps M5"),
    "VSS M5": (0xa8c0f0, SOLID, 1, "VSS straps M5"),
    "VDD M7": (0xe03030, SOLID, 1, "VDD straps M7"),
    "VSS M7": (0x2f6fe0, SOLID, 1, "VSS straps M7"),
    "VDD M8": (0xc01818, DOTTED, 1, "VDD straps M8"),
    "VSS M8": (0x1a4fc0, DOTTED, 1, "VSS straps M8"),
    "VDD M9": (0x800808, DOTTED, 1, "VDD straps M9"),
    "VSS M9": (0x0c2c80, DOTTED, 1, "VSS straps M9"),
    "macro edge": (0xc8d0d8, HOLLOW, 1, None),
    "die": (0x404040, HOLLOW, 1, None),
    "track": (0xb8b8b8, SOLID, 1, "M7 track grid (inset)"),
    "wire": (0x808080, SOLID, 1, "M7 signal wires (inset)"),
    "inset VDD M7": (0xe03030, SOLID, 1, None),
    "inset VSS M7": (0x2f6fe0, SOLID, 1, None),
    "kept": (0x10b010, SOLID, 1, "kept M7 tracks (inset)"),
    "window": (0x10b010, HOLLOW, 2, None),
    "frame": (0x404040, HOLLOW, 1, None),
    "text": (0x202020, SOLID, 0, None),
}

layout = pya.Layout()
top = layout.create_cell("picture")
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(STYLES)}


def draw(style, box):
    top.shapes(layers[style]).insert(box)


def write(text, x, y, size=TEXT):
    label = pya.Text(text, pya.Trans(pya.Point(round(x), round(y))))
    label.size = round(size / layout.dbu)
    label.font = 2
    label.valign = pya.Text.VAlignCenter
    top.shapes(layers["text"]).insert(label)


# Records
window = None
cells = pya.Region()
tracks = []
inset_boxes = []
with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        if kind == "die":
            layout.dbu = 1.0 / float(fields[5])
            die = pya.Box(*(int(value) for value in fields[1:5]))
            block_name = fields[6]
            draw("die", die)
        elif kind == "macro":
            macro = pya.Box(*(int(value) for value in fields[1:5]))
            draw("macro", macro)
            draw("macro edge", macro)
        elif kind == "cell":
            cells.insert(pya.Box(*(int(value) for value in fields[1:5])))
        elif kind == "strap":
            style = f"{fields[2]} {fields[1]}"
            box = pya.Box(*(int(value) for value in fields[3:7]))
            if style not in STYLES:
                raise RuntimeError(f"no style for {style} straps")
            draw(style, box)
            if fields[1] == "M7":
                inset_boxes.append((f"inset {style}", box))
        elif kind == "track":
            tracks.append(int(fields[2]))
        elif kind == "kept":
            inset_boxes.append(("kept", pya.Box(*(int(value) for value in fields[2:6]))))
        elif kind == "wire":
            inset_boxes.append(("wire", pya.Box(*(int(value) for value in fields[2:6]))))
        elif kind == "window":
            window = pya.Box(*(int(value) for value in fields[1:5]))

um = 1.0 / layout.dbu

# Standard cells as one fill
# Gaps narrower than a pixel between cells are closed, because a row of single
# cells renders as a scatter of dots at this scale.
closing = round(0.4 * um)
top.shapes(layers["cell"]).insert(cells.sized(closing).sized(-closing))
column_x = die.right + GAP * um

# Inset of the M7 tracks
# The window is drawn magnified at the foot of the right-hand column, with the
# kept tracks, the signal wires and the straps at their true widths.
if window:
    scale = COLUMN * um / window.width()
    inset = pya.Box(round(column_x), die.bottom,
                    round(column_x + COLUMN * um), round(die.bottom + window.height() * scale))

    def magnified(box):
        return pya.Box(round(inset.left + (box.left - window.left) * scale),
                       round(inset.bottom + (box.bottom - window.bottom) * scale),
                       round(inset.left + (box.right - window.left) * scale),
                       round(inset.bottom + (box.top - window.bottom) * scale))

    draw("frame", inset)
    marker = window.enlarged(round(1.5 * um))
    draw("window", marker)
    draw("window", pya.Box(marker.right, marker.center().y, inset.left, marker.center().y + round(0.4 * um)))
    hairline = round(0.15 * um)
    for x in tracks:
        if window.left <= x <= window.right:
            draw("track", magnified(pya.Box(x, window.bottom, x, window.top)).enlarged(hairline, 0))
    for style, box in inset_boxes:
        if box.overlaps(window):
            draw(style, magnified(box & window))
    bar = magnified(pya.Box(window.left, window.bottom, window.left + round(um), window.bottom)).moved(0, round(-3 * um))
    draw("frame", bar.enlarged(0, round(0.3 * um)))
    write("1 um", bar.right + 2 * um, bar.center().y)
    write(f"M7, {window.width() / um:g} x {window.height() / um:g} um at", inset.left, inset.top + 10 * um)
    write(f"x {window.left / um:g}, y {window.bottom / um:g}, drawn {scale:.0f}x", inset.left, inset.top + 4 * um)

# Legend
# Only the kinds that the database holds get an entry.
present = {name for name, index in layers.items() if not top.shapes(index).is_empty()}
y = die.top - 3 * um
write(block_name, column_x, y, 5.0)
y -= 7 * um
write(f"die {die.width() / um:g} x {die.height() / um:g} um", column_x, y)
y -= 9 * um
for name, (color, pattern, width, text) in STYLES.items():
    if text is None or name not in present:
        continue
    swatch = pya.Box(round(column_x), round(y - 2 * um), round(column_x + 8 * um), round(y + 2 * um))
    if name in ("track", "wire", "kept") or name.endswith("M7"):
        swatch = pya.Box(round(column_x + 3.8 * um), swatch.bottom, round(column_x + 4.2 * um), swatch.top)
    draw(name, swatch)
    write(text, column_x + 11 * um, y)
    y -= 8 * um
bar = pya.Box(round(column_x), round(y - 0.4 * um), round(column_x + 50 * um), round(y + 0.4 * um))
draw("frame", bar)
write("50 um", column_x + 53 * um, y)

# Drawing
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for name, (color, pattern, width, text) in STYLES.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("apply-text-trans", "true")
view.max_hier()
box = pya.Box(die.left - 2 * um, die.bottom - 8 * um, column_x + (COLUMN + 2) * um, die.top + 2 * um).to_dtype(layout.dbu)
view.zoom_box(box)
height = int(round(WIDTH * box.height() / box.width()))
view.save_image(out, WIDTH, height)
print(f"picture: {out} {WIDTH}x{height}")
