"""Floorplan of corvallis_bsic, run in OpenROAD's Python (openroad -python NETLIST DEF)."""

import math
import os
import sys
from fnmatch import fnmatchcase

import odb
from openroad import Design, Tech

SRAM_64X64 = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SRAM_512X32 = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_256X16 = "RM_IHPSG13_1P_256x16_c2_bm_bist"

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACKS = {"Metal1": (0.48, 0.42), "Metal2": (0.48, 0.42), "Metal3": (0.48, 0.42),
          "Metal4": (0.48, 0.42), "Metal5": (0.48, 0.42)}


def setting(name, kind=str):
    return kind(os.environ[name].split()[0])


def down(value, step):
    return math.floor(value / step + 1e-9) * step


def main():
    netlist, output = sys.argv[1:3]

    tech = Tech()
    for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["ADDITIONAL_LEFS"].split()]:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(netlist)
    design.link(os.environ["DESIGN_NAME"])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def size(inst):
        master = inst.getMaster()
        return master.getWidth() / dbu, master.getHeight() / dbu

    def place(inst, x, y, orient="R0"):
        inst.setOrient(orient)
        inst.setLocation(round(x * dbu), round(y * dbu))
        inst.setPlacementStatus("FIRM")
        print(f"floorplan: {inst.getName()} ({inst.getMaster().getName()}) {orient} at {x:.2f} {y:.2f}")

    # core from the cell area
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    macro_area = sum(math.prod(size(inst)) for inst in macros)
    cell_area = setting("CELL_AREA", float)
    core_area = (cell_area + macro_area) / (setting("CORE_UTILIZATION", float) / 100)
    aspect = setting("CORE_ASPECT_RATIO", float)
    width = down(math.sqrt(core_area / aspect), SITE_WIDTH)
    height = down(width * aspect, ROW_HEIGHT)
    margin = setting("CORE_MARGIN", float)
    left, bottom = down(margin, SITE_WIDTH), down(margin, ROW_HEIGHT)
    right, top = left + width, bottom + height
    die = (0, 0, right + left, top + bottom)
    print(f"floorplan: cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, core {width:.2f} x {height:.2f} um, "
          f"die {die[2]:.2f} x {die[3]:.2f} um")

    design.evalTclString(f"initialize_floorplan -die_area {{{' '.join(map(str, die))}}} "
                         f"-core_area {{{left} {bottom} {right} {top}}} -site {setting('PLACE_SITE')}")
    for layer, (x_pitch, y_pitch) in TRACKS.items():
        design.evalTclString(f"make_tracks {layer} -x_pitch {x_pitch} -y_pitch {y_pitch} -x_offset 0 -y_offset 0")
    design.evalTclString("make_tracks TopMetal1")

    # SRAMs by master
    def instances(master):
        return sorted((inst for inst in macros if inst.getMaster().getName() == master), key=lambda inst: inst.getName())

    context_pattern = setting("CONTEXT_SRAM")
    sixty_four = instances(SRAM_64X64)
    context = [inst for inst in sixty_four if fnmatchcase(inst.getName(), context_pattern)]
    queue = [inst for inst in sixty_four if inst not in context]
    capture = instances(SRAM_512X32)
    survivor = instances(SRAM_256X16)
    if [len(context), len(queue), len(capture), len(survivor)] != [1, 1, 2, 1] or len(macros) != 5:
        sys.exit(f"floorplan: expected the five SRAMs, found {sorted(inst.getName() for inst in macros)}")
    context, queue, survivor = context[0], queue[0], survivor[0]
    buffer_a, buffer_b = capture

    halo = setting("MACRO_PLACE_HALO", float)
    channel = setting("MACRO_CHANNEL", float)

    # north row, pins facing south
    context_width, context_height = size(context)
    place(context, left, top - context_height)
    a_width, a_height = size(buffer_a)
    a_x = down(right - a_width, SITE_WIDTH)
    place(buffer_a, a_x, top - a_height)
    survivor_width, survivor_height = size(survivor)
    gap_left, gap_right = left + context_width, a_x
    if gap_right - gap_left < survivor_width + 2 * (2 * halo):
        sys.exit("floorplan: the north row is too narrow for the survivor store and its halos")
    survivor_x = down((gap_left + gap_right - survivor_width) / 2, SITE_WIDTH)
    place(survivor, survivor_x, top - survivor_height)

    # east edge: buffer B below A, mirrored so that the pins of both buffers face the channel between them
    # Their readers lie west of the channel's mouth. With its pins facing south, buffer B's wires ran west along its
    # lower edge and crowded round its south-west corner at global route.
    b_width, b_height = size(buffer_b)
    b_y = top - a_height - channel - b_height
    place(buffer_b, down(right - b_width, SITE_WIDTH), b_y, "MX")

    # south edge: report queue mirrored so that its pins face north
    queue_width, queue_height = size(queue)
    queue_x = down(right - queue_width, SITE_WIDTH)
    if b_y - channel < bottom + queue_height:
        sys.exit("floorplan: no channel is left between capture buffer B and the report queue")
    place(queue, queue_x, bottom, "MX")

    # Rows stop 2 um from each SRAM, and pieces under 80 um go because they could miss the TopMetal1 straps.
    # The halos are placement blockages instead, so that the rows between the north SRAMs keep the core at its full height.
    # MACRO_EDGE_HALO narrows the halos on the edges without pins; every SRAM has its pins on its lower edge.
    design.evalTclString("cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 80")
    edge_halo = setting("MACRO_EDGE_HALO", float) if os.environ.get("MACRO_EDGE_HALO") else halo
    for inst in macros:
        box = inst.getBBox()
        below, above = (halo, edge_halo) if inst.getOrient() == "R0" else (edge_halo, halo)
        odb.dbBlockage_create(block, max(box.xMin() - round(edge_halo * dbu), round(left * dbu)),
                              max(box.yMin() - round(below * dbu), round(bottom * dbu)),
                              min(box.xMax() + round(edge_halo * dbu), round(right * dbu)),
                              min(box.yMax() + round(above * dbu), round(top * dbu)))

    # pins in the committed order
    edges = {"south": [], "west": []}
    for line in open(os.environ["PIN_ORDER_FILE"]):
        if line.strip() and not line.startswith("#"):
            edge, name = line.split()
            edges[edge].append(name)
    ports = {bterm.getName() for bterm in block.getBTerms()}
    listed = set(edges["south"] + edges["west"])
    if ports != listed:
        sys.exit(f"floorplan: ports and pin order differ: {sorted(ports ^ listed)[:10]}")

    # south pins end just west of the report queue's halo
    south = edges["south"]
    pitch = down((queue_x - halo - left) / len(south), SITE_WIDTH)
    last = queue_x - halo - pitch
    for index, name in enumerate(south):
        x = last - (len(south) - 1 - index) * pitch
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {setting('IO_PLACER_V')} "
                             f"-location {{{x:.3f} 0}} -force_to_die_boundary")

    # west pins spread below the context SRAM's halo
    west = edges["west"]
    span_top = top - context_height - halo
    pitch = down((span_top - bottom) / (len(west) + 1), 0.42)
    for index, name in enumerate(west):
        y = bottom + (index + 1) * pitch
        design.evalTclString(f"place_pin -pin_name {{{name}}} -layer {setting('IO_PLACER_H')} "
                             f"-location {{0 {y:.3f}}} -force_to_die_boundary")

    design.writeDef(output)


main()
