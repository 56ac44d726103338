#!/usr/bin/env python3
# Units that A1's patches change, from the elaborated netlists of A0 and A1

import re
import sys


def units(path):
    """Each unit's RTLIL text, with source paths cut to the file's name and memory ids unnumbered"""
    text = open(path).read()
    text = re.sub(r'"[^"]*/([\w.]+\.s?v)', r'"\1', text)
    text = re.sub(r"(\$auto\$[^\s\"$]*)\$\d+", r"\1", text)
    found = {}
    pending = []
    name = None
    lines = []
    for line in text.split("\n"):
        if name is None:
            header = re.match(r"module \\?(\S+)$", line)
            if header:
                name = header.group(1)
                lines = pending + [line]
                pending = []
            elif line.startswith("attribute "):
                pending.append(line)
            else:
                pending = []
            continue
        lines.append(line)
        if line == "end":
            if name in found:
                sys.exit(f"FAIL a1 units: {name} stands twice in {path}")
            found[name] = "\n".join(lines)
            name = None
    if name is not None:
        sys.exit(f"FAIL a1 units: {name} has no end in {path}")
    return {name: body for name, body in found.items() if "attribute \\blackbox 1" not in body.split("\nmodule")[0]}


if len(sys.argv) != 3:
    sys.exit("usage: a1_units.py A0.il A1.il")
a0 = units(sys.argv[1])
a1 = units(sys.argv[2])
if not a0 or not a1:
    sys.exit(f"FAIL a1 units: no unit read from {sys.argv[1] if not a0 else sys.argv[2]}")
if set(a0) != set(a1):
    only = sorted(set(a0) ^ set(a1))
    sys.exit(f"FAIL a1 units: A0 and A1 differ in their units ({', '.join(only[:4])}); map all of A1 afresh")

changed = [name for name in sorted(a1) if a0[name] != a1[name]]
for name in sorted(a1):
    print(f"{'changed' if name in changed else 'same'} {name}")
print(f"{len(a1)} units, {len(changed)} changed")
