"""Draw the spare groups of a routed level over its GDS, run as klayout -zz -r with -rd settings
(gds, def, lefs of the macros, output, and optionally width and marker in um)."""

import re
import sys

import pya

width = int(globals().get("width", "480"))
marker = float(globals().get("marker", "4"))

# group centres from the placed spare cells of the final DEF
text = open(globals()["def"]).read()
scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
groups = {}
for match in re.finditer(r"^\s*-\s+(spare_(\d+)_(\d+)_\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         text, re.M):
    groups.setdefault((match.group(2), match.group(3)), []).append((float(match.group(4)), float(match.group(5))))
if not groups:
    sys.exit(f"{globals()['def']}: no placed spare cells")

# macro and partition outlines, since the SRAMs have no drawn layout
sizes = {}
for lef in globals().get("lefs", "").split():
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", open(lef).read(), re.M | re.S):
        size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
outlines = []
for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         text, re.M):
    if match.group(1) in sizes:
        size = sizes[match.group(1)]
        if match.group(4) in ("E", "W", "FE", "FW"):
            size = size[::-1]
        outlines.append((float(match.group(2)) / scale, float(match.group(3)) / scale, *size))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# pin and macro labels would cover the groups
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        texts = list(cell.shapes(index).each(pya.Shapes.STexts))
        for text_shape in texts:
            cell.shapes(index).erase(text_shape)
spares = layout.layer(pya.LayerInfo(1000, 0, "spares"))
half = marker / 2 / layout.dbu
for points in groups.values():
    x = sum(point[0] for point in points) / len(points) / scale / layout.dbu
    y = sum(point[1] for point in points) / len(points) / scale / layout.dbu
    top.shapes(spares).insert(pya.Box(int(x - half), int(y - half), int(x + half), int(y + half)))

# the routed layers faint, the groups on top
macros = layout.layer(pya.LayerInfo(1001, 0, "macros"))
for x, y, width_um, height_um in outlines:
    top.shapes(macros).insert(pya.DBox(x, y, x + width_um, y + height_um))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout_into_view(layout) if hasattr(view, "load_layout_into_view") else None
if index is None:
    view.show_layout(layout, False)
view.max_hier()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if properties.source_layer == 1000:
        properties.fill_color = 0xd00000
        properties.frame_color = 0xd00000
        properties.dither_pattern = 0
    elif properties.source_layer == 1001:
        properties.fill_color = 0x2050a0
        properties.frame_color = 0x2050a0
        properties.dither_pattern = 1
        properties.width = 2
    else:
        properties.fill_color = 0xc8c8c8
        properties.frame_color = 0xc8c8c8
        properties.dither_pattern = 1
        properties.transparent = True
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
view.save_image(output, width, width)
print(f"{len(groups)} spare groups drawn over {gds} in {output}")
