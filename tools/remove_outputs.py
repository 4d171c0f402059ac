#!/usr/bin/env python3
"""Copy a layout netlist with some output ports of one module made internal wires.

The equivalence checker compares every output, and scan outputs exist only in
the layout, so they are taken off the copy as they are taken off the reference.
"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_outputs.py NETLIST COPY MODULE PORT...")
    source, target, module, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()

    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(module), text, re.S)
    if not header:
        sys.exit(f"remove_outputs.py: module {module} not found in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_outputs.py: {module} has no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
        if count != 1:
            sys.exit(f"remove_outputs.py: no output declaration of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
