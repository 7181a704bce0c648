#!/usr/bin/env python3
"""Hold the hand-off views of corvallis_bsic to the routed layout and the port table of the interface document."""

import argparse
import re
import sys
from pathlib import Path

DIRECTIONS = {"in": "input", "out": "output"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# clock transition and output load at which the clock-to-output figures are quoted; the load is that of the constraints
FIGURE_SLEW, FIGURE_LOAD = 0.1, 0.02
FIGURE_PORTS = ["rpt_valid", "fc_valid", "cfg_so"]


def unescape(name):
    return name.replace("\\", "")


def read_ports(path):
    """{bit: direction} from the port table of the interface document"""
    section = Path(path).read_text().split("\nPorts\n-----\n", 1)[1]
    table = []
    for line in section.split(".. list-table::", 1)[1].split("\n")[1:]:
        if line and not line.startswith(" "):
            break
        table.append(line)
    ports = {}
    for row in "\n".join(table).split("\n   * - ")[1:]:
        fields = [field.strip() for field in row.split("\n     -")]
        if not fields[0].startswith("``"):
            continue
        name, direction, width = fields[0].strip("`"), DIRECTIONS[fields[1]], int(fields[2])
        if width == 1:
            ports[name] = direction
        else:
            ports.update({f"{name}[{bit}]": direction for bit in range(width)})
    return ports


def read_def(path):
    text = Path(path).read_text()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design = {"die": tuple(int(value) / scale for value in die.groups())}

    pins = {}
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", section, re.M | re.S):
        body = match[2]
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        shapes = set()
        for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            x, y = int(placed[1]), int(placed[2])
            box = [int(value) for value in box]
            shapes.add((layer, (box[0] + x) / scale, (box[1] + y) / scale, (box[2] + x) / scale, (box[3] + y) / scale))
        pins[unescape(match[1])] = {"direction": direction[1] if direction else "", "orient": placed[3], "shapes": shapes}
    design["pins"] = pins

    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        head = match[2].split("+", 1)[0]
        nets[unescape(match[1])] = len(re.findall(r"\( \S+ \S+ \)", head))
    design["nets"] = nets
    return design


def read_lef(path):
    """{"size", "pins": {name: {"direction", "use", "shapes"}}, "obstructions": {layer}} of the first macro"""
    macro = {"size": None, "pins": {}, "obstructions": set()}
    pin = layer = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL", "shapes": set()})
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER" and (pin is not None or in_obstruction) and len(words) == 2:
            layer = words[1]
            if in_obstruction:
                macro["obstructions"].add(layer)
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].add((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and pin is not None:
            pin = None
        elif words[0] == "END" and in_obstruction:
            in_obstruction = False
    return macro


def parse_liberty(text):
    """Nested groups as {"type", "name", "attributes", "groups"}; complex attributes keep their argument lists."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1]["attributes"][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "name": arguments[0] if arguments else "", "arguments": arguments,
                         "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1]["attributes"].setdefault(token, arguments)
                index = end + 1
        else:
            index += 1
    return root["groups"][0]


def read_liberty(path):
    library = parse_liberty(Path(path).read_text())
    templates = {group["name"]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    pins = {}
    for cell in cells[:1]:
        for group in cell["groups"]:
            members = [group]
            if group["type"] == "bus":
                members = [member for member in group["groups"] if member["type"] == "pin"]
            elif group["type"] != "pin":
                continue
            for member in members:
                direction = member["attributes"].get("direction", group["attributes"].get("direction", ""))
                pins[member["name"]] = {"direction": direction, "timing": member_timing(member, templates)}
    return {"name": library["name"], "cells": [cell["name"] for cell in cells], "pins": pins}


def member_timing(pin, templates):
    """[(related pin, timing type, side, table kind, table)] of the delay tables; side is early for an sdf_cond group"""
    arcs = []
    for timing in (group for group in pin["groups"] if group["type"] == "timing"):
        side = "early" if "sdf_cond" in timing["attributes"] else "late"
        for table in timing["groups"]:
            if table["type"] in ("cell_rise", "cell_fall"):
                arcs.append((timing["attributes"].get("related_pin", ""), timing["attributes"].get("timing_type", ""),
                             side, table["type"], read_table(table, templates.get(table["name"]))))
    return arcs


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def read_table(table, template):
    """(slew index, load index, rows) with the rows by slew; a missing axis has the one index 0"""
    axes = {"input_net_transition": [0.0], "total_output_net_capacitance": [0.0]}
    variables = [template["attributes"].get(f"variable_{axis}") for axis in (1, 2)] if template else [None, None]
    for axis, variable in enumerate(variables, 1):
        source = table["attributes"].get(f"index_{axis}") or (template or {"attributes": {}})["attributes"].get(f"index_{axis}")
        if variable in axes and source:
            axes[variable] = numbers(source)
    values = numbers(table["attributes"].get("values", []))
    slews, loads = axes["input_net_transition"], axes["total_output_net_capacitance"]
    if variables[0] == "total_output_net_capacitance":
        rows = [[values[column * len(slews) + row] for column in range(len(loads))] for row in range(len(slews))]
    else:
        rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
    return slews, loads, rows


def interpolate(table, slew, load):
    slews, loads, rows = table

    def locate(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(index) - 2, sum(1 for point in index if point <= value) - 1))
        return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

    row0, row1, row_share = locate(slews, slew)
    column0, column1, column_share = locate(loads, load)
    top = rows[row0][column0] + (rows[row0][column1] - rows[row0][column0]) * column_share
    bottom = rows[row1][column0] + (rows[row1][column1] - rows[row1][column0]) * column_share
    return top + (bottom - top) * row_share


def read_spef(path):
    """design name, {net: total capacitance} in pF"""
    names = {}
    nets = {}
    design = ""
    scale = 1.0
    units = {"PF": 1.0, "FF": 1e-3}
    section = ""
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * units[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                nets[unescape(names.get(words[1], words[1]))] = float(words[2]) * scale
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            elif section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                section = ""
    return design, nets


def read_instances(path):
    """{instance: cell} of a flat netlist"""
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", Path(path).read_text(), re.M):
        if match[1] not in keywords:
            instances[unescape(match[2])] = match[1]
    return instances


def read_spacers(paths):
    spacers = set()
    for path in paths:
        spacers.update(re.findall(r"^MACRO (\S+)\s+CLASS CORE SPACER", Path(path).read_text(), re.M))
    return spacers


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, summary):
        if faults:
            self.failed += 1
            shown = "; ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else "")
            print(f"FAIL {name}: {shown}")
        else:
            self.passed += 1
            print(f"ok   {name}: {summary}")


def check_lef(report, path, design, ports):
    lef = read_lef(path)
    x0, y0, x1, y1 = design["die"]
    size = (round(x1 - x0, 3), round(y1 - y0, 3))
    faults = [] if lef["size"] == size else [f"{lef['size']} against the die {size}"]
    report.check("lef size", faults, f"{size[0]} x {size[1]} um")

    faults = []
    for name, direction in ports.items():
        pin = lef["pins"].get(name)
        if pin is None:
            faults.append(f"{name} missing")
            continue
        if pin["direction"].lower() != direction:
            faults.append(f"{name} is {pin['direction']}, not {direction}")
        placed = design["pins"].get(name)
        if placed is None or placed["orient"] != "N":
            faults.append(f"{name} is not placed upright in the DEF")
        elif {(layer, *(round(value, 3) for value in box)) for layer, *box in pin["shapes"]} != \
                {(layer, *(round(value, 3) for value in box)) for layer, *box in placed["shapes"]}:
            faults.append(f"{name} differs from the DEF's pin")
    for name, use in SUPPLIES.items():
        if lef["pins"].get(name, {}).get("use") != use:
            faults.append(f"supply {name} missing")
    faults += [f"{name} is no port" for name in lef["pins"] if name not in ports and name not in SUPPLIES]
    layers = {}
    for name, pin in lef["pins"].items():
        for layer in {shape[0] for shape in pin["shapes"]}:
            layers[layer] = layers.get(layer, 0) + 1
    report.check("lef pins", faults, ", ".join(f"{count} pins on {layer}" for layer, count in sorted(layers.items())))

    missing = [layer for layer in OBSTRUCTION_LAYERS if layer not in lef["obstructions"]]
    report.check("lef obstructions", [f"none on {layer}" for layer in missing], " ".join(OBSTRUCTION_LAYERS))


def check_liberty(report, corner, path, design_name, ports):
    liberty = read_liberty(path)
    faults = [] if liberty["cells"] == [design_name] else [f"cells {liberty['cells']}"]
    faults += [f"{name} missing" for name in ports if name not in liberty["pins"]]
    faults += [f"{name} is no port" for name in liberty["pins"] if name not in ports]
    report.check(f"liberty {corner} ports", faults, f"{len(liberty['pins'])} pins of {liberty['cells'][0]}")
    faults = [f"{name} is {liberty['pins'][name]['direction']}, not {direction}"
              for name, direction in ports.items() if name in liberty["pins"] and liberty["pins"][name]["direction"] != direction]
    report.check(f"liberty {corner} directions", faults, f"{sum(1 for d in ports.values() if d == 'input')} inputs, "
                 f"{sum(1 for d in ports.values() if d == 'output')} outputs")
    return liberty


def clock_arcs(liberty, pin):
    return {(related, kind, side, table_kind): table for related, kind, side, table_kind, table in liberty["pins"][pin]["timing"]
            if kind in ("rising_edge", "falling_edge")}


def check_clock_to_output(report, slow, fast, ports):
    faults = []
    counted = 0
    for name, direction in ports.items():
        if direction != "output" or name not in slow["pins"] or name not in fast["pins"]:
            continue
        slow_arcs, fast_arcs = clock_arcs(slow, name), clock_arcs(fast, name)
        if slow_arcs.keys() != fast_arcs.keys():
            faults.append(f"{name} has other clock arcs at the two corners")
            continue
        for key, table in slow_arcs.items():
            counted += 1
            slews, loads, rows = table
            points = [(slew, load) for slew in slews for load in loads]
            worst = max(interpolate(fast_arcs[key], *point) - interpolate(table, *point) for point in points)
            if worst >= 0:
                faults.append(f"{name} {key[3]} ({key[2]}) from {key[0]} is not faster at the fast corner ({worst:+.3f} ns)")
    if not counted:
        faults.append("no clock-to-output arcs")
    figures = []
    for name in FIGURE_PORTS:
        if name in slow["pins"] and name in fast["pins"]:
            late = [max(interpolate(table, FIGURE_SLEW, FIGURE_LOAD) for key, table in clock_arcs(view, name).items()
                        if key[2] == "late") for view in (slow, fast)]
            figures.append(f"{name} {late[0]:.3f} / {late[1]:.3f} ns")
    report.check("clock-to-output", faults, f"{counted} arcs faster at the fast corner; slow / fast " + ", ".join(figures))


def check_spef(report, corner, path, design, design_name):
    name, nets = read_spef(path)
    faults = [] if name == design_name else [f"design {name}"]
    loaded = {net for net, terminals in design["nets"].items() if terminals >= 2}
    faults += [f"{net} missing" for net in sorted(loaded - nets.keys())]
    faults += [f"{net} is not in the layout" for net in sorted(nets.keys() - design["nets"].keys())]
    unloaded = len(design["nets"]) - len(loaded)
    report.check(f"spef {corner} nets", faults, f"{len(nets)} nets, {sum(nets.values()):.3f} pF in all; "
                 f"{unloaded} nets of one pin have no wire")
    return sum(nets.values())


def check_netlist(report, path, final, spacers):
    view, routed = read_instances(path), read_instances(final)
    fill = {name for name, cell in routed.items() if cell in spacers}
    faults = [f"fill cell {name}" for name, cell in view.items() if cell in spacers]
    faults += [f"{name} missing" for name in routed.keys() - fill - view.keys()]
    faults += [f"{name} is not in the layout" for name in view.keys() - routed.keys()]
    faults += [f"{name} is {view[name]}, not {routed[name]}" for name in view.keys() & routed.keys() if view[name] != routed[name]]
    report.check("netlist", faults, f"{len(view)} instances, {len(fill)} fill cells left out")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="corvallis_bsic")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--def", dest="def_file", required=True, help="final routed DEF")
    parser.add_argument("--lef")
    parser.add_argument("--slow-lib")
    parser.add_argument("--fast-lib")
    parser.add_argument("--slow-spef")
    parser.add_argument("--fast-spef")
    parser.add_argument("--netlist", help="netlist view")
    parser.add_argument("--final-netlist", help="final routed netlist")
    parser.add_argument("--cell-lef", nargs="*", default=[], help="LEF files that name the fill cells")
    args = parser.parse_args()

    ports = read_ports(args.interface)
    design = read_def(args.def_file)
    report = Report()
    faults = [] if ports else ["no port read from the interface document"]
    faults += [f"{name} missing" for name in ports if name not in design["pins"]]
    faults += [f"{name} is {design['pins'][name]['direction']}" for name in ports
               if name in design["pins"] and design["pins"][name]["direction"].lower() != ports[name]]
    report.check("layout ports", faults, f"{len(ports)} port bits of the interface document")

    if args.lef:
        check_lef(report, args.lef, design, ports)
    libraries = {}
    for corner, path in (("slow", args.slow_lib), ("fast", args.fast_lib)):
        if path:
            libraries[corner] = check_liberty(report, corner, path, args.design, ports)
    if len(libraries) == 2:
        check_clock_to_output(report, libraries["slow"], libraries["fast"], ports)
    totals = {}
    for corner, path in (("slow", args.slow_spef), ("fast", args.fast_spef)):
        if path:
            totals[corner] = check_spef(report, corner, path, design, args.design)
    if len(totals) == 2:
        faults = [] if totals["slow"] > totals["fast"] else ["the fast corner has the larger capacitance"]
        report.check("spef corners", faults, f"slow / fast capacitance {totals['slow'] / totals['fast']:.3f}")
    if args.netlist:
        check_netlist(report, args.netlist, args.final_netlist, read_spacers(args.cell_lef))

    print(f"views: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
