import argparse

import klayout.lay as lay

WIDTH = 1600


def main():
    parser = argparse.ArgumentParser(description="Render a GDS as a PNG in KLayout's default layer colours")
    parser.add_argument("gds", help="GDS to render")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("layers", nargs="?", help="layer/datatype pairs to show, separated by commas (all by default)")
    args = parser.parse_args()
    shown = set(args.layers.split(",")) if args.layers is not None else None

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()

    # requested layers only
    if shown is not None:
        for layer in view.each_layer():
            layer.visible = f"{layer.source_layer}/{layer.source_datatype}" in shown

    box = view.active_cellview().cell.bbox().to_dtype(view.active_cellview().layout().dbu)
    height = int(WIDTH * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.image, WIDTH, height)


if __name__ == "__main__":
    main()
