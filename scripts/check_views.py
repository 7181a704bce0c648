#!/usr/bin/env python3
"""Hold the hand-off views of corvallis_bsic to the routed layout, its routed timing and the port table of the interface document."""

import argparse
import bisect
import re
import sys
from pathlib import Path

DIRECTIONS = {"in": "input", "out": "output"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# the top routes across the block on TopMetal2 and drops onto the supply straps through TopVia2
OPEN_LAYERS = ["TopVia2", "TopMetal2"]
# a Liberty figure may differ from the routed one by the larger of these
TOLERANCE_NS, TOLERANCE_SHARE = 0.010, 0.01
# clock transition and output load at which the clock-to-output figures are quoted; the load is that of the constraints
FIGURE_SLEW, FIGURE_LOAD = 0.1, 0.02
FIGURE_PORTS = ["rpt_valid", "fc_valid", "cfg_so"]
# outputs that each reset clears at least, by port name of the interface document
RESET_OUTPUTS = {"rst_n": ["rpt_valid", "rpt_data", "fc_valid", "fc_data"], "ring_rst_n": ["cfg_so"]}
SHOWN_FAULTS = 100
LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO", "FOREIGN", "CLASS", "ORIGIN",
                "SIZE", "SYMMETRY", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "OBS"}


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


def read_pin_order(path):
    """[(edge, bit)] in the order of the file"""
    order = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in ("south", "north", "west", "east"):
            raise ValueError(f"line {number} of {path} unparsed: {line}")
        order.append((words[0], words[1]))
    return order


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
    """{"size", "pins": {name: {"direction", "use", "shapes"}}, "obstructions": {layer: [box]}} of the one macro"""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = layer = None
    in_obstruction = ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in LEF_KEYWORDS and not words[0].startswith("ANTENNA"):
            raise ValueError(f"line {number} of {path} unparsed: {line.strip()}")
        if words[0] == "MACRO":
            if macro["name"]:
                raise ValueError(f"line {number} of {path}: a second macro {words[1]}")
            macro["name"] = words[1]
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL", "shapes": set()})
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "LAYER" and (pin is not None or in_obstruction) and len(words) == 2:
            layer = words[1]
            if in_obstruction:
                macro["obstructions"].setdefault(layer, [])
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "RECT" and (pin is not None or in_obstruction):
            box = tuple(map(float, words[1:5]))
            if in_obstruction:
                macro["obstructions"][layer].append(box)
            else:
                pin["shapes"].add((layer, *box))
        elif words[0] == "END" and len(words) > 1 and pin is not None:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif words[0] == "END" and len(words) > 1 and words[1] == "LIBRARY":
            ended = True
    if not macro["name"] or not ended:
        raise ValueError(f"{path} has no macro or no END LIBRARY")
    return macro


def parse_liberty(text):
    """Nested groups as {"type", "name", "attributes", "groups"}; complex attributes keep their argument lists."""
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match[0].count("\n"), text, flags=re.S).replace("\\\n", " \n")
    starts = [0] + [match.end() for match in re.finditer("\n", text)]
    tokens = [(match[0], bisect.bisect_right(starts, match.start()))
              for match in re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)]
    words = [token for token, _ in tokens]
    root = {"type": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(words):
        token = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if token == "}" and len(stack) > 1:
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif following == ":":
            end = closing(words, ";", index, tokens)
            stack[-1]["attributes"][token] = " ".join(words[index + 2:end]).strip('"')
            index = end + 1
        elif following == "(":
            end = closing(words, ")", index, tokens)
            arguments = [word.strip('"') for word in words[index + 2:end] if word != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = {"type": token, "name": arguments[0] if arguments else "", "arguments": arguments,
                         "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            elif end + 1 < len(words) and words[end + 1] == ";":
                stack[-1]["attributes"].setdefault(token, arguments)
                index = end + 2
            else:
                raise ValueError(f"line {tokens[end][1]}: no ';' or '{{' after {token}(...)")
        else:
            raise ValueError(f"line {tokens[index][1]}: unparsed '{token}'")
    if len(stack) != 1 or len(root["groups"]) != 1:
        raise ValueError("the groups do not close, or more than one library")
    return root["groups"][0]


def closing(words, mark, index, tokens):
    if mark not in words[index:]:
        raise ValueError(f"line {tokens[index][1]}: no '{mark}' after '{words[index]}'")
    return words.index(mark, index)


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def read_table(table, template):
    """{"axes": [(variable, index)], "values": [rows]}; a scalar table has no axes"""
    attributes = template["attributes"] if template else {}
    axes = []
    for axis in (1, 2, 3):
        variable = attributes.get(f"variable_{axis}")
        if variable:
            source = table["attributes"].get(f"index_{axis}") or attributes.get(f"index_{axis}")
            axes.append((variable, numbers(source)))
    values = numbers(table["attributes"].get("values", []))
    size = 1
    for _, index in axes:
        size *= len(index)
    if len(values) != size:
        raise ValueError(f"table {table['type']} has {len(values)} values for {size} points")
    return {"axes": axes, "values": values}


def lookup(table, point):
    """linear interpolation over each axis, extrapolated past the ends"""
    axes, values = table["axes"], table["values"]
    if not axes:
        return values[0]
    variable, index = axes[0]
    stride = len(values) // len(index)

    def row(position):
        return lookup({"axes": axes[1:], "values": values[position * stride:(position + 1) * stride]}, point)

    if len(index) == 1:
        return row(0)
    value = point[variable]
    low = max(0, min(len(index) - 2, sum(1 for entry in index if entry <= value) - 1))
    share = (value - index[low]) / (index[low + 1] - index[low])
    return row(low) + (row(low + 1) - row(low)) * share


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
                arcs = []
                for timing in (group for group in member["groups"] if group["type"] == "timing"):
                    attributes = timing["attributes"]
                    arcs.append({"related": attributes.get("related_pin", ""), "type": attributes.get("timing_type", ""),
                                 "side": "early" if "sdf_cond" in attributes else "late",
                                 "tables": {table["type"]: read_table(table, templates.get(table["name"]))
                                            for table in timing["groups"]}})
                capacitance = {transition: float(member["attributes"].get(f"{transition}_capacitance",
                                                                           member["attributes"].get("capacitance", 0.0)))
                               for transition in ("rise", "fall")}
                pins[member["name"]] = {"direction": direction, "timing": arcs, "capacitance": capacitance}
    return {"name": library["name"], "cells": [cell["name"] for cell in cells], "pins": pins}


def read_routed(path):
    """port figures of the timing session: {"derates", "untimed": {port: reason}, "unchecked": {port: reason},
    "figures": {key: {point: (a, b, value)}}}"""
    routed = {"derates": {}, "untimed": {}, "unchecked": {}, "figures": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "derate" and len(words) == 4:
            options = {word for word in words[1:] if word.startswith("-")}
            side = {"-early": "early", "-late": "late"}.get(next(iter(options & {"-early", "-late"}), ""))
            kind = next(iter(options - {"-early", "-late"}), "").lstrip("-")
            value = [word for word in words[1:] if not word.startswith("-")]
            if side and kind and len(value) == 1:
                routed["derates"][(side, kind)] = float(value[0])
                continue
        elif words[0] in ("untimed", "unchecked") and len(words) >= 3:
            routed[words[0]][words[1]] = " ".join(words[2:])
            continue
        elif len(words) == 9 and words[0] in ("constrained", "inside"):
            point, kind, pin, related, transition, side, first, second, value = words
            key = (kind, pin, related, transition, side)
            if point in routed["figures"].get(key, {}):
                raise ValueError(f"line {number} of {path} repeats a figure: {line}")
            routed["figures"].setdefault(key, {})[point] = (float(first), None if second == "-" else float(second),
                                                            float(value))
            continue
        raise ValueError(f"line {number} of {path} unparsed: {line}")
    if not routed["figures"]:
        raise ValueError(f"{path} holds no figures")
    return routed


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, summary, details=()):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} fault{'s' if len(faults) > 1 else ''}")
            for fault in faults[:SHOWN_FAULTS]:
                print(f"     - {name}: {fault}")
            if len(faults) > SHOWN_FAULTS:
                print(f"     - {name}: and {len(faults) - SHOWN_FAULTS} more")
        else:
            self.passed += 1
            print(f"ok   {name}: {summary}")
        for line in details:
            print(f"     {line}")

    def guard(self, name, work, *arguments):
        """a check whose file or section is missing or unreadable fails"""
        try:
            return work(*arguments)
        except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
            self.check(name, [f"cannot be read ({type(error).__name__}: {error})"], "")
            return None


def edge_of(shape, die):
    layer, x0, y0, x1, y1 = shape
    touching = [edge for edge, hit in (("west", x0 <= die[0]), ("east", x1 >= die[2]), ("south", y0 <= die[1]),
                                       ("north", y1 >= die[3])) if hit]
    return touching[0] if len(touching) == 1 else None


def rounded(shapes):
    return {(layer, *(round(value, 3) for value in box)) for layer, *box in shapes}


def check_lef(report, lef, design, ports):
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
        elif rounded(pin["shapes"]) != rounded(placed["shapes"]):
            faults.append(f"{name} differs from the DEF's pin")
    faults += [f"{name} is no port" for name in lef["pins"] if name not in ports and name not in SUPPLIES]
    layers = {}
    for name, pin in lef["pins"].items():
        if name not in SUPPLIES:
            for layer in {shape[0] for shape in pin["shapes"]}:
                layers[layer] = layers.get(layer, 0) + 1
    report.check("lef pins", faults, ", ".join(f"{count} signal pins on {layer}" for layer, count in sorted(layers.items())))


def check_lef_order(report, lef, design, order, layers):
    faults = []
    listed = {name for _, name in order}
    faults += [f"{name} is not in the pin order" for name in lef["pins"] if name not in listed and name not in SUPPLIES]
    along = {}
    for edge, name in order:
        pin = lef["pins"].get(name)
        if pin is None or not pin["shapes"]:
            faults.append(f"{name} missing")
            continue
        for shape in pin["shapes"]:
            found = edge_of(shape, design["die"])
            if found != edge:
                faults.append(f"{name} is on the {found or 'no'} edge, not the {edge}")
            if shape[0] != layers[edge]:
                faults.append(f"{name} is on {shape[0]}, not {layers[edge]}")
        shape = min(pin["shapes"])
        along.setdefault(edge, []).append((name, (shape[1] + shape[3]) / 2 if edge in ("south", "north") else
                                           (shape[2] + shape[4]) / 2))
    for edge, pins in along.items():
        faults += [f"{second[0]} does not follow {first[0]} along the {edge} edge"
                   for first, second in zip(pins, pins[1:]) if second[1] <= first[1]]
    report.check("lef pin order", faults, ", ".join(f"{len(pins)} on the {edge} edge in order" for edge, pins in along.items()))


def check_lef_supplies(report, lef, design, layer):
    faults = []
    counts = []
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            faults.append(f"{name} missing")
            continue
        if pin["use"] != use:
            faults.append(f"{name} is USE {pin['use']}, not {use}")
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
        faults += [f"{name} has a shape on {shape[0]}, not {layer}" for shape in pin["shapes"] if shape[0] != layer]
        placed = design["pins"].get(name)
        if placed is None or rounded(placed["shapes"]) != rounded(pin["shapes"]):
            faults.append(f"{name} differs from the DEF's supply pin")
        counts.append(f"{name} {len(pin['shapes'])} straps")
    report.check("lef supplies", faults, f"{', '.join(counts)} on {layer}")


def check_lef_obstructions(report, lef, design):
    x0, y0, x1, y1 = design["die"]
    faults = []
    for layer in OBSTRUCTION_LAYERS:
        boxes = lef["obstructions"].get(layer)
        if not boxes:
            faults.append(f"none on {layer}")
        elif not any(box[0] <= x0 and box[1] <= y0 and box[2] >= x1 and box[3] >= y1 for box in boxes):
            faults.append(f"{layer} is not blocked over the whole block")
    faults += [f"an obstruction on {layer}" for layer in OPEN_LAYERS if layer in lef["obstructions"]]
    faults += [f"{name} has a shape on {shape[0]}" for name, pin in lef["pins"].items() for shape in pin["shapes"]
               if shape[0] in OPEN_LAYERS]
    report.check("lef obstructions", faults, f"{' '.join(OBSTRUCTION_LAYERS)} blocked over the block, "
                 f"{' and '.join(OPEN_LAYERS)} open")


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


# Liberty arc and table against the routed figure: kind in the report, transition, side, axis of each index, derated
ARC_TABLES = {
    ("setup_rising", "rise_constraint"): ("setup", "rise", "-", "related_pin_transition", "constrained_pin_transition", False),
    ("setup_rising", "fall_constraint"): ("setup", "fall", "-", "related_pin_transition", "constrained_pin_transition", False),
    ("hold_rising", "rise_constraint"): ("hold", "rise", "-", "related_pin_transition", "constrained_pin_transition", False),
    ("hold_rising", "fall_constraint"): ("hold", "fall", "-", "related_pin_transition", "constrained_pin_transition", False),
    ("rising_edge", "cell_rise"): ("clock-to-output", "rise", None, "input_net_transition", "total_output_net_capacitance", True),
    ("rising_edge", "cell_fall"): ("clock-to-output", "fall", None, "input_net_transition", "total_output_net_capacitance", True),
    ("rising_edge", "rise_transition"): ("output transition", "rise", None, "input_net_transition",
                                         "total_output_net_capacitance", False),
    ("rising_edge", "fall_transition"): ("output transition", "fall", None, "input_net_transition",
                                         "total_output_net_capacitance", False),
    ("min_clock_tree_path", "cell_rise"): ("insertion", "rise", "early", "input_net_transition", None, True),
    ("min_clock_tree_path", "cell_fall"): ("insertion", "fall", "early", "input_net_transition", None, True),
    ("max_clock_tree_path", "cell_rise"): ("insertion", "rise", "late", "input_net_transition", None, True),
    ("max_clock_tree_path", "cell_fall"): ("insertion", "fall", "late", "input_net_transition", None, True),
    ("combinational", "cell_rise"): ("reset-to-output", "rise", None, "input_net_transition", "total_output_net_capacitance",
                                      True),
    ("combinational", "cell_fall"): ("reset-to-output", "fall", None, "input_net_transition", "total_output_net_capacitance",
                                      True),
    ("combinational", "rise_transition"): ("output transition", "rise", None, "input_net_transition",
                                           "total_output_net_capacitance", False),
    ("combinational", "fall_transition"): ("output transition", "fall", None, "input_net_transition",
                                           "total_output_net_capacitance", False),
    ("minimum_period", "rise_constraint"): ("period", "-", "-", None, None, False),
    ("minimum_period", "fall_constraint"): ("period", "-", "-", None, None, False),
}
REPORT_KINDS = {"setup": "setup_rising", "hold": "hold_rising", "clock-to-output": "rising_edge",
                "reset-to-output": "combinational", "output transition": "transition", "period": "minimum_period"}
# The model's pulse widths leave out the reconvergence credit of the two edges, and the timer reports pulse widths only
# for the worst pin of the block, so they are listed and not compared.
UNCOMPARED = {"min_pulse_width"}


def routed_key(kind, arc, pin, transition, side):
    if kind == "insertion":
        return (arc["type"], pin, "-", transition, side)
    if kind == "period":
        return ("minimum_period", pin, "-", "-", "-")
    return (REPORT_KINDS[kind], pin, arc["related"], transition, side)


def check_arcs(report, corner, liberty, routed):
    derates = routed["derates"]
    faults = []
    for side in ("early", "late"):
        if derates.get((side, "cell_delay"), 1.0) != derates.get((side, "net_delay"), 1.0):
            faults.append(f"the {side} derates of cells and nets differ, so the model's delays cannot be compared")
    arcs = {}
    tables = {}
    worst = {}
    bare = (0.0, "")
    uncompared = []
    used = set()
    for pin, data in sorted(liberty["pins"].items()):
        if data["timing"] and pin in routed["untimed"]:
            faults.append(f"{pin} has arcs, but the routed timing has none ({routed['untimed'][pin]})")
        if data["timing"] and pin in routed["unchecked"]:
            faults.append(f"{pin} has checks, but the routed timing has none ({routed['unchecked'][pin]})")
        for arc in data["timing"]:
            if arc["type"] in UNCOMPARED:
                uncompared.append(f"{arc['type']} of {pin}")
                continue
            known = {name: table for name, table in arc["tables"].items() if (arc["type"], name) in ARC_TABLES}
            if len(known) != len(arc["tables"]) or not known:
                faults.append(f"{pin}: arc {arc['type']} with tables {sorted(arc['tables'])} is not held to routed timing")
                continue
            for kind in {ARC_TABLES[(arc["type"], name)][0] for name in known}:
                arcs[kind] = arcs.get(kind, 0) + 1
            for name, table in known.items():
                kind, transition, side, first_axis, second_axis, derated = ARC_TABLES[(arc["type"], name)]
                side = arc["side"] if side is None else side
                tables[kind] = tables.get(kind, 0) + 1
                key = routed_key(kind, arc, pin, transition, side)
                figures = routed["figures"].get(key, {})
                used.add(key)
                if set(figures) != {"constrained", "inside"}:
                    faults.append(f"{pin} {name} ({side}) from {arc['related'] or pin}: no routed figure at "
                                  f"{', '.join(sorted({'constrained', 'inside'} - set(figures)))}")
                    continue
                factor = derates.get((side, "cell_delay"), 1.0) if derated else 1.0
                for point, (first, second, value) in figures.items():
                    # The model keeps the wire from the output buffer to the pin as the pin's capacitance, and its
                    # load index is the whole net, so that wire comes on top of the port's load. An input's second
                    # figure is its transition, which takes nothing.
                    load = second
                    if second_axis == "total_output_net_capacitance" and second is not None:
                        load = second + data["capacitance"][transition]
                    model = lookup(table, {first_axis: first, second_axis: load}) * factor
                    difference = model - value
                    if abs(difference) > max(TOLERANCE_NS, TOLERANCE_SHARE * abs(value)):
                        faults.append(f"{pin} {name} ({side}) from {arc['related'] or pin} at {point}: model "
                                      f"{model:.3f} ns, routed {value:.3f} ns")
                    if abs(difference) >= abs(worst.get((kind, point), (0.0,))[0]):
                        worst[(kind, point)] = (difference, f"{pin} {transition} {side}".replace(" -", ""))
                    if kind == "clock-to-output":
                        short = lookup(table, {first_axis: first, second_axis: second}) * factor - value
                        if abs(short) >= abs(bare[0]):
                            bare = (short, f"{pin} {transition} {side} at {point}")
    faults += [f"{key[1]} {key[0]} {key[3]} ({key[4]}) from {key[2]} is not in the model"
               for key in sorted(routed["figures"].keys() - used)]
    if not tables:
        faults.append("no arc compared")
    details = []
    for kind in tables:
        largest = ", ".join(f"{worst[(kind, point)][0] * 1000:+.1f} ps at {point} ({worst[(kind, point)][1]})"
                            for point in ("constrained", "inside") if (kind, point) in worst)
        details.append(f"{kind}: {arcs[kind]} arcs, {tables[kind]} tables; largest difference {largest}")
    if bare[1]:
        details.append(f"clock-to-output at the port's load alone, without the pin's own capacitance: "
                       f"{bare[0] * 1000:+.1f} ps ({bare[1]})")
    late = [f"{side} {value}" for (side, kind), value in sorted(derates.items()) if kind == "cell_delay"]
    details.append(f"tolerance the larger of {TOLERANCE_NS * 1000:.0f} ps and {TOLERANCE_SHARE:.0%}; "
                   f"delays and insertion with the derates {', '.join(late) or 'none'}")
    details += [f"no arcs: {pin} ({reason})" for pin, reason in sorted(routed["untimed"].items())]
    details += [f"no checks: {pin} ({reason})" for pin, reason in sorted(routed["unchecked"].items())]
    if uncompared:
        details.append(f"not compared: {', '.join(uncompared)}")
    report.check(f"liberty {corner} arcs", faults, f"{sum(tables.values())} tables held to the routed timing at two "
                 f"points each", details)


def bus_names(bits):
    """rpt_data[63:0] for a full run of bits, names of single bits as they are"""
    buses = {}
    for name in bits:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match[1], []).append(int(match[2]))
        else:
            buses[name] = []
    names = []
    for base, indices in sorted(buses.items()):
        if indices and sorted(indices) == list(range(len(indices))):
            names.append(f"{base}[{len(indices) - 1}:0]")
        else:
            names += [f"{base}[{index}]" for index in sorted(indices)] or [base]
    return ", ".join(names)


def check_resets(report, corner, liberty, routed, ports):
    """an early and a late arc from each reset to every output that it clears, and no check at the reset pin"""
    faults = []
    reached = {}
    if routed is None:
        faults.append("no routed timing, so the outputs that each reset reaches are not known")
    else:
        for kind, pin, related, transition, side in routed["figures"]:
            if kind == "combinational":
                reached.setdefault(related, set()).add(pin)
    required = {reset: set(pins) for reset, pins in reached.items()}
    for reset, names in RESET_OUTPUTS.items():
        bits = [bit for name in names for bit in ports if bit == name or bit.startswith(f"{name}[")]
        if not bits:
            faults.append(f"none of {', '.join(names)} is a port of the interface document")
        if routed is not None:
            faults += [f"{bit} is not reached from {reset} in the routed timing" for bit in bits
                       if bit not in reached.get(reset, set())]
        required.setdefault(reset, set()).update(bits)
    for reset in sorted(required):
        data = liberty["pins"].get(reset)
        if data is None:
            faults.append(f"{reset} missing")
            continue
        faults += [f"{reset} has a {arc['type']} arc from {arc['related']}" for arc in data["timing"]]
        for pin in sorted(required[reset]):
            arcs = liberty["pins"].get(pin, {"timing": []})["timing"]
            for side in ("late", "early"):
                if not any(arc["related"] == reset and arc["type"] == "combinational" and arc["side"] == side and
                           {"cell_rise", "cell_fall"} & arc["tables"].keys() for arc in arcs):
                    faults.append(f"{pin} has no {side} arc from {reset}")
    latest = []
    for reset, pins in sorted(reached.items()):
        figures = [(value, key[1]) for key, points in routed["figures"].items() if key[0] == "combinational" and
                   key[2] == reset and key[4] == "late" for point, (first, second, value) in points.items()
                   if point == "constrained"]
        if figures:
            value, pin = max(figures)
            latest.append(f"{reset} to {len(pins)} output{'s' if len(pins) > 1 else ''}, latest {value:.3f} ns ({pin})")
    details = [f"{reset} clears {bus_names(pins)}" for reset, pins in sorted(reached.items())]
    report.check(f"liberty {corner} resets", faults, f"late and early arcs; {'; '.join(latest)} at the constrained point",
                 details)


def clock_arcs(liberty, pin):
    return {(arc["related"], arc["side"], kind): table for arc in liberty["pins"][pin]["timing"]
            if arc["type"] in ("rising_edge", "falling_edge") for kind, table in arc["tables"].items()
            if kind in ("cell_rise", "cell_fall")}


def table_points(table):
    points = [{}]
    for variable, index in table["axes"]:
        points = [dict(point, **{variable: value}) for point in points for value in index]
    return points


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
            worst = max(lookup(fast_arcs[key], point) - lookup(table, point) for point in table_points(table))
            if worst >= 0:
                faults.append(f"{name} {key[2]} ({key[1]}) from {key[0]} is not faster at the fast corner ({worst:+.3f} ns)")
    if not counted:
        faults.append("no clock-to-output arcs")
    figures = []
    for name in FIGURE_PORTS:
        if name in slow["pins"] and name in fast["pins"]:
            late = [max(lookup(table, {"input_net_transition": FIGURE_SLEW, "total_output_net_capacitance": FIGURE_LOAD +
                                       view["pins"][name]["capacitance"][kind[5:]]})
                        for (related, side, kind), table in clock_arcs(view, name).items() if side == "late")
                    for view in (slow, fast)]
            figures.append(f"{name} {late[0]:.3f} / {late[1]:.3f} ns")
    report.check("clock-to-output", faults, f"{counted} arcs faster at the fast corner; slow / fast " + ", ".join(figures))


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
    faults = [] if spacers else ["no fill cell is known from the cell LEF"]
    faults += [f"fill cell {name}" for name, cell in view.items() if cell in spacers]
    faults += [f"{name} missing" for name in routed.keys() - fill - view.keys()]
    faults += [f"{name} is not in the layout" for name in view.keys() - routed.keys()]
    faults += [f"{name} is {view[name]}, not {routed[name]}" for name in view.keys() & routed.keys() if view[name] != routed[name]]
    report.check("netlist", faults, f"{len(view)} instances, {len(fill)} fill cells left out")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="corvallis_bsic")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--def", dest="def_file", required=True, help="final routed DEF")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--horizontal-layer", required=True, help="layer of the pins on the west and east edges")
    parser.add_argument("--vertical-layer", required=True, help="layer of the pins on the south and north edges")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--slow-lib", required=True)
    parser.add_argument("--fast-lib", required=True)
    parser.add_argument("--slow-timing", required=True, help="routed port timing of the slow session")
    parser.add_argument("--fast-timing", required=True, help="routed port timing of the fast session")
    parser.add_argument("--slow-spef", required=True)
    parser.add_argument("--fast-spef", required=True)
    parser.add_argument("--netlist", required=True, help="netlist view")
    parser.add_argument("--final-netlist", required=True, help="final routed netlist")
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF files that name the fill cells")
    args = parser.parse_args()

    report = Report()
    ports = report.guard("layout ports", read_ports, args.interface) or {}
    design = report.guard("layout ports", read_def, args.def_file)
    if design is None:
        print(f"views: {report.passed} passed, {report.failed} failed")
        sys.exit(1)
    faults = [] if ports else ["no port read from the interface document"]
    faults += [f"{name} missing" for name in ports if name not in design["pins"]]
    faults += [f"{name} is {design['pins'][name]['direction']}" for name in ports
               if name in design["pins"] and design["pins"][name]["direction"].lower() != ports[name]]
    report.check("layout ports", faults, f"{len(ports)} port bits of the interface document")

    lef = report.guard("lef pins", read_lef, args.lef)
    order = report.guard("lef pin order", read_pin_order, args.pin_order)
    if lef:
        check_lef(report, lef, design, ports)
        if order:
            layers = {"west": args.horizontal_layer, "east": args.horizontal_layer,
                      "south": args.vertical_layer, "north": args.vertical_layer}
            check_lef_order(report, lef, design, order, layers)
        check_lef_supplies(report, lef, design, args.supply_layer)
        check_lef_obstructions(report, lef, design)

    libraries = {}
    for corner, path, timing in (("slow", args.slow_lib, args.slow_timing), ("fast", args.fast_lib, args.fast_timing)):
        liberty = report.guard(f"liberty {corner} ports", check_liberty, report, corner, path, args.design, ports)
        routed = report.guard(f"liberty {corner} arcs", read_routed, timing)
        if liberty:
            libraries[corner] = liberty
            if routed:
                report.guard(f"liberty {corner} arcs", check_arcs, report, corner, liberty, routed)
            report.guard(f"liberty {corner} resets", check_resets, report, corner, liberty, routed, ports)
    if len(libraries) == 2:
        report.guard("clock-to-output", check_clock_to_output, report, libraries["slow"], libraries["fast"], ports)

    totals = {}
    for corner, path in (("slow", args.slow_spef), ("fast", args.fast_spef)):
        total = report.guard(f"spef {corner} nets", check_spef, report, corner, path, design, args.design)
        if total is not None:
            totals[corner] = total
    if len(totals) == 2:
        faults = [] if totals["slow"] > totals["fast"] else ["the fast corner has the larger capacitance"]
        report.check("spef corners", faults, f"slow / fast capacitance {totals['slow'] / totals['fast']:.3f}")
    spacers = report.guard("netlist", read_spacers, args.cell_lef)
    if spacers is not None:
        report.guard("netlist", check_netlist, report, args.netlist, args.final_netlist, spacers)

    print(f"views: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
