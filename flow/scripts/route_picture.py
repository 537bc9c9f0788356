# ----------------------------------------------------------------------------
# route_picture.py  Picture of the routed design, 1400 pixels wide
# ----------------------------------------------------------------------------
# QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/scripts/route_picture.py,
# with PICTURE_GEOMETRY (written by route_picture.tcl), PICTURE_RUN and
# PICTURE in the environment. Labels are drawn with Qt, which needs the
# application that -z creates and -zz does not.

import os
import re

import pya

width_pixels = 1400
bin_size = 2.16

colours = {
    "density_1": 0xeef2ec,
    "density_2": 0xdde7d8,
    "density_3": 0xc8d9c0,
    "density_4": 0xafc8a4,
    "tree_wire": 0xe8761e,
    "tree_cell": 0xa23a00,
    "cfg_tree_wire": 0x9b4dca,
    "cfg_tree_cell": 0x5c1f80,
    "macro": 0xe6eaf4,
    "macro_edge": 0x2e437f,
    "die": 0x000000,
    "pin": 0xa01c1c,
    "bracket": 0x303030,
}

# ECO marks, drawn with Qt at a size of their own
marks = {
    "spare": 0x0a74ff,
    "spare_edge": 0x002a66,
    "new": 0xe0007a,
}
mark_pixels = 11

# Pin groups, one label each
pin_groups = [
    (r"^(lsu|tex)_req_", "lsu_req_, tex_req_"),
    (r"^(lsu|tex)_rsp_", "lsu_rsp_, tex_rsp_"),
    (r"^mmu_req_", "mmu_req_"),
    (r"^mmu_fill_", "mmu_fill_"),
    (r"^mmu_inv_", "mmu_inv_"),
    (r"^(clk|rst_n)$", "clk, rst_n"),
    (r"^cfg_", "cfg_"),
    (r"^(scan_|test_mode$)", "scan_, test_mode"),
]

run = os.environ.get("PICTURE_RUN", "")
if not run:
    raise RuntimeError("route_picture.py: PICTURE_RUN must name the run")

# ---------------------------------------------------------------- geometry
design = None
die = None
core = None
macros = []
cells = []
pins = []
tree_wires = []
tree_cells = []
spares = []
new_cells = []
with open(os.environ["PICTURE_GEOMETRY"]) as geometry:
    for line in geometry:
        fields = line.split()
        if fields[0] == "design":
            design = fields[1]
            scale = 1.0 / int(fields[2])
            continue
        kind, name = fields[0], fields[1]
        x1, y1, x2, y2 = (int(value) * scale for value in fields[2:6])
        if kind == "die":
            die = pya.DBox(x1, y1, x2, y2)
        elif kind == "core":
            core = pya.DBox(x1, y1, x2, y2)
        elif kind == "macro":
            macros.append((name, pya.DBox(x1, y1, x2, y2)))
        elif kind == "cell":
            cells.append(pya.DBox(x1, y1, x2, y2))
        elif kind == "pin":
            pins.append((name, pya.DBox(x1, y1, x2, y2)))
        elif kind == "tree_wire":
            tree_wires.append((name, pya.DPoint(x1, y1), pya.DPoint(x2, y2)))
        elif kind == "tree_cell":
            tree_cells.append((name, pya.DBox(x1, y1, x2, y2).center()))
        elif kind == "spare":
            spares.append((name, pya.DBox(x1, y1, x2, y2)))
        elif kind == "new":
            new_cells.append((name, pya.DBox(x1, y1, x2, y2)))
        else:
            raise RuntimeError(f"route_picture.py: unknown line: {line.strip()}")

if design is None or die is None or core is None or not (cells and macros and pins and tree_wires and tree_cells):
    raise RuntimeError("route_picture.py: the geometry file lacks a section")
for root, start, end in tree_wires:
    if root not in ("clk", "cfg_clk"):
        raise RuntimeError(f"route_picture.py: clock tree from port {root} has no colour")

# Pin groups and their spans
spans = {}
for name, box in pins:
    label = next((label for pattern, label in pin_groups if re.search(pattern, name)), None)
    if label is None:
        raise RuntimeError(f"route_picture.py: pin {name} is in no group")
    if box.bottom <= die.bottom:
        key, position = ("south", label), box.center().x
    elif box.left <= die.left:
        key, position = ("west", label), box.center().y
    else:
        raise RuntimeError(f"route_picture.py: pin {name} is on neither the south nor the west edge")
    first, last = spans.get(key, (position, position))
    spans[key] = (min(first, position), max(last, position))

# ---------------------------------------------------------------- fonts and frame
label_font = pya.QFont("DejaVu Sans")
label_font.setPixelSize(19)
macro_font = pya.QFont("DejaVu Sans Condensed")
macro_font.setPixelSize(18)
title_font = pya.QFont("DejaVu Sans")
title_font.setPixelSize(22)
title_font.setBold(True)

# West margin from the widest west label, at an estimated scale
estimate = width_pixels / (die.width() + 40.0)
west_label = max(pya.QFontMetrics(label_font).horizontalAdvance(label) for edge, label in spans if edge == "west")
eco = bool(spares or new_cells)
bottom = die.bottom - (27.0 if eco else 22.0)
frame = pya.DBox(die.left - 6.0 - west_label / estimate, bottom, die.right + 2.0, die.top + 8.0)
pixels_per_um = width_pixels / frame.width()
height_pixels = round(frame.height() * pixels_per_um)


def pixel(x, y):
    return pya.QPointF((x - frame.left) * pixels_per_um, (frame.top - y) * pixels_per_um)


# ---------------------------------------------------------------- layout
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colours)}


def add(kind, shape):
    top.shapes(layers[kind]).insert(shape)


def outline(box):
    return [box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1]


# Cell density
columns = int(core.width() / bin_size) + 1
rows = int(core.height() / bin_size) + 1
area = [[0.0] * columns for row in range(rows)]
for cell in cells:
    for row in range(int((cell.bottom - core.bottom) / bin_size), int((cell.top - core.bottom) / bin_size) + 1):
        for column in range(int((cell.left - core.left) / bin_size), int((cell.right - core.left) / bin_size) + 1):
            if row >= rows or column >= columns:
                continue
            bin_box = pya.DBox(core.left + column * bin_size, core.bottom + row * bin_size,
                               core.left + (column + 1) * bin_size, core.bottom + (row + 1) * bin_size)
            area[row][column] += (bin_box & cell).area()
for row in range(rows):
    for column in range(columns):
        density = area[row][column] / (bin_size * bin_size)
        level = sum(density >= limit for limit in (0.05, 0.3, 0.5, 0.7))
        if level:
            add(f"density_{level}", pya.DBox(core.left + column * bin_size, core.bottom + row * bin_size,
                                             core.left + (column + 1) * bin_size, core.bottom + (row + 1) * bin_size))

# Clock trees
for root, start, end in tree_wires:
    add("tree_wire" if root == "clk" else "cfg_tree_wire", pya.DPath([start, end], 0.2))
for root, centre in tree_cells:
    add("tree_cell" if root == "clk" else "cfg_tree_cell",
        pya.DBox(centre.x - 0.45, centre.y - 0.45, centre.x + 0.45, centre.y + 0.45))

# Macros, drawn over the clock wires that cross them
for name, box in macros:
    add("macro", box)
    add("macro_edge", pya.DPath(outline(box), 0.4))

# Die, pins and group brackets
add("die", pya.DPath(outline(die), 0.3))
for name, box in pins:
    if box.bottom <= die.bottom:
        x = box.center().x
        add("pin", pya.DBox(x - 0.12, die.bottom - 1.8, x + 0.12, die.bottom))
    else:
        y = box.center().y
        add("pin", pya.DBox(die.left - 1.8, y - 0.12, die.left, y + 0.12))
# Brackets stop short of the group ends, so that neighbouring groups show a gap.
for (edge, label), (first, last) in spans.items():
    inset = min(0.6, (last - first) / 4)
    if edge == "south":
        add("bracket", pya.DBox(first + inset, die.bottom - 2.9, last - inset, die.bottom - 2.5))
    else:
        add("bracket", pya.DBox(die.left - 2.9, first + inset, die.left - 2.5, last - inset))

# ---------------------------------------------------------------- picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
image = view.get_image_with_options(width_pixels, height_pixels, 0, 2, 0, frame, False)

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)


def draw_text(text, font, colour, point, align, angle=0):
    # align is one of left, centre, right and refers to the text's own
    # direction. The text is centred vertically on point.
    metrics = pya.QFontMetrics(font)
    width = metrics.horizontalAdvance(text)
    offset = {"left": 0, "centre": -width / 2, "right": -width}[align]
    painter.save()
    painter.setFont(font)
    painter.setPen(pya.QColor(colour))
    painter.translate(point)
    painter.rotate(angle)
    painter.drawText(pya.QPointF(offset, (metrics.ascent() - metrics.descent()) / 2), text)
    painter.restore()


# ECO marks
# A cell is a pixel or two wide at this scale, so each mark is drawn at
# least mark_pixels across. All white rims go first, which keep the marks
# apart from the clock wires, so that no rim hides a neighbouring mark.


def mark_rect(box):
    centre = pixel(box.center().x, box.center().y)
    width = max(box.width() * pixels_per_um, mark_pixels)
    height = max(box.height() * pixels_per_um, mark_pixels)
    return pya.QRectF(centre.x - width / 2, centre.y - height / 2, width, height)


painter.setBrush(pya.QBrush())
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(0xffffff)), 4.5))
for name, box in new_cells + spares:
    painter.drawRect(mark_rect(box))
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(marks["new"])), 2.5))
for name, box in new_cells:
    painter.drawRect(mark_rect(box))
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(marks["spare_edge"])), 1.5))
painter.setBrush(pya.QBrush(pya.QColor(marks["spare"])))
for name, box in spares:
    painter.drawRect(mark_rect(box))
painter.setBrush(pya.QBrush())

# Macro labels
# A label is rotated when it does not fit across its macro.
metrics = pya.QFontMetrics(macro_font)
for name, box in macros:
    label = re.sub(r"(\.u_ram)?\.u_macro$", "", name)
    across = box.width() * pixels_per_um - 8
    along = box.height() * pixels_per_um - 8
    angle = 0 if metrics.horizontalAdvance(label) <= across else -90
    if angle and metrics.horizontalAdvance(label) > along:
        raise RuntimeError(f"route_picture.py: label {label} does not fit in its macro")
    draw_text(label, macro_font, 0x1c2b5c, pixel(box.center().x, box.center().y), "centre", angle)

# Pin group labels
metrics = pya.QFontMetrics(label_font)
south = sorted(((first + last) / 2 * pixels_per_um, label) for (edge, label), (first, last) in spans.items()
               if edge == "south")
for (left, left_label), (right, right_label) in zip(south, south[1:]):
    if right - left < (metrics.horizontalAdvance(left_label) + metrics.horizontalAdvance(right_label)) / 2 + 8:
        raise RuntimeError(f"route_picture.py: labels {left_label} and {right_label} overlap")
west = sorted((first + last) / 2 * pixels_per_um for (edge, label), (first, last) in spans.items() if edge == "west")
if any(upper - lower < metrics.height() + 2 for lower, upper in zip(west, west[1:])):
    raise RuntimeError("route_picture.py: west pin labels overlap")
for (edge, label), (first, last) in spans.items():
    if edge == "south":
        draw_text(label, label_font, 0x202020, pixel((first + last) / 2, die.bottom - 6.0), "centre")
    else:
        draw_text(label, label_font, 0x202020, pixel(die.left - 4.0, (first + last) / 2), "right")

# Title
draw_text(f"{design}   run {run}   routed database 6_final.odb   die {die.width():.1f} x {die.height():.1f} \u00b5m",
          title_font, 0x000000, pixel(die.left, die.top + 4.0), "left")

# Legend
x = pixel(die.left, 0).x
y = pixel(0, die.bottom - 15.5).y
legend = [
    ("macro", "SRAM macro"),
    ("density", "standard cells, shaded by density"),
    ("tree_wire", "clk tree buffers and wires"),
    ("cfg_tree_wire", "cfg_clk tree"),
    ("pin", "signal pins"),
]
painter.setFont(label_font)
for kind, text in legend:
    swatch = pya.QRectF(x, y - 8, 16, 16)
    if kind == "macro":
        painter.setPen(pya.QPen(pya.QBrush(pya.QColor(colours["macro_edge"])), 2))
        painter.setBrush(pya.QBrush(pya.QColor(colours["macro"])))
        painter.drawRect(swatch)
    elif kind in ("tree_wire", "cfg_tree_wire"):
        painter.setPen(pya.QPen(pya.QBrush(pya.QColor(colours[kind])), 2))
        painter.drawLine(pya.QPointF(x, y + 4), pya.QPointF(x + 16, y + 4))
        painter.drawLine(pya.QPointF(x + 8, y + 4), pya.QPointF(x + 8, y - 6))
        painter.fillRect(pya.QRectF(x + 5, y - 9, 6, 6), pya.QColor(colours[kind.replace("wire", "cell")]))
    elif kind == "pin":
        for tick in range(4):
            painter.fillRect(pya.QRectF(x + 1 + tick * 4, y - 8, 2, 16), pya.QColor(colours["pin"]))
    else:
        for level in range(1, 5):
            painter.fillRect(pya.QRectF(x + (level - 1) * 4, y - 8, 4, 16), pya.QColor(colours[f"density_{level}"]))
    draw_text(text, label_font, 0x202020, pya.QPointF(x + 24, y), "left")
    x += 24 + pya.QFontMetrics(label_font).horizontalAdvance(text) + 32
legend_right = x

# ECO legend row
if eco:
    x = pixel(die.left, 0).x
    y = pixel(0, die.bottom - 20.5).y
    spare_text = f"{len(spares)} spare gate{'' if len(spares) == 1 else 's'} used by the ECO"
    new_text = f"{len(new_cells)} new cell{'' if len(new_cells) == 1 else 's'} of the ECO"
    for kind, text in (("spare", spare_text), ("new", new_text)):
        swatch = pya.QRectF(x + 2, y - 6, 12, 12)
        if kind == "spare":
            painter.setPen(pya.QPen(pya.QBrush(pya.QColor(marks["spare_edge"])), 1.5))
            painter.setBrush(pya.QBrush(pya.QColor(marks["spare"])))
        else:
            painter.setPen(pya.QPen(pya.QBrush(pya.QColor(marks["new"])), 2.5))
            painter.setBrush(pya.QBrush())
        painter.drawRect(swatch)
        draw_text(text, label_font, 0x202020, pya.QPointF(x + 24, y), "left")
        x += 24 + pya.QFontMetrics(label_font).horizontalAdvance(text) + 32
    legend_right = max(legend_right, x)
painter.end()

if legend_right > width_pixels:
    raise RuntimeError("route_picture.py: the legend is wider than the picture")
if not image.save(os.environ["PICTURE"], "PNG"):
    raise RuntimeError(f"route_picture.py: cannot write {os.environ['PICTURE']}")
