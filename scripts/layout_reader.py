"""Reads the cell sizes of LEF files and the rows and components of a DEF file."""

import re


class LayoutError(Exception):
    pass


# LEF
def read_lef(paths):
    """Sites and macros of the LEF files: sizes in um, class and signal pin count."""
    sites, macros = {}, {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise LayoutError(f'LEF {path}: {error.strerror}')
        for match in re.finditer(r'^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
            size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', match.group(2))
            if not size:
                raise LayoutError(f'LEF {path}: site {match.group(1)} has no SIZE')
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r'^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$', text, re.M | re.S):
            body = match.group(2)
            size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body, re.M)
            kind = re.search(r'^\s*CLASS\s+(\w+)', body, re.M)
            if not size or not kind:
                raise LayoutError(f'LEF {path}: macro {match.group(1)} has no SIZE or CLASS')
            signals = 0
            for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.M | re.S):
                use = re.search(r'^\s*USE\s+(\w+)', pin.group(2), re.M)
                if not use or use.group(1) not in ('POWER', 'GROUND'):
                    signals += 1
            macros[match.group(1)] = {'size': (float(size.group(1)), float(size.group(2))),
                                      'class': kind.group(1), 'signals': signals}
    return sites, macros


def area(macro):
    width, height = macro['size']
    return width * height


def physical_only(macro):
    """Fill, decap and tap cells, which have no signal pin."""
    return macro['signals'] == 0


# DEF
HEADER = {'VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'UNITS', 'DIEAREA', 'ROW', 'TRACKS',
          'GCELLGRID', 'TECHNOLOGY', 'HISTORY'}
SECTIONS = {'COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'BLOCKAGES', 'VIAS', 'NONDEFAULTRULES',
            'REGIONS', 'GROUPS', 'PROPERTYDEFINITIONS', 'SCANCHAINS', 'FILLS', 'STYLES', 'PINPROPERTIES'}
PLACEMENTS = {'PLACED', 'FIXED', 'COVER'}
ORIENTATIONS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}


def statements(text):
    text = re.sub(r'^\s*#.*$', '', text, flags=re.M)
    words = []
    for token in re.findall(r'"[^"]*"|\(|\)|;|[^\s();]+', text):
        if token == ';':
            yield words
            words = []
        else:
            words.append(token)
    if words:
        yield words


def read_def(path):
    """Units, die, rows and components of a DEF file; any statement not understood fails."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LayoutError(f'DEF {path}: {error.strerror}')
    design = {'units': None, 'die': None, 'rows': [], 'components': {}, 'sections': set()}
    section, declared, entries, ended = None, 0, 0, False
    for words in statements(text):
        # A section's END has no semicolon, so it opens the next statement.
        while words and words[0] == 'END' and not ended:
            if len(words) < 2:
                raise LayoutError(f'DEF {path}: bare END')
            if words[1] == 'DESIGN':
                ended = True
            elif words[1] != section:
                raise LayoutError(f'DEF {path}: END {words[1]} inside {section}')
            else:
                if section == 'COMPONENTS' and entries != declared:
                    raise LayoutError(f'DEF {path}: COMPONENTS declares {declared} and holds {entries}')
                section = None
            words = words[2:]
        if ended:
            if words:
                raise LayoutError(f'DEF {path}: text after END DESIGN')
            break
        if not words:
            continue
        if section is None:
            head = words[0]
            if head in SECTIONS:
                section = head
                design['sections'].add(head)
                declared = int(words[1]) if len(words) > 1 else 0
                entries = 0
            elif head == 'UNITS':
                design['units'] = int(words[-1])
            elif head == 'DIEAREA':
                numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
                if len(numbers) != 4:
                    raise LayoutError(f'DEF {path}: DIEAREA is not a rectangle')
                design['die'] = tuple(numbers)
            elif head == 'ROW':
                design['rows'].append(parse_row(path, words))
            elif head not in HEADER:
                raise LayoutError(f'DEF {path}: unparsed statement {" ".join(words[:6])}')
            continue
        if section == 'COMPONENTS':
            if words[0] != '-':
                raise LayoutError(f'DEF {path}: unparsed line in COMPONENTS: {" ".join(words[:6])}')
            entries += 1
            name, component = parse_component(path, words[1:], design['units'])
            design['components'][name] = component
    if not ended:
        raise LayoutError(f'DEF {path}: no END DESIGN')
    if 'COMPONENTS' not in design['sections']:
        raise LayoutError(f'DEF {path}: no COMPONENTS section')
    if design['units'] is None or design['die'] is None or not design['rows']:
        raise LayoutError(f'DEF {path}: no UNITS, DIEAREA or ROW')
    return design


def parse_row(path, words):
    # ROW name site x y orient DO columns BY rows STEP dx dy
    if len(words) < 12 or words[6] != 'DO' or words[8] != 'BY' or words[10] != 'STEP':
        raise LayoutError(f'DEF {path}: unparsed row {" ".join(words[:12])}')
    return {'site': words[2], 'x': int(words[3]), 'y': int(words[4]), 'columns': int(words[7]),
            'rows': int(words[9]), 'step': (int(words[11]), int(words[12]) if len(words) > 12 else 0)}


def parse_component(path, words, units):
    if len(words) < 2 or units is None:
        raise LayoutError(f'DEF {path}: unparsed component {" ".join(words[:4])}')
    name, master = words[0], words[1]
    component = {'master': master, 'status': 'UNPLACED', 'location': None, 'orient': None}
    index = 2
    while index < len(words):
        if words[index] != '+' or index + 1 >= len(words):
            raise LayoutError(f'DEF {path}: unparsed component {name} at {words[index]}')
        key = words[index + 1]
        if key in PLACEMENTS:
            if words[index + 2] != '(' or words[index + 5] != ')' or words[index + 6] not in ORIENTATIONS:
                raise LayoutError(f'DEF {path}: unparsed placement of {name}')
            component['status'] = key
            component['location'] = (int(words[index + 3]) / units, int(words[index + 4]) / units)
            component['orient'] = words[index + 6]
            index += 7
        elif key == 'UNPLACED':
            index += 2
        elif key in ('SOURCE', 'WEIGHT', 'REGION', 'EEQMASTER'):
            index += 3
        elif key == 'HALO':
            index += 3 if words[index + 2] == 'SOFT' else 2
            index += 4
        else:
            raise LayoutError(f'DEF {path}: unknown property {key} of component {name}')
    return name, component


def component_box(component, macro):
    """The placed outline of a component in um; a quarter turn swaps its sides."""
    if component['location'] is None:
        raise LayoutError('unplaced component')
    width, height = macro['size']
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    x, y = component['location']
    return (x, y, x + width, y + height)


def core_box(design, sites):
    """The bounding box of the rows in um."""
    units = design['units']
    boxes = []
    for row in design['rows']:
        if row['site'] not in sites:
            raise LayoutError(f'site {row["site"]} of the rows is in no LEF')
        width, height = sites[row['site']]
        right = row['x'] / units + max(row['columns'] - 1, 0) * row['step'][0] / units + width
        top = row['y'] / units + max(row['rows'] - 1, 0) * row['step'][1] / units + height
        boxes.append((row['x'] / units, row['y'] / units, right, top))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
