#!/usr/bin/env python3
"""Renamed copy of a version of the RTL, for the lockstep build.

Every module, interface and package that the sources declare gets a prefix, in its
declaration and wherever the sources name it, so that the copy compiles beside the
reference RTL in one simulation. The kit's SRAM and cell models are not declared
here and keep their names. The file list comes out in compile order, with packages first.
"""

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r'\b(module|macromodule|interface|program|package|checker|primitive)\s+(?:automatic\s+|static\s+)?([A-Za-z_][A-Za-z0-9_$]*)')
TOKEN = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"|`[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z0-9_$]+|\\\S+|[A-Za-z_][A-Za-z0-9_$]*', re.S)
PORT = re.compile(r'^\s*(input|output|inout)\b([^;,]*?)([A-Za-z_][A-Za-z0-9_$]*)\s*((?:\[[^\]]*\]\s*)*),?\s*$')
SOURCE_SUFFIXES = ('.sv', '.v')


class RenameError(Exception):
    pass


def code_only(text):
    """The text with comments and strings blanked, for finding declarations."""
    def blank(match):
        token = match.group(0)
        if token.startswith(('//', '/*', '"')):
            return re.sub(r'[^\n]', ' ', token)
        return token
    return TOKEN.sub(blank, text)


def declared_names(text):
    return [match.group(2) for match in DECLARATION.finditer(code_only(text))]


def rename(text, names, prefix):
    """Prefix every identifier of names, outside comments and strings."""
    def swap(match):
        token = match.group(0)
        if token in names:
            return prefix + token
        return token
    return TOKEN.sub(swap, text)


def port_header(code, start):
    """The text of the port list that follows a module name, parameters skipped."""
    position = start
    while True:
        opening = code.index('(', position)
        depth = 0
        for index in range(opening, len(code)):
            depth += {'(': 1, ')': -1}.get(code[index], 0)
            if depth == 0:
                break
        if code[position:opening].rstrip().endswith('#'):
            position = index + 1
            continue
        return code[opening + 1:index]


def ports(text, module):
    """Direction, type, name and unpacked size of each port of an ANSI port list, in order."""
    code = code_only(text)
    start = re.search(r'\bmodule\s+' + re.escape(module) + r'\b', code)
    if start is None:
        raise RenameError(f'module {module} is not declared')
    found = []
    direction = None
    for line in port_header(code, start.end()).splitlines():
        match = PORT.match(line)
        if match:
            direction, kind = match.group(1), ''.join(match.group(2).split())
            found.append((direction, kind, match.group(3), ''.join(match.group(4).split())))
        elif direction and re.match(r'^\s*[A-Za-z_][A-Za-z0-9_$]*\s*,?\s*$', line):
            found.append((direction, kind, line.strip(' ,'), ''))
        elif line.strip():
            raise RenameError(f'unread line in the ports of {module}: {line.strip()}')
    if not found:
        raise RenameError(f'no ports read in the header of {module}')
    return found


def module_text(files, module):
    for path in files:
        text = path.read_text()
        if module in declared_names(text):
            return text
    raise RenameError(f'no file declares {module}')


def source_order(folder, listed):
    """The listed files that the folder holds, then its other sources; packages first."""
    present = sorted(p.relative_to(folder).as_posix() for p in folder.rglob('*') if p.suffix in SOURCE_SUFFIXES)
    missing = [name for name in listed if name not in present]
    ordered = [name for name in listed if name in present] + [name for name in present if name not in listed]
    packages = [name for name in ordered if re.search(r'^\s*package\s', code_only((folder / name).read_text()), re.M)]
    return packages + [name for name in ordered if name not in packages], missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--source', required=True, type=Path, help='folder of the RTL to rename')
    parser.add_argument('--out', required=True, type=Path, help='folder of the renamed copy')
    parser.add_argument('--reference', type=Path, help='folder of the reference RTL, for the port check')
    parser.add_argument('--same-ports', nargs='*', default=[], help='modules whose ports must match the reference')
    parser.add_argument('listed', nargs='+', help='the design list, relative to the folder')
    args = parser.parse_args()

    if not args.source.is_dir():
        raise RenameError(f'{args.source} is not a folder')
    order, missing = source_order(args.source, args.listed)
    if not order:
        raise RenameError(f'{args.source} holds no sources')
    texts = {name: (args.source / name).read_text() for name in order}

    # Names to rename
    names = set()
    for name, text in texts.items():
        if re.search(r'^\s*`include\b', code_only(text), re.M):
            raise RenameError(f'{name} includes a file, which the renamed copy would not find')
        names.update(declared_names(text))

    # Ports of the compared modules
    if args.same_ports:
        if args.reference is None:
            raise RenameError('--same-ports needs --reference')
        reference_files = sorted(p for p in args.reference.rglob('*') if p.suffix in SOURCE_SUFFIXES)
        for module in args.same_ports:
            before = ports(module_text(reference_files, module), module)
            after = ports(module_text([args.source / n for n in order], module), module)
            if before != after:
                lost = [' '.join(port) for port in before if port not in after]
                added = [' '.join(port) for port in after if port not in before]
                raise RenameError(f'{module} ports differ from the reference: only in the reference {lost}, '
                                  f'only in {args.source} {added}')
            print(f'{module}: {len(after)} ports as in the reference')

    # Renamed copy
    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.rglob('*'):
        if old.is_file():
            old.unlink()
    for name in order:
        target = args.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(rename(texts[name], names, args.prefix))
    (args.out / 'files.f').write_text(''.join(f'{(args.out / name).as_posix()}\n' for name in order))

    print(f'{len(order)} files, {len(names)} names renamed with {args.prefix}')
    for name in missing:
        print(f'note: {args.source} has no {name}')
    for name in order:
        if name not in args.listed:
            print(f'note: {name} is not in the design list and is compiled as well')


if __name__ == '__main__':
    try:
        main()
    except (RenameError, OSError) as error:
        print(f'rename: {error}', file=sys.stderr)
        sys.exit(1)
