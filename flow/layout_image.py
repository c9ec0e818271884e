"""PNG of a placed design from the outlines that flow/layout_boxes.tcl wrote.

    python3 flow/layout_image.py BOXES PNG
"""
import sys

import klayout.db as db
import klayout.lay as lay

# kind: fill colour, frame colour, dither pattern (0 solid, 1 hollow)
STYLE = {
    "die": (0xffffff, 0x000000, 1),
    "core": (0xffffff, 0x808080, 1),
    "blockage": (0xffd0d0, 0xff0000, 2),
    "macro": (0xa0c0ff, 0x2040a0, 0),
    "cell": (0x909090, 0x909090, 0),
    "flop": (0x20a040, 0x20a040, 0),
    "pin": (0xff0000, 0xff0000, 0),
}


def main():
    boxes_path, png_path = sys.argv[1:]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("layout")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(STYLE)}
    with open(boxes_path) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (kind, (fill, frame, dither)) in enumerate(STYLE.items()):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.name = kind
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    width = 1600
    height = max(200, int(width * box.height() / box.width()))
    view.save_image(png_path, width, height)
    print(png_path)


if __name__ == "__main__":
    main()
