"""Streams the routed top to GDS with the cells, SRAMs and partitions merged."""

import argparse
import os
import re
import sys

import klayout.db as db


def port_names(def_path):
    """Signal ports of the DEF, each with its layer."""
    text = open(def_path).read()
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S)
    if not section:
        sys.exit(f'{def_path}: no PINS section')
    ports = {}
    for entry in section.group(1).split(';'):
        name = re.search(r'^\s*-\s+(\S+)', entry)
        if not name or '+ USE POWER' in entry or '+ USE GROUND' in entry or '+ SPECIAL' in entry:
            continue
        layer = re.search(r'\+ LAYER (\S+)', entry)
        ports[name.group(1).replace('\\', '')] = layer.group(1) if layer else None
    return ports


def component_masters(def_path):
    """Masters of the DEF's components."""
    text = open(def_path).read()
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S)
    if not section:
        sys.exit(f'{def_path}: no COMPONENTS section')
    return set(re.findall(r'^\s*-\s+\S+\s+(\S+)', section.group(1), re.M))


def cell_content(layout, cell):
    """Shapes by layer and child instances by cell, one level deep.

    A child that the merge renamed, with a number appended, counts under its
    own name."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = re.sub(r'\$\d+$', '', layout.cell(instance.cell_index).name)
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--map', required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--gds', nargs='+', required=True, help='GDS of every cell and macro')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # DEF with every cell taken from its GDS
    # No LEF geometry stands in for a cell: one without GDS is an error below.
    # The reader takes relative paths from the DEF's folder, so all are made
    # absolute.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    config.produce_pin_names = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f'{args.def_file}: no top cell {args.top}')

    # Every placed cell is its GDS
    # Each cell that the top places must hold the same shapes and instances
    # as in its own GDS file, or the LEF's abstract stood in for it. Cells of
    # the same name in two sources, such as the SRAMs' leaf cells, are kept
    # apart by the reader, which appends a number to the later one.
    placed = component_masters(args.def_file)
    found = set()
    differ = []
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        for name in sorted(placed - found):
            source_cell = source.cell(name)
            if source_cell is None:
                continue
            found.add(name)
            if cell_content(source, source_cell) != cell_content(layout, layout.cell(name)):
                differ.append(name)
    missing = sorted(placed - found)
    if missing:
        sys.exit(f'no GDS for {len(missing)} cells: {", ".join(missing[:8])}')
    if differ:
        sys.exit(f'{len(differ)} cells differ from their GDS: {", ".join(differ[:8])}')

    # Port labels
    # Each port's pin shape needs its name on the layer's text datatype, where
    # layout extraction looks for it. The map gives pins datatype 2 and names
    # datatype 25, and the reader labels most pins there itself. A pin shape
    # carries its port's name as property 1.
    ports = port_names(args.def_file)
    labelled = set()
    pin_layers = {}
    for info in layout.layer_infos():
        if info.datatype == 2:
            pin_layers[info.layer] = layout.layer(info.layer, 25)
    for info in layout.layer_infos():
        if info.datatype != 25:
            continue
        for shape in top.shapes(layout.layer(info)).each(db.Shapes.STexts):
            labelled.add(shape.text_string)
    for info in layout.layer_infos():
        if info.datatype != 2:
            continue
        for shape in top.shapes(layout.layer(info)).each():
            name = shape.property(1) if shape.has_prop_id() else None
            if shape.is_text() or name is None or name in labelled:
                continue
            centre = shape.bbox().center()
            top.shapes(pin_layers[info.layer]).insert(db.Text(name, db.Trans(centre)))
            labelled.add(name)
    missing = sorted(set(ports) - labelled)
    if missing:
        sys.exit(f'{len(missing)} ports have no label: {", ".join(missing[:8])}')

    layout.write(args.out)
    print(f'wrote {args.out}: {len(ports)} ports labelled, {len(list(top.each_inst()))} instances')


if __name__ == '__main__':
    main()
