"""Compare the size and pins of two abstract LEF views (each pin's direction, use and port shapes),
and the SRAM macros' places and orientations in their DEF files. With --order, a view of another
outline is compared by each signal pin's edge and its rank along that edge instead."""

import argparse
import re
import sys


def read_view(path):
    size = None
    pins = {}
    pin = None
    in_port = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = " ".join(words[1:4])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "END":
                in_port = False
            elif pin and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin and in_port and words[0] == "RECT":
                corners = tuple(round(float(value), 3) for value in re.findall(r"-?\d+(?:\.\d+)?", line))
                pins[pin]["shapes"].append((layer, corners))
    if size is None or not pins:
        raise SystemExit(f"compare pins: {path} has no SIZE or no PIN")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


def edge_order(size, pins):
    """{pin: (edge, rank)} for the signal pins, by the first shape's centre; ranks run west to east and south to north"""
    width, _, height = size.split()
    width, height = float(width), float(height)
    edges = {}
    for name, entry in pins.items():
        if entry["use"] in ("POWER", "GROUND") or not entry["shapes"]:
            continue
        x0, y0, x1, y1 = entry["shapes"][0][1]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        edges.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))
    return {name: (edge, rank) for edge, entries in edges.items() for rank, (_, name) in enumerate(sorted(entries))}


def read_macros(path):
    macros = {}
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"\s*- (\S+) (RM_\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                macros[match.group(1)] = match.group(2, 3, 4, 5)
    if not macros:
        raise SystemExit(f"compare pins: {path} places no SRAM macro")
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the released view")
    parser.add_argument("view", help="LEF to compare with it")
    parser.add_argument("--reference-def", help="DEF of the released layout")
    parser.add_argument("--def", dest="layout", help="DEF to compare with it")
    parser.add_argument("--order", action="store_true", help="compare edges and order, not size and shapes")
    args = parser.parse_args()

    reference_size, reference = read_view(args.reference)
    size, pins = read_view(args.view)
    faults = []
    if args.order:
        reference_order, order = edge_order(reference_size, reference), edge_order(size, pins)
        for name in sorted(set(reference) | set(pins)):
            if name not in pins or name not in reference:
                faults.append(f"pin {name} {'missing' if name not in pins else 'is new'}")
            elif pins[name]["direction"] != reference[name]["direction"]:
                faults.append(f"pin {name}: direction differs")
            elif order.get(name) != reference_order.get(name):
                faults.append(f"pin {name}: {order.get(name)} against {reference_order.get(name)}")
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"pin order: {len(order)} signal pins compared with {len(reference_order)}, {len(faults)} differences")
        return 1 if faults else 0
    if size != reference_size:
        faults.append(f"size {size} against {reference_size}")
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} missing")
        elif name not in reference:
            faults.append(f"pin {name} is new")
        else:
            for key in ("direction", "use", "shapes"):
                if pins[name][key] != reference[name][key]:
                    faults.append(f"pin {name}: {key} differs")
    if args.reference_def and args.layout:
        reference_macros = read_macros(args.reference_def)
        macros = read_macros(args.layout)
        for name in sorted(set(reference_macros) | set(macros)):
            if macros.get(name) != reference_macros.get(name):
                faults.append(f"macro {name}: {macros.get(name)} against {reference_macros.get(name)}")
        print(f"macros: {len(macros)} compared with {len(reference_macros)}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"pins: {len(pins)} compared with {len(reference)}, {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
