"""Render a GDS as a PNG with every layer in KLayout's default colours.

Run with a Python that has the klayout module: layout_picture.py GDS IMAGE [LAYERS]
LAYERS is a comma-separated list of layer/datatype pairs to show, all by default.
"""

import sys

import klayout.lay as lay

WIDTH = 1600


def main():
    gds, image = sys.argv[1], sys.argv[2]
    shown = set(sys.argv[3].split(",")) if len(sys.argv) > 3 else None

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()

    # requested layers only
    if shown is not None:
        for layer in view.each_layer():
            layer.visible = f"{layer.source_layer}/{layer.source_datatype}" in shown

    box = view.active_cellview().cell.bbox().to_dtype(view.active_cellview().layout().dbu)
    height = int(WIDTH * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(image, WIDTH, height)


if __name__ == "__main__":
    main()
