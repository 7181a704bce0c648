# release 1.2: the search-disable ECO on the routed layout of release 1.1
# The patches of eco/ go onto a copy of the sources, whose synthesis serves the equivalence
# checks, while the layout is the ECO script's edit of release 1.1's final database.
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_CHECKS := $(ECO_DIR)/checks
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE := rtl model tests doc scripts tb
ECO_CASES := search_sweep search_set search_clear search_ring_reset search_core_reset ring_status search_held search_queued
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_CONFIG := signoff/$(DESIGN_NAME)_eco1.toml
ECO_START := $(FLOW_OUT)/final/$(DESIGN_NAME).def

.PHONY: eco-src eco-synth eco-equivalence-synth eco-layout eco-equivalence eco-checks eco-signoff eco-views eco-mutants

# patched copy of the sources, with the cases that the patched model writes
$(ECO_DIR)/src.inputs: flow-stamps
	$(call flow_stamp,$(shell find $(ECO_TREE) -type f -not -path '*/__pycache__/*' | sort) $(ECO_PATCHES) tools/eco.mk,,)

eco-src: $(ECO_SRC)/ready

$(ECO_SRC)/ready: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && $(PYTHON) -m model.make_cases $(ECO_CASES)
	touch $@

# synthesis of the patched RTL, and its equivalence with that RTL
$(ECO_FLOW)/synth.inputs: flow-stamps | $(ECO_SRC)/ready
	$(call flow_stamp,$(ECO_RTL) $(SDC_FILE) /opt/signoff/sdc.tcl tools/synth.tcl tools/unit_cells.py tools/eco.mk,$(FLOW_SYNTH_SETTINGS),$(GATESYN) --version;)

eco-synth: $(ECO_FLOW)/synth/$(DESIGN_NAME).v

$(ECO_FLOW)/synth/$(DESIGN_NAME).v: $(ECO_FLOW)/synth.inputs
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(ECO_RTL) $(@D)/rtl/
	$(GATESYN) tools/synth.tcl $(@D) $(addprefix $(@D)/rtl/,$(notdir $(ECO_RTL))) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@! grep -E 'SDC-00[0-9]' $(@D)/synth.log | grep -v 'tools/synth.tcl' || { echo "synth: the constraints did not apply cleanly"; rm -f $@; exit 1; }
	python3 tools/unit_cells.py --netlist $@ --liberty $(firstword $(SLOW_LIB_FILES)) --scan-area $(SCAN_FLOP_AREA) > $(@D)/units.txt

# equivalence of a netlist with the patched RTL; the scan output ports leave both sides
# (arguments: name, netlist, synthesis stages as hints, and the folder of the RTL's copy, by default
# release 1.2's synthesis)
ECO_EQ = $(realpath $(ECO_DIR))/eqcheck
define eco_eqcheck
	rm -rf $(ECO_EQ)/$(1) && mkdir -p $(ECO_EQ)/$(1)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) --remove-port scan_out \
	    --findings $(ECO_EQ)/$(1)/in/ref.findings -o $(ECO_EQ)/$(1)/in/ref.v $(or $(4),$(ECO_FLOW)/synth/rtl)/*.sv > $(ECO_EQ)/$(1)/ref.log 2>&1 \
	    || { tail -20 $(ECO_EQ)/$(1)/ref.log; exit 1; }
	python3 tools/drop_ports.py scan_out < $(2) > $(ECO_EQ)/$(1)/in/placed.v
	cp -r $(3) $(ECO_EQ)/$(1)/in/stages
	sed "s|@LIBS@|$(FLOW_EQ_LIBS)|; s|@TOP@|$(DESIGN_NAME)|; s|@THREADS@|$(FLOW_THREADS)|" tools/eqcheck.yaml > $(ECO_EQ)/$(1)/job.yaml
	cd $(ECO_EQ)/$(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	@tail -3 $(ECO_EQ)/$(1)/eqcheck.log
endef

eco-equivalence-synth: $(ECO_FLOW)/synth/$(DESIGN_NAME).v
	$(call eco_eqcheck,synth,$<,$(ECO_FLOW)/synth/stages)

# the ECO script on release 1.1's final layout
$(ECO_FLOW)/eco.inputs: flow-stamps | $(FLOW_FINAL)/$(DESIGN_NAME).gds
	$(call flow_stamp,$(ECO_START) flow/eco_search_disable.tcl $(FLOW_ROUTE_SCRIPTS) tools/eco.mk,$(FLOW_ROUTE_SETTINGS) SCAN_CHAINS,$(LAYPNR) -version;)

eco-layout: $(ECO_FLOW)/final/$(DESIGN_NAME).gds

$(ECO_FLOW)/eco.def: $(ECO_FLOW)/eco.inputs
	rm -rf $(ECO_FLOW)/eco && mkdir -p $(ECO_FLOW)/eco
	ECO_START=$(ECO_START) ECO_OUT=$(ECO_FLOW)/eco $(LAYPNR) -exit -no_splash -threads $(FLOW_ROUTE_THREADS) \
	    -log $(ECO_FLOW)/eco/eco.log --run-record $(ECO_FLOW)/eco/run.json flow/eco_search_disable.tcl > /dev/null \
	    || { tail -30 $(ECO_FLOW)/eco/eco.log; exit 1; }
	cp $(ECO_FLOW)/eco/eco.def $(ECO_FLOW)/eco.def
	cp $(ECO_FLOW)/eco/eco.v $(ECO_FLOW)/eco.v
	@cat $(ECO_FLOW)/eco/changes.txt $(ECO_FLOW)/eco/summary.txt

$(ECO_FLOW)/final/$(DESIGN_NAME).gds: $(ECO_FLOW)/eco.def
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(ECO_FLOW)/eco.def $(@D)/$(DESIGN_NAME).def
	cp $(ECO_FLOW)/eco.v $(@D)/$(DESIGN_NAME).v
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(@D)/$(DESIGN_NAME).def \
	    -rd gds_file=$@ -rd png_file=$(@D)/layout.png > $(ECO_FLOW)/gds.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/gds.log; rm -f $@; exit 1; }
	@grep '^gds:' $(ECO_FLOW)/gds.log

# the routed netlist after the ECO against the patched RTL, with release 1.1's synthesis stages as hints
eco-equivalence: $(ECO_FLOW)/final/$(DESIGN_NAME).gds $(ECO_FLOW)/synth/$(DESIGN_NAME).v
	$(call eco_eqcheck,final,$(ECO_FLOW)/final/$(DESIGN_NAME).v,$(FLOW_OUT)/synth/stages)
