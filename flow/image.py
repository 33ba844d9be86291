"""Layout picture of a placed imd_engine database."""

import sys

import klayout.db as kdb
import klayout.lay as lay

WIDTH = 900
HEIGHT = 600
PIN_SIZE = 8000
STYLE = {
    "die": (0xffffff, 0x000000, 1),
    "core": (0xf4f4f4, 0x909090, 1),
    "blockage": (0xe8d8a0, 0xc0a040, 5),
    "sram": (0xb0b0b0, 0x404040, 0),
    "cell": (0x2050c0, 0x2050c0, 0),
    "pin": (0xd02020, 0xd02020, 0),
}


def main(outline_path, png_path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("imd_engine")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLE, start=1)}
    counts = dict.fromkeys(STYLE, 0)

    # Read the outlines
    with open(outline_path) as handle:
        for line in handle:
            kind, *numbers = line.split()
            x1, y1, x2, y2 = map(int, numbers)
            if kind == "pin":
                x1, y1, x2, y2 = x1 - PIN_SIZE, y1 - PIN_SIZE, x2 + PIN_SIZE, y2 + PIN_SIZE
            top.shapes(layers[kind]).insert(kdb.Box(x1, y1, x2, y2))
            counts[kind] += 1
    print("image: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()), flush=True)

    # Render die, core, blockages, SRAMs, cells and pins from back to front
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for kind, (fill, frame, dither) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(STYLE).index(kind) + 1}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, WIDTH, HEIGHT)
    print(f"image: wrote {png_path}", flush=True)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
