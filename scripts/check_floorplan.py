#!/usr/bin/env python3
"""Hold a placed DEF of corvallis_bsic and the flow's settings to the floorplan and scan targets."""

import argparse
import math
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from fnmatch import fnmatchcase
from pathlib import Path

SETTINGS = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "CELL_AREA", "CORE_UTILIZATION", "CORE_ASPECT_RATIO",
            "MACRO_PLACE_HALO", "MACRO_EDGE_HALO", "MACRO_CHANNEL", "CONTEXT_SRAM", "PIN_ORDER_FILE", "SCAN_FLOP", "SCAN_CHAINS",
            "CLOCK_GATE_CELL", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
SRAM_64X64 = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SRAM_512X32 = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_256X16 = "RM_IHPSG13_1P_256x16_c2_bm_bist"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# points of utilization that repair may add to the floorplan's target, or that a shrunken netlist may leave unused
UTILIZATION_SPREAD = 5.0
# the site and the row of the kit, to which the floorplan rounds the core
SITE_WIDTH, ROW_HEIGHT = 0.48, 3.78


def read_settings(config):
    """The settings as make expands them."""
    makefile = f"include {config}\n$(foreach name,{' '.join(SETTINGS)},$(info @@$(name)=$($(name))))\nall:\n\t@:\n"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "all"], input=makefile,
                            capture_output=True, text=True, check=True)
    return dict(line[2:].split("=", 1) for line in result.stdout.splitlines() if line.startswith("@@"))


def read_lef(paths):
    """{macro: {"size": (w, h), "class": str, "pins": {name: {"direction", "use", "rects"}}}}"""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": (0, 0), "class": "", "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL", "rects": []})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(map(float, words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and pin is None and len(words) > 1 and words[1] in macros:
                macro = None
    return macros


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = [tuple(map(int, match.groups())) for match in
            re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    if rows:
        x0 = min(row[0] for row in rows)
        y0 = min(row[1] for row in rows)
        x1 = max(row[0] + row[2] * row[4] for row in rows)
        y1 = max(row[1] for row in rows) + round(ROW_HEIGHT * scale)
        design["core"] = (x0 / scale, y0 / scale, x1 / scale, y1 / scale)

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match[3])
        components[unescape(match[1])] = {
            "master": match[2],
            "location": (int(placed[2]) / scale, int(placed[3]) / scale) if placed else None,
            "orient": placed[4] if placed else None,
        }
    design["components"] = components

    pins = {}
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        body = match[3]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        use = re.search(r"\+ USE (\S+)", body)
        pins[unescape(match[1])] = {
            "layers": {layer[0] for layer in layers},
            "location": (int(placed[1]) / scale, int(placed[2]) / scale) if placed else None,
            "use": use[1] if use else "SIGNAL",
        }
    design["pins"] = pins

    blockages = re.findall(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["blockages"] = [tuple(int(value) / scale for value in box) for box in blockages]

    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        body = match[2].split("+", 1)
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body[0])]
        routed = set(re.findall(r"(?:ROUTED|NEW) (\S+)", body[1])) if len(body) > 1 else set()
        nets[unescape(match[1])] = {"connections": connections, "layers": routed}
    design["nets"] = nets

    special_layers = set()
    if "\nSPECIALNETS" in text:
        section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
        special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", section))
    design["special_layers"] = special_layers
    return design


class Report:
    def __init__(self):
        self.failures = []

    def check(self, group, passed, text):
        if not passed:
            self.failures.append(f"{group}: {text}")

    def note(self, group, text):
        print(f"{group}: {text}")


def box_of(component, lef):
    x, y = component["location"]
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(one, other):
    """Distance between two boxes along x and along y (negative where they overlap)."""
    return max(other[0] - one[2], one[0] - other[2]), max(other[1] - one[3], one[1] - other[3])


def pin_edge(master):
    """The edge of a macro's own outline that its signal pins sit on, before orientation."""
    width, height = master["size"]
    counts = defaultdict(int)
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            distances = {"bottom": y0, "top": height - y1, "left": x0, "right": width - x1}
            counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get) if counts else None


def facing(edge, orient):
    turned = {"N": {"bottom": "south", "top": "north", "left": "west", "right": "east"},
              "FS": {"bottom": "north", "top": "south", "left": "west", "right": "east"},
              "FN": {"bottom": "south", "top": "north", "left": "east", "right": "west"},
              "S": {"bottom": "north", "top": "south", "left": "east", "right": "west"}}
    return turned.get(orient, {}).get(edge)


def check_utilization(report, design, lef, settings, macros):
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(math.prod(lef[design["components"][name]["master"]]["size"]) for name in macros)
    cell_area = sum(math.prod(lef[component["master"]]["size"]) for name, component in design["components"].items()
                    if name not in macros and lef.get(component["master"], {}).get("class") == "CORE")
    target = float(settings["CORE_UTILIZATION"])
    aspect = float(settings["CORE_ASPECT_RATIO"])
    planned = (float(settings["CELL_AREA"]) + macro_area) / (target / 100)
    width = math.floor(math.sqrt(planned / aspect) / SITE_WIDTH + 1e-9) * SITE_WIDTH
    height = math.floor(width * aspect / ROW_HEIGHT + 1e-9) * ROW_HEIGHT
    utilization = 100 * (cell_area + macro_area) / core_area
    report.note("utilization", f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells {cell_area:.0f} um2, "
                               f"SRAMs {macro_area:.0f} um2, {utilization:.1f}% against a target of {target:g}%")
    report.check("utilization", abs((core[2] - core[0]) - width) < SITE_WIDTH and abs((core[3] - core[1]) - height) < ROW_HEIGHT,
                 f"the core is {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, but the settings give {width:.2f} x {height:.2f}")
    report.check("utilization", abs(utilization - target) <= UTILIZATION_SPREAD,
                 f"{utilization:.1f}% of the core is used, more than {UTILIZATION_SPREAD:g} points from {target:g}%: "
                 "the cell area of the settings is out of date")


def check_macros(report, design, lef, settings, macros):
    core = design["core"]
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    channel = float(settings["MACRO_CHANNEL"])
    boxes = {name: box_of(design["components"][name], lef) for name in macros}
    roles = {}
    sixty_four = sorted(name for name in macros if design["components"][name]["master"] == SRAM_64X64)
    context = [name for name in sixty_four if fnmatchcase(name, settings["CONTEXT_SRAM"])]
    roles["context"] = context
    roles["queue"] = [name for name in sixty_four if name not in context]
    capture = sorted(name for name in macros if design["components"][name]["master"] == SRAM_512X32)
    roles["buffer A"] = capture[:1]
    roles["buffer B"] = capture[1:]
    roles["survivor store"] = [name for name in macros if design["components"][name]["master"] == SRAM_256X16]
    if [len(found) for found in roles.values()] != [1, 1, 1, 1, 1] or len(macros) != 5:
        report.check("orientation", False, f"the five SRAMs are not all there: {sorted(macros)}")
        return boxes, None
    role = {key: found[0] for key, found in roles.items()}

    # orientation and places
    for key, name in role.items():
        orient = design["components"][name]["orient"]
        wanted = "FS" if key in ("queue", "buffer B") else "N"
        report.check("orientation", orient == wanted, f"{key} {name} is {orient}, not {wanted}")
    near = 1.0
    places = {
        "context": ("at the north-west corner", lambda b: abs(b[0] - core[0]) < near and abs(b[3] - core[3]) < near),
        "survivor store": ("on the north edge, between the context SRAM and buffer A",
                           lambda b: abs(b[3] - core[3]) < near and boxes[role["context"]][2] < b[0] and b[2] < boxes[role["buffer A"]][0]),
        "buffer A": ("at the north-east corner", lambda b: abs(b[2] - core[2]) < near and abs(b[3] - core[3]) < near),
        "buffer B": ("on the east edge below buffer A", lambda b: abs(b[2] - core[2]) < near and b[3] < boxes[role["buffer A"]][1]),
        "queue": ("on the south edge at the east end", lambda b: abs(b[1] - core[1]) < near and abs(b[2] - core[2]) < near),
    }
    for key, (where, holds) in places.items():
        report.check("orientation", holds(boxes[role[key]]), f"{key} {role[key]} is not {where}")

    # outline, spacing and channels
    for name, box in boxes.items():
        # sizes in um from the LEF add up with rounding error, so allow a nanometre
        inside = core[0] - 1e-3 <= box[0] and core[1] - 1e-3 <= box[1] and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        report.check("channels", inside,
                     f"{name} leaves the core")
    names = sorted(boxes)
    for index, one in enumerate(names):
        for other in names[index + 1:]:
            dx, dy = gap(boxes[one], boxes[other])
            report.check("channels", max(dx, dy) >= halo, f"{one} and {other} are {max(dx, dy):.2f} um apart, under the halo of {halo:g}")
            for first, second in ((one, other), (other, one)):
                side = facing(pin_edge(lef[design["components"][first]["master"]]), design["components"][first]["orient"])
                a, b = boxes[first], boxes[second]
                across = {"south": (b[3] <= a[1], a[1] - b[3], dx < 0), "north": (b[1] >= a[3], b[1] - a[3], dx < 0),
                          "west": (b[2] <= a[0], a[0] - b[2], dy < 0), "east": (b[0] >= a[2], b[0] - a[2], dy < 0)}.get(side)
                if across and across[0] and across[2]:
                    report.check("channels", across[1] >= channel,
                                 f"{first} faces {second} across {across[1]:.2f} um, under the channel of {channel:g}")

    # keep-outs, the full halo on the pin edge and MACRO_EDGE_HALO, where it is set, on the others
    edge_halo = float(settings["MACRO_EDGE_HALO"].split()[0]) if settings.get("MACRO_EDGE_HALO", "").strip() else halo
    keep_outs = {}
    for macro, box in boxes.items():
        side = facing(pin_edge(lef[design["components"][macro]["master"]]), design["components"][macro]["orient"])
        widths = {edge: halo if edge == side else edge_halo for edge in ("west", "south", "east", "north")}
        keep_outs[macro] = (box[0] - widths["west"], box[1] - widths["south"], box[2] + widths["east"], box[3] + widths["north"])
    crowded = []
    for name, component in design["components"].items():
        if name in boxes or component["location"] is None or lef.get(component["master"], {}).get("class") != "CORE":
            continue
        cell = box_of(component, lef)
        for macro, keep_out in keep_outs.items():
            dx, dy = gap(cell, keep_out)
            if dx < -1e-6 and dy < -1e-6:
                crowded.append(f"{name} ({macro})")
                break
    report.check("keep-outs", not crowded, f"{len(crowded)} cells lie within a halo, such as {', '.join(crowded[:3])}")
    return boxes, role


def check_pins(report, design, settings, boxes, role):
    die = design["die"]
    order = defaultdict(list)
    for line in Path(settings["PIN_ORDER_FILE"]).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            edge, name = line.split()
            order[edge].append(name)
    signal = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    listed = {name for names in order.values() for name in names}
    report.check("pins", signal == listed, f"ports and pin order differ: {sorted(signal ^ listed)[:6]}")
    for edge, names in order.items():
        coordinates = []
        for name in names:
            pin = design["pins"].get(name)
            if not pin or not pin["location"]:
                report.check("pins", False, f"{name} is not placed")
                continue
            x, y = pin["location"]
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            side = min(distances, key=distances.get)
            report.check("pins", side == edge, f"{name} is on the {side} edge, not the {edge}")
            coordinates.append((x if edge in ("south", "north") else y, name))
        for (before, first), (after, second) in zip(coordinates, coordinates[1:]):
            report.check("pins", before < after, f"{second} does not follow {first} along the {edge} edge")
    if role:
        queue = boxes[role["queue"]]
        halo = float(settings["MACRO_PLACE_HALO"].split()[0])
        reports = [design["pins"][name]["location"][0] for name in order["south"]
                   if name.startswith("rpt_") and design["pins"].get(name, {}).get("location")]
        if reports:
            last = max(reports)
            report.check("pins", queue[0] - 2 * halo <= last < queue[0],
                         f"the report pins end at x = {last:.2f} um, not just west of the report queue at {queue[0]:.2f}")


def check_chains(report, design, lef, settings):
    scan = settings["SCAN_FLOP"]
    components, nets = design["components"], design["nets"]
    flops = {name for name, component in components.items() if component["master"] == scan}
    plain = sorted(name for name, component in components.items() if component["master"] not in (scan, settings["CLOCK_GATE_CELL"])
                   and "CLK" in lef.get(component["master"], {}).get("pins", {}))
    report.check("chains", not plain, f"{len(plain)} flip-flops are no {scan}, such as {plain[:3]}")

    net_of = {}
    for net, body in nets.items():
        for connection in body["connections"]:
            net_of[connection] = net
    port_net = {inst_pin[1]: net for inst_pin, net in net_of.items() if inst_pin[0] == "PIN"}

    def direction(inst, pin):
        return lef.get(components[inst]["master"], {}).get("pins", {}).get(pin, {}).get("direction", "")

    def driver(net):
        for inst, pin in nets[net]["connections"]:
            if inst != "PIN" and direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def signal_pins(inst):
        pins = lef.get(components[inst]["master"], {}).get("pins", {})
        return sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND"))

    def is_buffer(inst):
        return signal_pins(inst) == ["A", "X"]

    def is_inverter(inst):
        return signal_pins(inst) == ["A", "Y"]

    def clock_port(net):
        for _ in range(64):
            ports = [pin for inst, pin in nets[net]["connections"] if inst == "PIN"]
            if ports:
                return ports[0]
            source = driver(net)
            if not source:
                return None
            pins = lef[components[source[0]]["master"]]["pins"]
            nxt = next((name for name in ("CLK", "A") if name in pins and (source[0], name) in net_of), None)
            if not nxt:
                return None
            net = net_of[(source[0], nxt)]
        return None

    def source_behind(net):
        while net:
            found = driver(net)
            if not found:
                return None
            if (is_buffer(found[0]) or is_inverter(found[0])) and (found[0], "A") in net_of:
                net = net_of[(found[0], "A")]
            else:
                return found[0]
        return None

    domain = {flop: clock_port(net_of[(flop, "CLK")]) if (flop, "CLK") in net_of else None for flop in flops}
    first_stages = set()
    for flop in flops:
        source = source_behind(net_of.get((flop, "D")))
        if not source or (flop, "Q") not in net_of:
            continue
        crossing = source in domain and domain[source] != domain[flop]
        tied = "tie" in components[source]["master"]
        second = [inst for inst, pin in nets[net_of[(flop, "Q")]]["connections"]
                  if pin == "D" and inst in flops and domain[inst] == domain[flop]]
        if (crossing or tied) and second:
            first_stages.add(flop)

    count = int(settings["SCAN_CHAINS"])
    seen = set()
    lengths = []
    for chain in range(count):
        wanted = "ring_clk" if chain == count - 1 else "clk"
        net = port_net.get(f"scan_in[{chain}]")
        members = []
        ended = False
        for _ in range(len(flops) + 64):
            if net is None:
                break
            steps, stack, visited = [], [net], set()
            while stack:
                current = stack.pop()
                visited.add(current)
                for inst, pin in nets[current]["connections"]:
                    if inst == "PIN" and pin == f"scan_out[{chain}]":
                        steps.append(("PIN", pin))
                    elif inst in flops and pin == "SCD":
                        steps.append((inst, pin))
                    elif inst != "PIN" and pin == "A" and is_buffer(inst) and net_of.get((inst, "X")) not in visited | {None}:
                        stack.append(net_of[(inst, "X")])
            if len(steps) != 1:
                report.check("chains", False, f"chain {chain} forks or stops after {len(members)} flip-flops at net {net}")
                break
            if steps[0][0] == "PIN":
                ended = True
                break
            members.append(steps[0][0])
            net = net_of.get((steps[0][0], "Q"))
        if not ended:
            report.check("chains", False, f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(len(members))
        seen.update(members)
        strangers = [member for member in members if domain.get(member) != wanted]
        report.check("chains", not strangers, f"chain {chain} on {wanted} holds {len(strangers)} flip-flops of other clocks, such as {strangers[:2]}")
        if members:
            report.check("chains", members[-1] not in first_stages, f"chain {chain} ends on the synchronizer first stage {members[-1]}")
    missing = sorted(flops - seen)
    report.check("chains", not missing, f"{len(missing)} flip-flops are in no chain, such as {missing[:3]}")
    report.note("chains", f"{count} chains of {lengths} flip-flops, {len(first_stages)} synchronizer first stages")


def check_layers(report, design, settings, limits):
    top = limits.get("routing", {}).get("top_layer", settings["MAX_ROUTING_LAYER"])
    supply = limits.get("routing", {}).get("top_supply_layer", top)
    report.check("layers", settings["MAX_ROUTING_LAYER"] == top, f"signals may reach {settings['MAX_ROUTING_LAYER']}, above {top}")
    report.check("layers", LAYERS.index(settings["MIN_ROUTING_LAYER"]) <= LAYERS.index(settings["MAX_ROUTING_LAYER"]),
                 "the lowest routing layer lies above the highest")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            report.check("layers", pin["layers"] == {supply}, f"supply pin {name} is on {sorted(pin['layers'])}, not {supply}")
        else:
            high = [layer for layer in pin["layers"] if LAYERS.index(layer) > LAYERS.index(top)]
            report.check("layers", not high, f"pin {name} is on {high}, above {top}")
    above = sorted({layer for net in design["nets"].values() for layer in net["layers"]
                    if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(top)})
    report.check("layers", not above, f"signal wires on {above}, above {top}")
    special = sorted(layer for layer in design["special_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(supply))
    report.check("layers", not special, f"supply wires on {special}, above {supply}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/corvallis_bsic.limits.toml")
    args = parser.parse_args()

    settings = read_settings(args.config)
    lef = read_lef([settings["SC_LEF"], *settings["ADDITIONAL_LEFS"].split()])
    design = read_def(args.def_file)
    limits = tomllib.loads(Path(args.limits).read_text())
    report = Report()

    macros = {name for name, component in design["components"].items() if lef.get(component["master"], {}).get("class") == "BLOCK"}
    check_utilization(report, design, lef, settings, macros)
    boxes, role = check_macros(report, design, lef, settings, macros)
    check_pins(report, design, settings, boxes, role)
    check_chains(report, design, lef, settings)
    check_layers(report, design, settings, limits)

    for failure in report.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {len(report.failures)} failures in {args.def_file}")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
