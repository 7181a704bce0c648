#!/usr/bin/env python3
"""Copy a flat Verilog netlist from stdin to stdout with the named output ports turned into wires."""

import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()
header_end = text.index(");")
header = text[:header_end]
for name in names:
    header, count = re.subn(rf"\s*\b{re.escape(name)},|,\s*\b{re.escape(name)}\b(?=\s*$)", "", header)
    if not count:
        sys.exit(f"drop_ports: {name} is no port of the netlist")
body = text[header_end:]
for name in names:
    body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(name)};)", r"\1wire\2", body, count=1, flags=re.M)
    if not count:
        sys.exit(f"drop_ports: {name} has no output declaration")
sys.stdout.write(header + body)
