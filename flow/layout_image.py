"""Layout picture of the imd_engine GDS."""

import sys

import klayout.db as kdb
import klayout.lay as lay


def main(gds_path, layers_path, png_path, width, height):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_path)
    view.load_layer_props(layers_path)
    view.max_hier()

    # Show the metals and outlines only, since cell interiors turn the die grey
    shown = {68, 69, 70, 71, 72, 235}
    for layer in view.each_layer():
        layer.visible = layer.source_layer in shown
    view.zoom_fit()
    view.save_image(png_path, width, height)
    print(f"layout_image: wrote {png_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: layout_image.py GDS LAYER_PROPERTIES PNG")
    main(sys.argv[1], sys.argv[2], sys.argv[3], 1800, 1200)
