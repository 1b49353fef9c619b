#!/usr/bin/env python3
"""PNG of a routed block from its GDS: the top cell's wires and straps on M2 to M7."""

import argparse

try:
    import pya
except ImportError:
    import klayout.db as pya_db
    import klayout.lay as pya_lay

    class pya:  # noqa: N801 - the standalone modules stand in for KLayout's own
        Layout = pya_db.Layout
        LayerInfo = pya_db.LayerInfo
        LayoutView = pya_lay.LayoutView
        LayerPropertiesNode = pya_lay.LayerPropertiesNode


# ASAP7 GDS layer numbers, drawn bottom to top
LAYERS = [
    ("M2", 20, 0x4a86e8),
    ("M3", 30, 0x6aa84f),
    ("M4", 40, 0xe69138),
    ("M5", 50, 0x8e7cc3),
    ("M6", 60, 0xc27ba0),
    ("M7", 70, 0xcc0000),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    parser.add_argument("--size", type=int, default=1400, help="pixels along the longer side")
    args = parser.parse_args()

    source = pya.Layout()
    source.read(args.gds_file)
    box = source.top_cell().bbox()

    # Wires and straps are the top cell's own shapes, copied without the cells below them
    layout = pya.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell(source.top_cell().name)
    for name, number, color in LAYERS:
        target = layout.layer(pya.LayerInfo(number, 0, name))
        top.shapes(target).insert(source.top_cell().shapes(source.layer(number, 0)))

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, number, color in LAYERS:
        node = pya.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.name = name
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        node.transparent = True
        node.width = 0
        view.insert_layer(view.end_layers(), node)

    view.min_hier_levels = 0
    view.max_hier_levels = 1
    view.zoom_box(box.to_dtype(layout.dbu))
    scale = args.size / max(box.width(), box.height())
    view.save_image(args.png_file, round(box.width() * scale), round(box.height() * scale))
    print(f"render_routed: {args.png_file}")


if __name__ == "__main__":
    main()
