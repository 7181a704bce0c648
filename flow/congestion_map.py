import os
import re
import sys

import pya

# def_file, report_file and png_file come from klayout -rd
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()


def fail(message):
    print(f"congestion map: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


# macro sizes
sizes = {}
for lef in lefs[2:]:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# die, macros and standard cells
text = open(def_file).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [int(value) / scale for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
macros = []
cells = []
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
    x, y = int(x) / scale, int(y) / scale
    if master in sizes:
        macros.append((x, y, x + sizes[master][0], y + sizes[master][1]))
    elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        cells.append((x, y))
if not macros or not cells:
    fail(f"no macros or cells in {def_file}")

# crowded gcell edges of the report, by how far the usage exceeds the capacity
crowded = []
report = open(report_file).read()
for entry in report.split("violation type: ")[1:]:
    usage = re.search(r"capacity:(\d+) usage:(\d+)", entry)
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
    if not usage or not box:
        fail(f"unread entry in {report_file}: {entry.splitlines()[0]}")
    crowded.append((int(usage[2]) - int(usage[1]), [float(value) for value in box.groups()]))

# drawing
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("map")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "cells", "full", "over1", "over2"])}
frame = pya.Region(pya.Box(pya.DBox(*die).to_itype(layout.dbu))) - pya.Region(pya.Box(pya.DBox(*die).enlarged(-2, -2).to_itype(layout.dbu)))
top.shapes(layers["die"]).insert(frame)
for box in macros:
    top.shapes(layers["macro"]).insert(pya.DBox(*box))

# standard cells as a density grid of 20 um bins
grid = 20.0
counts = {}
for x, y in cells:
    key = (int(x // grid), int(y // grid))
    counts[key] = counts.get(key, 0) + 1
busiest = max(counts.values())
for (i, j), count in counts.items():
    if count > busiest / 3:
        top.shapes(layers["cells"]).insert(pya.DBox(i * grid, j * grid, (i + 1) * grid, (j + 1) * grid))
for excess, box in crowded:
    name = "full" if excess <= 0 else "over1" if excess == 1 else "over2"
    top.shapes(layers[name]).insert(pya.DBox(*box).enlarged(3.0, 3.0))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
colors = {"die": 0x000000, "macro": 0x808080, "cells": 0xc8d8f0, "full": 0xffb000, "over1": 0xff4000, "over2": 0xa00000}
for name, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(layers).index(name)}/0"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
view.zoom_box(pya.DBox(*die).enlarged(10, 10))
width = 1000
view.save_image(png_file, width, int(width * (die[3] - die[1] + 20) / (die[2] - die[0] + 20)))
over = sum(1 for excess, box in crowded if excess > 0)
print(f"congestion map: {len(crowded)} crowded gcell edges, {over} over capacity, {len(macros)} macros, {len(cells)} cells")
