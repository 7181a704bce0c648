# compact outline (release 1.5), over flow/config.mk
# Release 1.2's patched sources and constraints, in a die of at most 1,713,000 um2 on release 1.2's pins and pin order.
FLOW_OUT := build/grade_compact/flow
FLOW_RTL = $(ECO_RTL)

# outline from release 1.2's scan-inserted cell area, at the largest utilization under the die-area goal
export CELL_AREA = 746215
export CORE_UTILIZATION = 62.05

# SRAM edges without pins need room only for the taps and straps
export MACRO_EDGE_HALO = 20

# placement
# The cells fill about 63% of the free rows, so the block's target density of 0.65 would leave the placer almost
# no room for its routability-driven inflation. At 0.78 the first global route had more crowded gcell edges.
export PLACE_DENSITY = 0.70

# At the block's 80% the first global route left 59 crowded gcell edges, against a budget of 40, most of them on
# Metal2 round the front end and at the mouth of the capture buffers' channel.
export PLACE_ROUTABILITY_TARGET = 0.75

# sign-off configuration for the early check
EARLY_CONFIG = signoff/$(DESIGN_NAME)_compact.toml
