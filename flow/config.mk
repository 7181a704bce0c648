export DESIGN_NAME = corvallis_bsic
export PLATFORM = ihp-sg13g2

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_MACROS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# libraries
# The layout takes the flow platform's LEF files where it has them, as sign-off does,
# because the kit's technology LEF names its TopVia1 rule otherwise and sign-off cannot read such vias.
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_MACROS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(sram).lef) $(KIT_REF)/sg13g2_sram/lef/$(sram).lef))
export SLOW_LIB_FILES = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export SETRC_FILE = $(PLATFORM_DIR)/setRC.tcl

# synthesis
export SDC_FILE = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc
# Synthesis maps to plain flip-flops, since scan replaces each by sg13g2_sdfrbp_1 after the floorplan.
# Latches and inferred clock gates are barred as well.
export DONT_USE_CELLS = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*
export CLOCK_GATE_CELL = sg13g2_slgcp_1

# floorplan
# standard-cell area of the scan-inserted netlist of the RTL freeze in um2
export CELL_AREA = 775121
export SCAN_FLOP_AREA = 68.9472
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 10.08
export PLACE_SITE = CoreSite
export MACRO_PLACE_HALO = 40 40
export MACRO_CHANNEL = 120
export CONTEXT_SRAM = u_sample_frontend.*
export PIN_ORDER_FILE = flow/pin_order.cfg
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# power grid
export PDN_TCL = flow/pdn.tcl

# placement
export SCAN_FLOP = sg13g2_sdfrbp_1
export SCAN_CHAINS = 9
export PLACE_DENSITY = 0.65

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
