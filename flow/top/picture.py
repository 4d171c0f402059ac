"""Draws the whole top as a PNG from its GDS, with the kit's layer colours or as a floorplan."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

CELL_PREFIX = 'sg13g2_'
SRAM_PREFIX = 'RM_IHPSG13_'
VIA_PREFIX = 'VIA_'

# Fillers and decaps take every gap in the rows, so drawn with the logic they
# would paint the whole core in one colour.
SPACERS = re.compile(r'sg13g2_(fill|decap)_')

# Floorplan layers, drawn in this order: name, fill, frame
PLAN_LAYERS = [
    ('die', None, 0x7f7f7f),
    ('partition', 0xd6e3f1, 0x4a6f96),
    ('partition_sram', 0x9bb4ce, 0x4a6f96),
    ('sram', 0xf2b84b, 0x9c6500),
    ('cell', 0xb8322a, None),
    ('label', None, 0x1e1e1e),
]
LABEL_PIXELS = 11


def kit_view(args):
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    box = view.cellview(0).layout().top_cell().dbbox()

    # Cells are drawn as outlines below the macros' own level, which keeps
    # the picture readable at the die's size.
    view.max_hier_levels = 2
    hidden = set(args.hide)
    layer = view.begin_layers()
    while not layer.at_end():
        name = layer.current().name.split('.')[0]
        if name in hidden:
            layer.current().visible = False
        layer.next()
    return view, box, None


def label(instance):
    """The instance's path down to its first index: 'carrier 0' for u_carrier0,
    'queue bank 1' for u_queue.g_bank[1].u_bank.u_macro."""
    name = instance.property(1)
    if not name:
        return None
    words = []
    for level in str(name).split('.'):
        match = re.fullmatch(r'(?:[ug]_)?([A-Za-z_]*?)_?(?:\[(\d+)\]|(\d+))?', level)
        if not match:
            return None
        words.append(match.group(1))
        index = match.group(2) or match.group(3)
        if index is not None:
            return ' '.join(words + [index])
    return None


def add_label(shapes, text, box, height):
    mark = db.DText(text, box.center().x, box.center().y)
    mark.size = height
    mark.halign = db.HAlign.HAlignCenter
    mark.valign = db.VAlign.VAlignCenter
    shapes.insert(mark)


def plan_view(args):
    source = db.Layout()
    source.read(args.gds)
    top = source.top_cell()
    box = top.dbbox()
    label_height = LABEL_PIXELS * box.width() / args.width

    plan = db.Layout()
    plan.dbu = source.dbu
    plan_top = plan.create_cell(top.name)
    shapes = {name: plan_top.shapes(plan.layer(number, 0)) for number, (name, _, _) in enumerate(PLAN_LAYERS, 1)}
    shapes['die'].insert(top.bbox())

    # Partitions with their SRAMs, the top's SRAMs, and the top's own cells
    labels = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(VIA_PREFIX) or SPACERS.match(name):
            continue
        if name.startswith(CELL_PREFIX):
            shapes['cell'].insert(instance.bbox())
        elif name.startswith(SRAM_PREFIX):
            shapes['sram'].insert(instance.bbox())
            labels.append((label(instance), instance.dbbox()))
        else:
            shapes['partition'].insert(instance.bbox())
            for inner in instance.cell.each_inst():
                if inner.cell.name.startswith(SRAM_PREFIX):
                    shapes['partition_sram'].insert(instance.cplx_trans * inner.bbox())
            labels.append((label(instance), instance.dbbox()))
    for text, where in labels:
        if text:
            add_label(shapes['label'], text, where, label_height)

    view = lay.LayoutView()
    view.show_layout(plan, False)
    view.max_hier_levels = 1
    view.clear_layers()
    for number, (name, fill, frame) in enumerate(PLAN_LAYERS, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f'{number}/0@1'
        properties.name = name
        properties.dither_pattern = 0 if fill is not None else 1
        properties.fill_color = fill if fill is not None else frame
        properties.frame_color = frame if frame is not None else fill
        view.insert_layer(view.end_layers(), properties)
    view.set_config('text-font', '3')
    view.set_config('text-color', '#%06x' % PLAN_LAYERS[-1][2])
    view.set_config('apply-text-trans', 'true')
    return view, box, plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--layers', required=True, help="the kit's layer properties")
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=3000)
    parser.add_argument('--hide', nargs='*', default=[], help='layer names left out, such as the supply straps')
    parser.add_argument('--floorplan', action='store_true',
                        help="partitions and SRAMs as filled boxes and the top's own cells above them, "
                        "instead of the kit's layers")
    args = parser.parse_args()

    # The floorplan's layout must outlive the view that shows it.
    view, box, _plan = plan_view(args) if args.floorplan else kit_view(args)
    height = int(args.width * box.height() / box.width())
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'true' if args.floorplan else 'false')
    view.zoom_box(box)
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, box, False)
    print(f'wrote {args.out}: {args.width} x {height} pixels')


if __name__ == '__main__':
    main()
