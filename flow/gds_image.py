"""PNG of a routed layout from its GDS, metal and via layers only.

    python3 flow/gds_image.py GDS LYP PNG
"""
import sys

import klayout.lay as lay

WIDTH = 1000


def main():
    gds_path, lyp_path, png_path = sys.argv[1:]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_path, True)
    view.load_layer_props(lyp_path)
    view.max_hier()

    # cells and diffusion hide the routing at this scale
    shown = ("met1", "met2", "met3", "met4", "met5", "via", "via2", "via3", "via4")
    for layer in view.each_layer():
        name = layer.name.split()[0] if layer.name else ""
        layer.visible = name in [item + ".drawing" for item in shown]

    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    height = int(WIDTH * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(png_path, WIDTH, height)


if __name__ == "__main__":
    main()
