# run as: klayout -zz -r scripts/gds_picture.py -rd input=IN.gds -rd output=OUT.png -rd lefs="A.lef B.lef"
# optional: -rd size=PIXELS, the longer side
import re

import numpy
import pya

# layers drawn, bottom first: name, layer, datatype, colour, opacity and
# whether the shapes are filled or outlined; standard cells show by their
# active layer, which fill cells lack, and the die by the DEF outline layer
SCHEME = [
    ("Active", 11, 0, 0x1f9a3a, 1.0, True),
    ("macros", 1000, 0, 0x8c6a3c, 0.9, True),
    ("M2", 20, 0, 0x2f63c8, 0.3, True),
    ("M3", 30, 0, 0xd0443e, 0.45, True),
    ("M4", 40, 0, 0xe8a530, 0.45, True),
    ("M5", 50, 0, 0x8a4fc2, 0.3, True),
    ("M6", 60, 0, 0x1f9aa6, 0.25, True),
    ("M7", 70, 0, 0xc2449a, 0.2, True),
    ("DIEAREA", 235, 0, 0x000000, 1.0, False),
]


def read_blocks(paths):
    blocks = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            extent = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body, re.M)
            if kind and kind.group(1) == "BLOCK" and extent:
                x, y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
                blocks[name] = pya.DBox(-x, -y, float(extent.group(1)) - x, float(extent.group(2)) - y)
    return blocks


# hard macros are empty cells in the stream, so their outlines come from the LEF
macros = read_blocks(lefs.split())

view = pya.LayoutView()
view.load_layout(input, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

if layout.find_layer(1000, 0) is not None:
    raise RuntimeError(f"{input}: layer 1000/0, which the picture keeps for macro outlines, is in use")
macro_layer = layout.layer(pya.LayerInfo(1000, 0))
used = set(top.called_cells())
for cell in layout.each_cell():
    if not cell.is_empty() or cell.cell_index() not in used:
        continue
    if cell.name not in macros:
        raise RuntimeError(f"{input}: cell {cell.name} is empty and no LEF given has a block of that name")
    cell.shapes(macro_layer).insert(macros[cell.name])
outlined = 0
placed = top.begin_shapes_rec(macro_layer)
while not placed.at_end():
    outlined += 1
    placed.next()

# each layer is drawn alone in white on black, so that its grey level is the
# share of each pixel that it covers, and then laid over the picture with its
# own colour and opacity
box = top.dbbox()
longer = int(globals().get("size", 2000))
scale = longer / max(box.width(), box.height())
pixels = max(1, round(box.width() * scale))
height_pixels = max(1, round(box.height() * scale))
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

picture = numpy.ones((height_pixels, pixels, 3))
for name, layer, datatype, colour, opacity, filled in SCHEME:
    view.clear_layers()
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = 0xffffff
    node.frame_color = 0xffffff
    node.dither_pattern = 0 if filled else 1
    node.width = 1 if filled else 3
    view.insert_layer(view.end_layers(), node)
    buffer = view.get_pixels_with_options(pixels, height_pixels, 1, 3, 0, box)
    cover = numpy.array([buffer.pixel(x, y) & 0xff for y in range(height_pixels) for x in range(pixels)],
                        dtype=float).reshape(height_pixels, pixels, 1) / 255
    rgb = numpy.array([(colour >> 16) & 0xff, (colour >> 8) & 0xff, colour & 0xff]) / 255
    picture = picture * (1 - opacity * cover) + rgb * opacity * cover
    print(f"{name}: {cover.mean():.3f} of the picture covered")

image = pya.PixelBuffer(pixels, height_pixels)
values = numpy.rint(picture * 255).astype(int)
packed = 0xff000000 | (values[:, :, 0] << 16) | (values[:, :, 1] << 8) | values[:, :, 2]
for y in range(height_pixels):
    row = packed[y].tolist()
    for x in range(pixels):
        image.set_pixel(x, y, row[x])
image.write_png(output)
print(f"{output}: {top.name}, {pixels} x {height_pixels} pixels, {outlined} macros outlined")
