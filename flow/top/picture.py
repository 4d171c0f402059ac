"""Draws the whole top as a PNG from its GDS, with the kit's layer colours."""

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--layers', required=True, help="the kit's layer properties")
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=3000)
    parser.add_argument('--hide', nargs='*', default=[], help='layer names left out, such as the supply straps')
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())

    # Cells are drawn as outlines below the macros' own level, which keeps
    # the picture readable at the die's size.
    view.max_hier_levels = 2
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
    hidden = set(args.hide)
    layer = view.begin_layers()
    while not layer.at_end():
        name = layer.current().name.split('.')[0]
        if name in hidden:
            layer.current().visible = False
        layer.next()
    view.zoom_box(box)
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, box, False)
    print(f'wrote {args.out}: {args.width} x {height} pixels')


if __name__ == '__main__':
    main()
