#!/usr/bin/env python3
"""Compare the clock gates of a netlist with the specification's table of bank clock gates."""

import argparse
import re
import sys

UNIT_GATES = {"u_corr_gate", "u_eq_gate", "u_eq_metrics_gate", "u_eq_table_gate", "u_eq_exchange_gate",
              "u_eq_exchange_upper_gate", "u_dec_gate"}


def table_gates(path):
    text = open(path).read()
    start = text.find("Bank clock gates\n~~~~")
    if start < 0:
        sys.exit(f"{path}: no section Bank clock gates")
    end = text.find("\n~~~~", start + 30)
    section = text[start:end if end > 0 else len(text)]
    rows = re.findall(r"^   \* - ``([^`]+)``\n     - ``([^`]+)``", section, re.M)
    if not rows:
        sys.exit(f"{path}: the table of bank clock gates has no rows")
    gates = set()
    for instance, gate in rows:
        instance = instance.replace(" (ring_clk)", "")
        ranges = re.findall(r"\[(\d+)\.\.(\d+)\]", instance)
        names = [instance]
        for low, high in ranges:
            names = [name.replace(f"[{low}..{high}]", f"[{index}]", 1)
                     for name in names for index in range(int(low), int(high) + 1)]
        for name in names:
            full = f"{name}.{gate}"
            if full in gates:
                sys.exit(f"{path}: {full} is listed twice")
            gates.add(full)
    return gates


def netlist_gates(path, cell):
    found = set()
    for match in re.finditer(rf"^\s*{re.escape(cell)}\s+\\?(\S+)\s*\(", open(path).read(), re.M):
        name = match.group(1)
        if not name.endswith(".u_cell"):
            sys.exit(f"{path}: clock gate {name} is not the cell of a clock_gate wrapper")
        found.add(name[: -len(".u_cell")])
    if not found:
        sys.exit(f"{path}: no {cell} in the netlist")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    arguments = parser.parse_args()
    listed = table_gates(arguments.spec)
    built = netlist_gates(arguments.netlist, arguments.cell) - UNIT_GATES
    missing = UNIT_GATES - netlist_gates(arguments.netlist, arguments.cell)
    failed = False
    for name in sorted(missing):
        print(f"FAIL unit gate {name} is not in the netlist")
        failed = True
    for name in sorted(built - listed):
        print(f"FAIL {name} is in the netlist but not in the table")
        failed = True
    for name in sorted(listed - built):
        print(f"FAIL {name} is in the table but not in the netlist")
        failed = True
    print(f"gates: {len(built & listed)} bank gates match the table, {len(UNIT_GATES - missing)} unit gates"
          + ("" if not failed else ", with the failures above"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
