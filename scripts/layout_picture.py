# ------------------------------------------------------------------------------
# layout_picture.py
# Layout picture of a level for the README
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd lefs="A B"
#         -rd out=PNG -rd width=PIXELS [-rd group=PREFIX]

import re

import pya

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

pixels       = int(width)
group_prefix = globals().get("group", "")

label_pixels = 13
background   = 0xFFFFFF
die_frame    = 0x606060
cell_fill    = 0xE4E4E4
label_color  = 0x202020

# Light tones, so that the routing stays behind the outlines.
wire_colors = {
    "M1": 0xD8D8D8, "M2": 0xCCD6E2, "M3": 0xE2D2C8, "M4": 0xCFE0CC,
    "M5": 0xDDCCE2, "M6": 0xCCE0DE, "M7": 0xE2DCC6,
}

# Fill and frame of each kind of macro, in the order in which kinds are met.
kind_colors = [
    (0xD4E3F7, 0x1F4E8C),
    (0xFBDDB8, 0xA35400),
    (0xD3EDCF, 0x2E7D32),
    (0xE8D6F2, 0x6A3D9A),
]

# Cells named under a group take a tone of their own. Synthesis names only
# the registers by unit, so a group such as column\[3\] shows the registers
# of that PE column.
group_colors = [
    0xB9D3F0, 0xF3C9A0, 0xBFE3B8, 0xDCC4EC, 0xF0E3A6, 0xB6E2E0, 0xF2C0CB, 0xD2D2A8,
]

# ------------------------------------------------------------------------------
# LEF classes
# ------------------------------------------------------------------------------

# Macros by class: blocks are outlined and labelled, fill and taps left out.
def lef_classes(files):
    classes = {}
    for file in files:
        macro = None
        with open(file) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes.setdefault(macro, " ".join(words[1:]))
                elif macro and words == ["END", macro]:
                    macro = None
    return classes


lef_files = lefs.split()
classes = lef_classes(lef_files)
physical_only = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_pins = False
lefdef.produce_labels = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.instance_property_name = "name"
options.lefdef_config = lefdef

source = pya.Layout()
source.read(globals()["def"], options)
design = source.top_cell()

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(design.name)
layers = []


def new_layer(fill, frame, dither, line_width=1):
    index = picture.layer(len(layers) + 1, 0)
    layers.append((index, fill, frame, dither, line_width))
    return canvas.shapes(index)

# ------------------------------------------------------------------------------
# Labels
# ------------------------------------------------------------------------------

# SRAMs go by their words and bits (fakeram_256x128 is 256x128), other
# blocks by the last word of their name and their index (tile 3).
def macro_label(master, name):
    size = re.search(r"(\d+x\d+)$", master)
    if size:
        return size.group(1)
    index = re.search(r"\[(\d+)\\?\]", name)
    kind = master.split("_")[-1]
    return f"{kind} {index.group(1)}" if index else kind


generator = pya.TextGenerator.default_generator()
um_per_pixel = design.dbbox().width() / pixels
label_height = label_pixels * um_per_pixel


# Text centred in a box, across it where it fits at nearly full size, else
# upright. The font's capitals stand 0.7 um tall at unit size.
def place_label(shapes, text, box):
    width = box.width() * picture.dbu
    height = box.height() * picture.dbu
    length = generator.text(text, picture.dbu, 1.0).bbox().width() * picture.dbu / 0.7
    across = min(label_height, 0.9 * width / length, 0.5 * height)
    upright = min(label_height, 0.9 * height / length, 0.6 * width)
    scale = max(across, upright)
    if across >= 0.8 * label_height:
        scale = across
    region = generator.text(text, picture.dbu, scale / 0.7)
    if scale != across:
        region.transform(pya.Trans(pya.Trans.R90))
    centre = box.center() - region.bbox().center()
    region.move(centre.x, centre.y)
    shapes.insert(region)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

for index in source.layer_indexes():
    info = source.get_info(index)
    if info.datatype != 0 or info.name not in wire_colors:
        continue
    color = wire_colors[info.name]
    new_layer(color, color, 0).insert(design.shapes(index))

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

# Cells stand over the routing, and the macros over both.
kinds = {}
macros = []
cells = new_layer(cell_fill, cell_fill, 0)
group_pattern = None
if group_prefix:
    group_pattern = re.compile(r"^" + re.escape(group_prefix) + r"\\?\[(\d+)\\?\]")
group_boxes = {}

for instance in design.each_inst():
    master = instance.cell.name
    role = classes.get(master)
    if role is None or role.startswith(physical_only):
        continue
    name = instance.property("name") or ""
    box = instance.bbox()
    if role.startswith("BLOCK"):
        label = macro_label(master, name)
        kind = re.sub(r" \d+$", "", label)
        kinds.setdefault(kind, kind_colors[len(kinds) % len(kind_colors)])
        macros.append((kind, label, box))
        continue
    found = group_pattern.match(name) if group_pattern else None
    if found:
        group_boxes.setdefault(int(found.group(1)), []).append(box)
    else:
        cells.insert(box)

fills = {kind: new_layer(fill, fill, 0) for kind, (fill, frame) in kinds.items()}
for kind, label, box in macros:
    fills[kind].insert(box)

for index in sorted(group_boxes):
    color = group_colors[index % len(group_colors)]
    shapes = new_layer(color, color, 0)
    for box in group_boxes[index]:
        shapes.insert(box)

# ------------------------------------------------------------------------------
# Outlines and labels
# ------------------------------------------------------------------------------

new_layer(die_frame, die_frame, 1, 1).insert(design.bbox())

frames = {kind: new_layer(frame, frame, 1, 2) for kind, (fill, frame) in kinds.items()}
labels = new_layer(label_color, label_color, 0)
for kind, label, box in macros:
    frames[kind].insert(box)
    place_label(labels, label, box)

# A group's label stands at the median height of its cells.
for index in sorted(group_boxes):
    boxes = group_boxes[index]
    heights = sorted(box.center().y for box in boxes)
    middle = heights[len(heights) // 2]
    band = pya.Box(design.bbox().left, middle - 1, design.bbox().right, middle + 1)
    place_label(labels, f"{group_prefix} {index}", band.enlarged(0, int(2 * label_height / picture.dbu)))

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

def qt_color(value):
    return value | 0xFF000000


view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.set_config("background-color", "#%06x" % background)
view.set_config("grid-visible", "false")
view.clear_layers()
for index, fill, frame, dither, line_width in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{picture.get_info(index).layer}/0@1"
    node.fill_color = qt_color(fill)
    node.frame_color = qt_color(frame)
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)

# A margin of a few pixels keeps the die frame inside the image.
box = design.dbbox().enlarged(4 * um_per_pixel, 4 * um_per_pixel)
height = int(round(pixels * box.height() / box.width()))
view.save_image_with_options(out, pixels, height, 0, 2, 0, box, False)
