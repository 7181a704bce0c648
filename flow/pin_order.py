#!/usr/bin/env python3
"""Write the pin order of corvallis_bsic from the port table of the interface document.

Each line of the output names an edge and one port bit. Along the south edge
the bits run from west to east, along the west edge from south to north.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

GROUPS = {
    "south": ["smp_*", "tdma_frame", "fc_*", "rpt_*"],
    "west": ["clk", "ring_clk", "rst_n", "ring_rst_n", "cfg_*", "scan_*"],
}


def read_ports(text):
    section = text.split("\nPorts\n-----\n", 1)[1]
    table = []
    started = False
    for line in section.split("\n"):
        if line.startswith(".. list-table::"):
            started = True
        elif started and line and not line.startswith(" "):
            break
        elif started:
            table.append(line)
    ports = []
    for row in "\n".join(table).split("\n   * - ")[1:]:
        fields = [field.strip() for field in row.split("\n     -")]
        if fields[0].startswith("``"):
            ports.append({"name": fields[0].strip("`"), "width": int(fields[2]), "edge": fields[4]})
    return ports


def order(ports):
    lines = []
    for edge, patterns in GROUPS.items():
        on_edge = [port for port in ports if port["edge"] == edge]
        placed = set()
        for pattern in patterns:
            for port in on_edge:
                if fnmatch.fnmatchcase(port["name"], pattern) and port["name"] not in placed:
                    placed.add(port["name"])
                    if port["width"] == 1:
                        lines.append(f"{edge} {port['name']}")
                    else:
                        lines += [f"{edge} {port['name']}[{bit}]" for bit in range(port["width"])]
        missing = [port["name"] for port in on_edge if port["name"] not in placed]
        if missing:
            sys.exit(f"pin_order: no group on the {edge} edge takes {', '.join(missing)}")
    other = [port["name"] for port in ports if port["edge"] not in GROUPS]
    if other:
        sys.exit(f"pin_order: no edge is planned for {', '.join(other)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--output", default="flow/pin_order.cfg")
    parser.add_argument("--check", action="store_true", help="fail if the output differs instead of writing it")
    args = parser.parse_args()

    lines = order(read_ports(Path(args.interface).read_text()))
    text = "# written by flow/pin_order.py from the port table of the interface document\n" + "\n".join(lines) + "\n"
    if args.check:
        if Path(args.output).read_text() != text:
            sys.exit(f"pin_order: {args.output} is out of date; run flow/pin_order.py")
        return
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
