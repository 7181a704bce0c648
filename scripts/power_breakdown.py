#!/usr/bin/env python3
"""Power of the sign-off's instance table by unit and by kind, or by register bank."""

import argparse
import collections
import re
import sys

KINDS = ["register clock", "register data", "clock tree", "clock gates", "SRAM", "logic"]


def read_table(path):
    rows = []
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        if head != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {head}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: cannot parse {line!r}")
            try:
                values = [float(value) * 1000.0 for value in fields[2:]]
            except ValueError:
                sys.exit(f"{path}:{number}: cannot parse {line!r}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def unit_of(instance):
    first = instance.split(".")[0]
    return first if first.startswith("u_") and "." in instance else "(logic, all units)"


def is_register(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def is_tree(instance, cell):
    return instance.startswith("clkbuf") or instance.startswith("clkload")


def kinds_of(instance, cell, internal, switching, leakage):
    # a register's internal power is taken as its clock pin's, since a held
    # register draws nearly all of it there; its output net is data
    if cell.startswith("RM_"):
        return {"SRAM": internal + switching + leakage}
    if "slgcp" in cell:
        return {"clock gates": internal + switching + leakage}
    if is_tree(instance, cell):
        return {"clock tree": internal + switching + leakage}
    if is_register(cell):
        return {"register clock": internal + leakage, "register data": switching}
    return {"logic": internal + switching + leakage}


def bank_of(instance):
    name = re.sub(r"\$_.*$", "", instance)
    name = re.sub(r"\[\d+\]", "", name)
    return name


def by_unit(rows):
    table = collections.defaultdict(lambda: collections.Counter())
    for instance, cell, internal, switching, leakage, _total in rows:
        # a clock buffer serves the unit of its gate, which its name does not show
        unit = "(clock tree)" if is_tree(instance, cell) else unit_of(instance)
        for kind, value in kinds_of(instance, cell, internal, switching, leakage).items():
            table[unit][kind] += value
    return table


def print_units(table, title):
    total = collections.Counter()
    for counts in table.values():
        total.update(counts)
    header = ["unit"] + KINDS + ["total"]
    lines = []
    for unit in sorted(table, key=lambda name: -sum(table[name].values())):
        counts = table[unit]
        lines.append([unit] + [f"{counts[kind]:.2f}" for kind in KINDS] + [f"{sum(counts.values()):.2f}"])
    lines.append(["total"] + [f"{total[kind]:.2f}" for kind in KINDS] + [f"{sum(total.values()):.2f}"])
    print(f"{title} (mW)")
    print()
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    print(rule)
    for row in lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


def print_comparison(before, after, title):
    # unit gates of the top level join one row, since their number changed
    def merged(table):
        result = collections.defaultdict(collections.Counter)
        for unit, counts in table.items():
            result["unit clock gates" if unit.endswith("_gate") else unit].update(counts)
        return result
    before, after = merged(before), merged(after)
    units = sorted(set(before) | set(after), key=lambda name: -sum(before[name].values()))
    print(f"{title} (mW)")
    print()
    header = ["unit", "before", "after", "change"]
    lines = []
    for unit in units:
        old, new = sum(before[unit].values()), sum(after[unit].values())
        lines.append([unit, f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}"])
    for kind in KINDS:
        old = sum(counts[kind] for counts in before.values())
        new = sum(counts[kind] for counts in after.values())
        lines.append([f"kind: {kind}", f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}"])
    old = sum(sum(counts.values()) for counts in before.values())
    new = sum(sum(counts.values()) for counts in after.values())
    lines.append(["total", f"{old:.2f}", f"{new:.2f}", f"{new - old:+.2f}"])
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    print(rule)
    for row in lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)


def print_banks(rows, least):
    banks = collections.defaultdict(lambda: [0, 0.0, set()])
    for instance, cell, internal, switching, leakage, total in rows:
        if not is_register(cell):
            continue
        entry = banks[bank_of(instance)]
        entry[0] += 1
        entry[1] += total
        entry[2].add("enable" if "DFFE" in instance else "plain")
    for name, (count, power, kinds) in sorted(banks.items(), key=lambda item: -item[1][1]):
        if power >= least:
            print(f"{power:8.3f}  {count:5d}  {'/'.join(sorted(kinds)):12s}  {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--banks", action="store_true", help="list register banks instead")
    parser.add_argument("--least", type=float, default=0.0, help="smallest bank power in mW to list")
    parser.add_argument("--title", default="power by unit and kind")
    parser.add_argument("--before", help="an earlier instance table to compare with")
    arguments = parser.parse_args()
    rows = read_table(arguments.table)
    if arguments.banks:
        print_banks(rows, arguments.least)
    elif arguments.before:
        print_comparison(by_unit(read_table(arguments.before)), by_unit(rows), arguments.title)
    else:
        print_units(by_unit(rows), arguments.title)


if __name__ == "__main__":
    main()
