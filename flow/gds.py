import os
import sys

import pya

# def_file, gds_file and png_file come from klayout -rd
top = os.environ["DESIGN_NAME"]
platform = os.path.dirname(os.path.abspath(os.environ["SETRC_FILE"]))
tech_file = os.path.join(platform, "sg13g2.lyt")
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
lefs = [os.path.abspath(lef) for lef in lefs]


def fail(message):
    # KLayout ends with status 0 on SystemExit, so failures leave through sys.exit
    print(f"gds: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def layout_of(lef):
    # each cell LEF has its GDS in the gds folder beside its lef folder
    folder, name = os.path.split(lef)
    if name == "sg13g2_stdcell.lef":
        name = "sg13g2_stdcell.gds"
    return os.path.join(os.path.dirname(folder), "gds", name.replace(".lef", ".gds"))


# DEF with placeholder cells
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.map_file = os.path.join(platform, config.map_file)
config.read_lef_with_def = False
# Macros become empty cells of their own name, so that the kit's layouts fill them below.
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"the DEF has no cell {top}")

# kit layouts of cells and SRAMs
sources = [layout_of(lef) for lef in lefs[1:]]
missing = [path for path in sources if not os.path.exists(path)]
if missing:
    fail(f"no layout for {', '.join(missing)}")
for path in sources:
    layout.read(path)

empty = [layout.cell(index).name for index in top_cell.each_child_cell() if layout.cell(index).bbox().empty()]
if empty:
    fail(f"no layout for the cells {', '.join(sorted(empty)[:10])}")

# unused library cells
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

# The kit's DRC reads metal on the drawing datatype alone, so every pin shape must be drawn there too.
metals = (8, 10, 30, 50, 67, 126, 134)
pin_layers = [info for info in layout.layer_infos() if info.layer in metals and info.datatype == 2]
for info in pin_layers:
    drawing = layout.find_layer(info.layer, 0)
    pins = pya.Region(top_cell.shapes(layout.layer(info)))
    if drawing is None or not (pins - pya.Region(top_cell.shapes(drawing))).is_empty():
        fail(f"pins on {info} are not drawn on datatype 0")
if not pin_layers:
    fail("the DEF gave no pin shapes")

# no time stamps, so that the same DEF streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"gds: {gds_file}, top cell {top} over {top_cell.child_cells()} child cells")

# picture
view = pya.LayoutView()
view.show_layout(layout, False)
lyp = os.path.join(platform, tech.layer_properties_file)
view.load_layer_props(lyp)
view.max_hier_levels = 1
view.zoom_fit()
box = top_cell.dbbox()
width = 1000
view.save_image(png_file, width, int(width * box.height() / box.width()))
print(f"gds: picture {png_file}")
