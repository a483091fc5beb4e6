"""Draws the metal of a GDS as a PNG with KLayout: M2 to M7 in colours of
their own and the M8 and M9 supply straps as outlines, over the outline of
the layout.

usage: python gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]
"""
import sys

import klayout.lay as lay

# ASAP7 GDS layer numbers (datatype 0, drawing) and their colours
METALS = [
    ("M2", 20, 0x0072B2), ("M3", 30, 0xD55E00), ("M4", 40, 0x009E73),
    ("M5", 50, 0xCC79A7), ("M6", 60, 0xE69F00), ("M7", 70, 0x56B4E9),
]
STRAPS = [("M8", 80, 0x404040), ("M9", 90, 0x000000)]
BOUNDARY = ("boundary", 100, 0x808080)


def layer(view, name, number, colour, solid):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if solid else 1
    node.transparent = False
    view.insert_layer(view.end_layers(), node)


def main(gds, picture, width=1600):
    view = lay.LayoutView()
    view.load_layout(gds, False)
    view.clear_layers()
    layer(view, *BOUNDARY, False)
    for name, number, colour in METALS:
        layer(view, name, number, colour, True)
    for name, number, colour in STRAPS:
        layer(view, name, number, colour, False)
    view.max_hier()
    box = view.cellview(0).layout().top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.resize(width, height)
    view.zoom_box(box)
    view.save_image(picture, width, height)
    print(f"{picture}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    main(*sys.argv[1:3], *(int(value) for value in sys.argv[3:]))
