include flow/config.mk

FLOW_THREADS := 4
FLOW_OUT := build/flow
FLOW_HOOKS := tools/hooks
export FLOW_THREADS FLOW_HOOKS FLOW_OUT

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
KLAYOUT ?= klayout

FLOW_RTL := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(sort $(wildcard rtl/*.sv)))
EARLY_CONFIG = signoff/$(DESIGN_NAME).toml

# a derivative's settings over the block's (GRADE=140 reads flow/grade_140.mk, and the Makefile tools/grade_140.mk;
# GRADE=compact the compact outline's)
ifdef GRADE
include flow/grade_$(GRADE).mk
endif
FLOW_SYNTH_SETTINGS = DESIGN_NAME SLOW_LIB_FILES TECH_LEF DONT_USE_CELLS CLOCK_GATE_CELL SCAN_FLOP_AREA SYNTH_EFFORT
FLOW_FLOORPLAN_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS CELL_AREA CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN PLACE_SITE \
    MACRO_PLACE_HALO MACRO_EDGE_HALO MACRO_CHANNEL CONTEXT_SRAM IO_PLACER_H IO_PLACER_V
FLOW_PLACE_SETTINGS = SLOW_LIB_FILES SETRC_FILE DONT_USE_CELLS CLOCK_GATE_CELL SCAN_FLOP SCAN_CHAINS PLACE_DENSITY PLACE_ROUTABILITY_TARGET \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FLOW_ROUTE_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES SETRC_FILE DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    FLOW_ROUTE_THREADS EARLY_MACROS EARLY_MACRO_LEAD
FLOW_GDS_SETTINGS = DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS SETRC_FILE

# The clock tree and the router run on more threads than the stages before them, always on the same number.
FLOW_ROUTE_THREADS := 8

# A stage reruns only when the hash of its input files, settings and tool versions changes.
# Each stamp is taken once the stage before it is done.
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(FLOW_THREADS) $(foreach name,$(2),$(name)=$($(name)))'; $(3) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place equivalence early check-floorplan cts route eco gds layout flow-stamps
flow-stamps:

$(FLOW_OUT)/synth.inputs: flow-stamps
	$(call flow_stamp,$(FLOW_RTL) $(SDC_FILE) /opt/signoff/sdc.tcl tools/synth.tcl tools/unit_cells.py tools/flow.mk,$(FLOW_SYNTH_SETTINGS),$(GATESYN) --version;)

$(FLOW_OUT)/floorplan.inputs: flow-stamps | $(FLOW_OUT)/synth/$(DESIGN_NAME).v
	$(call flow_stamp,$(FLOW_OUT)/synth/$(DESIGN_NAME).v flow/floorplan.py flow/floorplan.tcl flow/supplies.tcl flow/checks.tcl \
	    $(PDN_TCL) $(PIN_ORDER_FILE) tools/flow.mk,$(FLOW_FLOORPLAN_SETTINGS),$(LAYPNR) -version; $(OPENROAD) -version;)

$(FLOW_OUT)/place.inputs: flow-stamps | $(FLOW_OUT)/floorplan.def
	$(call flow_stamp,$(FLOW_OUT)/floorplan.def flow/place.tcl flow/layer_adjustments.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/supplies.tcl \
	    flow/checks.tcl flow/check_sdc.tcl $(SDC_FILE) $(SHIFT_SDC_FILE) /opt/signoff/sdc.tcl $(wildcard $(FLOW_HOOKS)/*.tcl) \
	    tools/sdc_gaps.py tools/flow.mk,$(FLOW_PLACE_SETTINGS),$(LAYPNR) -version;)

$(FLOW_OUT)/eqcheck.inputs: flow-stamps | $(FLOW_OUT)/placed.def
	$(call flow_stamp,$(FLOW_OUT)/placed.v $(FLOW_SNAPSHOT) tools/eqcheck.yaml tools/drop_ports.py tools/flow.mk,SLOW_LIB_FILES,\
	    $(EQCHECK) --version; $(GATESYN) --version;)

# synthesis
synth: $(FLOW_OUT)/synth/$(DESIGN_NAME).v

# The RTL is copied first, so that the proof of equivalence reads what synthesis read while others edit the sources.
FLOW_SNAPSHOT = $(addprefix $(FLOW_OUT)/synth/rtl/,$(notdir $(FLOW_RTL)))

$(FLOW_OUT)/synth/$(DESIGN_NAME).v: $(FLOW_OUT)/synth.inputs
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(FLOW_RTL) $(@D)/rtl/
	$(GATESYN) tools/synth.tcl $(@D) $(FLOW_SNAPSHOT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@! grep -E 'SDC-00[0-9]' $(@D)/synth.log | grep -v 'tools/synth.tcl' || { echo "synth: the constraints did not apply cleanly"; rm -f $@; exit 1; }
	python3 tools/unit_cells.py --netlist $@ --liberty $(firstword $(SLOW_LIB_FILES)) --scan-area $(SCAN_FLOP_AREA) > $(@D)/units.txt
	@grep -E 'FLOW-040' $(@D)/synth.log
	@cat $(@D)/units.txt

# floorplan and power grid
floorplan: $(FLOW_OUT)/floorplan.def

$(FLOW_OUT)/floorplan.def: $(FLOW_OUT)/floorplan.inputs | $(FLOW_OUT)/synth/$(DESIGN_NAME).v
	python3 flow/pin_order.py --check
	mkdir -p $(FLOW_OUT)/floorplan
	$(OPENROAD) -python -exit -no_splash -threads $(FLOW_THREADS) flow/floorplan.py \
	    $(FLOW_OUT)/synth/$(DESIGN_NAME).v $(FLOW_OUT)/floorplan/outline.def > $(FLOW_OUT)/floorplan/outline.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/floorplan/outline.log; exit 1; }
	@grep '^floorplan:' $(FLOW_OUT)/floorplan/outline.log
	$(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_OUT)/floorplan/grid.log flow/floorplan.tcl > /dev/null \
	    || { tail -20 $(FLOW_OUT)/floorplan/grid.log; exit 1; }

# placement with scan
place: $(FLOW_OUT)/placed.def

$(FLOW_OUT)/placed.def: $(FLOW_OUT)/place.inputs | $(FLOW_OUT)/floorplan.def
	mkdir -p $(FLOW_OUT)/place
	$(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_OUT)/place/place.log --run-record $(FLOW_OUT)/place/run.json \
	    flow/place.tcl > /dev/null || { tail -30 $(FLOW_OUT)/place/place.log; rm -f $@; exit 1; }
	FLOW_MODE=func FLOW_SDC=$(SDC_FILE) $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_OUT)/place/check_func.log \
	    flow/check_sdc.tcl > /dev/null || { tail -20 $(FLOW_OUT)/place/check_func.log; rm -f $@; exit 1; }
	FLOW_MODE=shift FLOW_SDC=$(SHIFT_SDC_FILE) $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_OUT)/place/check_shift.log \
	    flow/check_sdc.tcl > /dev/null || { tail -20 $(FLOW_OUT)/place/check_shift.log; rm -f $@; exit 1; }
	@! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|is dropped)' $(FLOW_OUT)/place/place.log $(FLOW_OUT)/place/check_*.log \
	    || { echo "place: a constraint matches nothing"; rm -f $@; exit 1; }
	@python3 tools/sdc_gaps.py $(FLOW_OUT)/place/setup_check_func.txt $(FLOW_OUT)/place/setup_check_shift.txt \
	    || { echo "place: no mode times the items above"; rm -f $@; exit 1; }
	@cat $(FLOW_OUT)/place/summary.txt

# equivalence of the placed netlist with the RTL
# eqcheck refuses a path through the build link and inputs in its own folder, so it runs in the real folder on copies below it
FLOW_EQ = $(realpath $(FLOW_OUT))/eqcheck
flow_comma := ,
flow_empty :=
flow_space := $(flow_empty) $(flow_empty)
FLOW_EQ_LIBS = $(subst $(flow_space),$(flow_comma) ,$(patsubst %,'%',$(SLOW_LIB_FILES)))

equivalence: $(FLOW_OUT)/eqcheck/pass

$(FLOW_OUT)/eqcheck/pass: $(FLOW_OUT)/eqcheck.inputs | $(FLOW_OUT)/placed.def
	rm -rf $(FLOW_EQ) && mkdir -p $(FLOW_EQ)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) --remove-port scan_out \
	    --findings $(FLOW_EQ)/in/ref.findings -o $(FLOW_EQ)/in/ref.v $(FLOW_SNAPSHOT) > $(FLOW_EQ)/ref.log 2>&1 \
	    || { tail -20 $(FLOW_EQ)/ref.log; exit 1; }
	python3 tools/drop_ports.py scan_out < $(FLOW_OUT)/placed.v > $(FLOW_EQ)/in/placed.v
	cp -r $(FLOW_OUT)/synth/stages $(FLOW_EQ)/in/stages
	sed "s|@LIBS@|$(FLOW_EQ_LIBS)|; s|@TOP@|$(DESIGN_NAME)|; s|@THREADS@|$(FLOW_THREADS)|" tools/eqcheck.yaml > $(FLOW_EQ)/job.yaml
	cd $(FLOW_EQ) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	@tail -3 $(FLOW_EQ)/eqcheck.log
	touch $@

# constraints and taps of the placed block
early: $(FLOW_OUT)/placed.def
	$(SIGNOFF) run $(EARLY_CONFIG) --early $(FLOW_OUT)/placed.def --out $(FLOW_OUT)/early

# floorplan and scan targets, seen to fail on the planted faults of the test case first
FLOW_BAD_CASE = tests/cases/check_floorplan
check-floorplan: $(FLOW_OUT)/placed.def
	! python3 scripts/check_floorplan.py --def $(FLOW_BAD_CASE)/bad.def --config $(FLOW_BAD_CASE)/settings.mk \
	    > $(FLOW_OUT)/check_floorplan_bad.txt
	grep '^FAIL' $(FLOW_OUT)/check_floorplan_bad.txt | diff - $(FLOW_BAD_CASE)/bad.expected
	python3 scripts/check_floorplan.py --def $(FLOW_OUT)/placed.def --config flow/config.mk

# clock trees, routing and streaming
FLOW_ROUTE_SCRIPTS = flow/session.tcl flow/supplies.tcl flow/checks.tcl flow/tracks.tcl flow/layer_adjustments.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

$(FLOW_OUT)/cts.inputs: flow-stamps | $(FLOW_OUT)/placed.def
	$(call flow_stamp,$(FLOW_OUT)/placed.def flow/cts.tcl flow/early_macros.tcl $(FLOW_ROUTE_SCRIPTS) tools/flow.mk,$(FLOW_ROUTE_SETTINGS),$(LAYPNR) -version;)

$(FLOW_OUT)/route.inputs: flow-stamps | $(FLOW_OUT)/cts.def
	$(call flow_stamp,$(FLOW_OUT)/cts.def flow/route.tcl $(FLOW_ROUTE_SCRIPTS) tools/flow.mk,$(FLOW_ROUTE_SETTINGS),$(LAYPNR) -version;)

$(FLOW_OUT)/eco.inputs: flow-stamps | $(FLOW_OUT)/routed.def
	$(call flow_stamp,$(FLOW_OUT)/routed.def flow/eco.tcl $(FLOW_ROUTE_SCRIPTS) tools/flow.mk,$(FLOW_ROUTE_SETTINGS),$(LAYPNR) -version;)

$(FLOW_OUT)/gds.inputs: flow-stamps | $(FLOW_OUT)/eco.def
	$(call flow_stamp,$(FLOW_OUT)/eco.def $(FLOW_OUT)/eco.v flow/gds.py tools/flow.mk,$(FLOW_GDS_SETTINGS),$(KLAYOUT) -v;)

cts: $(FLOW_OUT)/cts.def

$(FLOW_OUT)/cts.def: $(FLOW_OUT)/cts.inputs | $(FLOW_OUT)/placed.def
	mkdir -p $(FLOW_OUT)/cts
	$(LAYPNR) -exit -no_splash -threads $(FLOW_ROUTE_THREADS) -log $(FLOW_OUT)/cts/cts.log --run-record $(FLOW_OUT)/cts/run.json \
	    flow/cts.tcl > /dev/null || { tail -30 $(FLOW_OUT)/cts/cts.log; rm -f $@; exit 1; }
	@cat $(FLOW_OUT)/cts/summary.txt

route: $(FLOW_OUT)/routed.def

$(FLOW_OUT)/routed.def: $(FLOW_OUT)/route.inputs | $(FLOW_OUT)/cts.def
	mkdir -p $(FLOW_OUT)/route
	$(LAYPNR) -exit -no_splash -threads $(FLOW_ROUTE_THREADS) -log $(FLOW_OUT)/route/route.log --run-record $(FLOW_OUT)/route/run.json \
	    flow/route.tcl > /dev/null || { tail -30 $(FLOW_OUT)/route/route.log; rm -f $@; exit 1; }
	@cat $(FLOW_OUT)/route/summary.txt

# congestion map: the first global route of the clock-tree database, before the rounds that remove overflow
.PHONY: congestion
congestion: $(FLOW_OUT)/congestion/map.png

$(FLOW_OUT)/congestion.inputs: flow-stamps | $(FLOW_OUT)/cts.def
	$(call flow_stamp,$(FLOW_OUT)/cts.def flow/congestion.tcl flow/congestion_map.py $(FLOW_ROUTE_SCRIPTS) tools/flow.mk,\
	    $(FLOW_ROUTE_SETTINGS),$(LAYPNR) -version; $(KLAYOUT) -v;)

$(FLOW_OUT)/congestion/map.png: $(FLOW_OUT)/congestion.inputs | $(FLOW_OUT)/cts.def
	rm -rf $(@D) && mkdir -p $(@D)
	$(LAYPNR) -exit -no_splash -threads $(FLOW_ROUTE_THREADS) -log $(@D)/congestion.log flow/congestion.tcl > /dev/null \
	    || { tail -30 $(@D)/congestion.log; exit 1; }
	test -f $(@D)/crowded.rpt || { echo "congestion: global routing wrote no report"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/congestion_map.py -rd def_file=$(FLOW_OUT)/cts.def \
	    -rd report_file=$(@D)/crowded.rpt -rd png_file=$@ > $(@D)/map.log 2>&1 || { tail -20 $(@D)/map.log; rm -f $@; exit 1; }
	@grep -E 'GRT-9038|^(Metal|Total)' $(@D)/congestion.log
	@grep '^congestion map:' $(@D)/map.log

# last repairs on the routed design
eco: $(FLOW_OUT)/eco.def

$(FLOW_OUT)/eco.def: $(FLOW_OUT)/eco.inputs | $(FLOW_OUT)/routed.def
	mkdir -p $(FLOW_OUT)/eco
	$(LAYPNR) -exit -no_splash -threads $(FLOW_ROUTE_THREADS) -log $(FLOW_OUT)/eco/eco.log --run-record $(FLOW_OUT)/eco/run.json \
	    flow/eco.tcl > /dev/null || { tail -30 $(FLOW_OUT)/eco/eco.log; rm -f $@; exit 1; }
	@cat $(FLOW_OUT)/eco/summary.txt

# GDS with the kit's cells and SRAMs, the final DEF and netlist, and a picture
FLOW_FINAL = $(FLOW_OUT)/final
gds: $(FLOW_FINAL)/$(DESIGN_NAME).gds

$(FLOW_FINAL)/$(DESIGN_NAME).gds: $(FLOW_OUT)/gds.inputs | $(FLOW_OUT)/eco.def
	rm -rf $(FLOW_FINAL) && mkdir -p $(FLOW_FINAL)
	cp $(FLOW_OUT)/eco.def $(FLOW_FINAL)/$(DESIGN_NAME).def
	cp $(FLOW_OUT)/eco.v $(FLOW_FINAL)/$(DESIGN_NAME).v
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(FLOW_FINAL)/$(DESIGN_NAME).def \
	    -rd gds_file=$(FLOW_FINAL)/$(DESIGN_NAME).gds -rd png_file=$(FLOW_FINAL)/layout.png > $(FLOW_OUT)/gds.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(FLOW_OUT)/gds.log

# hand-off views of the routed block
.PHONY: views
FLOW_VIEWS = $(FLOW_OUT)/views
FLOW_VIEW_SUPPLY_LAYER = TopMetal1
FLOW_VIEW_SETTINGS = DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES SETRC_FILE SDC_FILE SHIFT_SDC_FILE \
    PIN_ORDER_FILE IO_PLACER_H IO_PLACER_V FLOW_VIEW_SUPPLY_LAYER
FLOW_VIEW_CHECK = python3 scripts/check_views.py --design $(DESIGN_NAME) --def $(FLOW_FINAL)/$(DESIGN_NAME).def \
    --final-netlist $(FLOW_FINAL)/$(DESIGN_NAME).v --cell-lef $(SC_LEF) --pin-order $(PIN_ORDER_FILE) \
    --horizontal-layer $(IO_PLACER_H) --vertical-layer $(IO_PLACER_V) --supply-layer $(FLOW_VIEW_SUPPLY_LAYER)
# every planted fault of the damaged copies must be reported as such
FLOW_VIEW_FAULTS = 'lef size: (1000.0, 1000.0)' 'lef pins: rpt_valid missing' 'lef pin order: smp_valid is on the north edge' \
    'lef supplies: VDD has a shape on Metal5' 'lef obstructions: none on Metal3' 'liberty slow ports: cfg_si missing' \
    'liberty slow directions: rpt_ready is output' 'liberty slow arcs: cannot be read' \
    'liberty fast arcs: rpt_valid cell_rise (late) from clk at constrained' 'clock-to-output: fc_valid' \
    'liberty fast resets: rpt_data[0] has no late arc from rst_n' 'spef fast nets:' 'spef corners: the fast corner' \
    'netlist: fill cell'

$(FLOW_OUT)/views.inputs: flow-stamps | $(FLOW_FINAL)/$(DESIGN_NAME).gds
	$(call flow_stamp,$(FLOW_FINAL)/$(DESIGN_NAME).def $(FLOW_FINAL)/$(DESIGN_NAME).v flow/views.tcl flow/timing_view.tcl \
	    scripts/check_views.py doc/interface.rst $(PIN_ORDER_FILE) $(SDC_FILE) $(SHIFT_SDC_FILE) /opt/signoff/sdc.tcl tools/flow.mk,\
	    $(FLOW_VIEW_SETTINGS),$(LAYPNR) -version;)

views: $(FLOW_VIEWS)/checked

$(FLOW_VIEWS)/checked: $(FLOW_OUT)/views.inputs | $(FLOW_FINAL)/$(DESIGN_NAME).gds
	rm -rf $(FLOW_VIEWS) && mkdir -p $(FLOW_VIEWS)/work $(FLOW_VIEWS)/bad
	$(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_VIEWS)/work/views.log flow/views.tcl > /dev/null \
	    || { tail -20 $(FLOW_VIEWS)/work/views.log; exit 1; }
	for corner in slow fast; do \
	    VIEW_CORNER=$$corner $(LAYPNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(FLOW_VIEWS)/work/timing_$$corner.log \
	        flow/timing_view.tcl > /dev/null || { tail -20 $(FLOW_VIEWS)/work/timing_$$corner.log; exit 1; }; \
	done
	cp $(SDC_FILE) $(SHIFT_SDC_FILE) $(PIN_ORDER_FILE) $(FLOW_VIEWS)/
	perl -ne '$$height = $$1 if /^  SIZE \S+ BY (\S+)/; s/^  SIZE .*/  SIZE 1000 BY 1000 ;/;' \
	    -e 'next if /^  PIN rpt_valid$$/ .. /^  END rpt_valid$$/;' \
	    -e '$$obstruction = 1 if /^  OBS/; $$skip = 2 if $$obstruction && /LAYER Metal3 ;/; if ($$skip) { $$skip--; next }' \
	    -e 's/LAYER TopMetal1/LAYER Metal5/ if /^  PIN VDD$$/ .. /^  END VDD$$/;' \
	    -e 's/RECT\s+(\S+) (\S+) (\S+) (\S+)/sprintf("RECT %s %.3f %s %.3f", $$1, $$height - $$4, $$3, $$height - $$2)/e' \
	    -e '    if /^  PIN smp_valid$$/ .. /^  END smp_valid$$/; print' \
	    $(FLOW_VIEWS)/$(DESIGN_NAME).lef > $(FLOW_VIEWS)/bad/$(DESIGN_NAME).lef
	sed -e 's/pin("cfg_si")/pin("cfg_sx")/' -e '/pin("rpt_ready")/,/direction/s/input/output/' \
	    $(FLOW_VIEWS)/$(DESIGN_NAME)_slow.lib > $(FLOW_VIEWS)/bad/$(DESIGN_NAME)_slow.lib
	perl -pe '$$shift = 0; $$shift = 0.1 if /pin\("rpt_valid"\)/ .. /^    }$$/; $$shift = 2 if /pin\("fc_valid"\)/ .. /^    }$$/;' \
	    -e 's/(-?\d+\.\d+)/$$1 + $$shift/ge if $$shift && /^ (values\(|")/;' \
	    -e 'if ((/pin\("rpt_data\[0\]"\)/ .. /^    }$$/) && (/^      timing\(\)/ .. /^      }$$/)) {' \
	    -e '    $$arc .= $$_; $$last = /^      }$$/; $$_ = ""; if ($$last) { $$_ = $$arc unless $$arc =~ /"rst_n"/; $$arc = "" } }' \
	    $(FLOW_VIEWS)/$(DESIGN_NAME)_fast.lib > $(FLOW_VIEWS)/bad/$(DESIGN_NAME)_fast.lib
	{ cat $(FLOW_VIEWS)/work/ports_slow.txt; echo 'constrained setup_rising smp_valid clk'; } > $(FLOW_VIEWS)/bad/ports_slow.txt
	sed '/^\*D_NET \*3 /,/^\*END/d' $(FLOW_VIEWS)/$(DESIGN_NAME)_slow.spef > $(FLOW_VIEWS)/bad/$(DESIGN_NAME)_fast.spef
	! $(FLOW_VIEW_CHECK) --lef $(FLOW_VIEWS)/bad/$(DESIGN_NAME).lef --slow-lib $(FLOW_VIEWS)/bad/$(DESIGN_NAME)_slow.lib \
	    --fast-lib $(FLOW_VIEWS)/bad/$(DESIGN_NAME)_fast.lib --slow-timing $(FLOW_VIEWS)/bad/ports_slow.txt \
	    --fast-timing $(FLOW_VIEWS)/work/ports_fast.txt --slow-spef $(FLOW_VIEWS)/$(DESIGN_NAME)_fast.spef \
	    --fast-spef $(FLOW_VIEWS)/bad/$(DESIGN_NAME)_fast.spef --netlist $(FLOW_FINAL)/$(DESIGN_NAME).v > $(FLOW_VIEWS)/bad/check.txt
	@for fault in $(FLOW_VIEW_FAULTS); do \
	    grep -qF -- "- $$fault" $(FLOW_VIEWS)/bad/check.txt || { echo "views: the planted fault '$$fault' was not reported"; exit 1; }; \
	done
	$(FLOW_VIEW_CHECK) --lef $(FLOW_VIEWS)/$(DESIGN_NAME).lef --slow-lib $(FLOW_VIEWS)/$(DESIGN_NAME)_slow.lib \
	    --fast-lib $(FLOW_VIEWS)/$(DESIGN_NAME)_fast.lib --slow-timing $(FLOW_VIEWS)/work/ports_slow.txt \
	    --fast-timing $(FLOW_VIEWS)/work/ports_fast.txt --slow-spef $(FLOW_VIEWS)/$(DESIGN_NAME)_slow.spef \
	    --fast-spef $(FLOW_VIEWS)/$(DESIGN_NAME)_fast.spef --netlist $(FLOW_VIEWS)/$(DESIGN_NAME).v > $(FLOW_VIEWS)/check.txt \
	    || { cat $(FLOW_VIEWS)/check.txt; exit 1; }
	@cat $(FLOW_VIEWS)/check.txt
	touch $@

# from the RTL to the streamed layout
layout: check-floorplan equivalence congestion gds
