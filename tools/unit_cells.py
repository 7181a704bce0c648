#!/usr/bin/env python3
"""Count the cells of a flat netlist of gatesyn by unit, and the cell area with scan flip-flops."""

import argparse
import re
from collections import Counter, defaultdict, deque

KINDS = ["logic", "flops", "buffers", "ties", "gates", "macros"]


def read_liberty(path):
    """{cell: (kind, area, outputs)} for the standard cells of one Liberty file."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\n  cell \(\"?(\w+)\"?\) \{(.*?)\n  \}", text, re.S):
        name, body = match.groups()
        area = float(re.search(r"area : ([\d.]+)", body)[1])
        functions = re.findall(r'function : "([^"]*)"', body)
        outputs = set(re.findall(r'pin \((\w+)\) \{\s*direction : "?output', body))
        if "clock_gating_integrated_cell" in body:
            kind = "gates"
        elif re.search(r"\bff \(", body):
            kind = "flops"
        elif functions and all(function in ("0", "1") for function in functions):
            kind = "ties"
        elif len(functions) == 1 and re.fullmatch(r"!?\(?A\)?", functions[0]):
            kind = "buffers"
        else:
            kind = "logic"
        cells[name] = (kind, area, outputs)
    return cells


def read_netlist(path):
    """[(instance, cell, {pin: net})] of the top module."""
    instances = []
    text = open(path).read()
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances.append((name.lstrip("\\"), cell, pins))
    return instances


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--scan-area", type=float, required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    kinds = {name: library[cell][0] if cell in library else "macros" for name, cell, _ in instances}

    # Logic and buffers count for the unit whose registers, macros or gates they feed, nearest first.
    drivers, readers = {}, defaultdict(list)
    for name, cell, pins in instances:
        outputs = library[cell][2] if cell in library else set()
        for pin, nets in pins.items():
            for net in re.split(r"[{},]", nets):
                if not net.strip():
                    continue
                if pin in outputs:
                    drivers[net.strip()] = name
                else:
                    readers[name].append(net.strip())
    unit = {name: unit_of(name) for name, _, _ in instances if kinds[name] in ("flops", "gates", "macros")}
    frontier = deque(unit)
    while frontier:
        name = frontier.popleft()
        for net in readers[name]:
            source = drivers.get(net)
            if source and source not in unit:
                unit[source] = unit[name]
                frontier.append(source)

    counts = defaultdict(Counter)
    cell_area = 0.0
    for name, cell, _ in instances:
        kind = kinds[name]
        counts[unit.get(name, unit_of(name))][kind] += 1
        if kind == "flops":
            cell_area += args.scan_area
        elif kind != "macros":
            cell_area += library[cell][1]

    print(f"{'unit':<24}" + "".join(f"{kind:>9}" for kind in KINDS))
    total = Counter()
    for name in sorted(counts):
        total.update(counts[name])
        print(f"{name:<24}" + "".join(f"{counts[name][kind]:>9}" for kind in KINDS))
    print(f"{'total':<24}" + "".join(f"{total[kind]:>9}" for kind in KINDS))
    print(f"\nlogic, buffers and ties count for the unit whose registers they feed")
    print(f"cell area with scan flip-flops: {cell_area:.0f} um2")


if __name__ == "__main__":
    main()
