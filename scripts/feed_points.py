#!/usr/bin/env python3
"""Write a sign-off configuration that feeds the supplies only where a chip's TopMetal2 straps cross the block's TopMetal1 pins."""

import argparse
import json
import re
import sys
from pathlib import Path


def strap_centres(text, net, layer):
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    start = pins.find(f"- {net} + NET {net}")
    if start < 0:
        sys.exit(f"feed points: no pin {net} in the DEF")
    body = pins[start:pins.index(";", start)]
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
    shapes = re.findall(rf"LAYER {layer} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    if not placed or not shapes:
        sys.exit(f"feed points: {net} has no placed {layer} shape")
    x0, y0 = int(placed[1]), int(placed[2])
    return [((x0 + (int(a) + int(c)) / 2) / scale, (y0 + int(b)) / scale, (y0 + int(d)) / scale) for a, b, c, d in shapes]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default="signoff/corvallis_bsic.toml", help="configuration that the written one includes")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of the chip's TopMetal2 straps, um")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="report.json of the run of the written configuration, whose drop is printed")
    args = parser.parse_args()

    if args.report:
        figures = json.loads(Path(args.report).read_text()).get("figures", {})
        if "ir_drop_pct" not in figures:
            sys.exit(f"feed points: {args.report} gives no IR drop")
        print(f"feed points: TopMetal2 straps every {args.pitch:g} um, static IR drop {figures['ir_drop_pct']:.3f}% "
              f"({figures['ir_drop_mv']:.2f} mV)")
        return

    text = Path(args.def_file).read_text()
    lines = [f'include = "{args.config}"', "", "[power]"]
    for net in ("VDD", "VSS"):
        points = []
        for x, bottom, top in strap_centres(text, net, args.layer):
            # crossings at the pitch, centred on the strap's length
            count = int((top - bottom) // args.pitch) + 1
            first = (bottom + top - (count - 1) * args.pitch) / 2
            points += [(x, first + index * args.pitch) for index in range(count)]
        lines.append(f"sources.{net} = [" + ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points) + "]")
        print(f"feed points: {net}, {len(points)} crossings at a pitch of {args.pitch:g} um")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
