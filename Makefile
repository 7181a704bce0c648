SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/corvallis_bsic.toml

.PHONY: all cases check-cases model-test bench mutants ci signoff picture

all: check-floorplan equivalence

# reference model and the bench's test cases
cases:
	$(PYTHON) -m model.make_cases

check-cases:
	$(PYTHON) -m model.make_cases --check

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# testbench on the RTL, and with mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff-mutants

include tools/flow.mk
include tools/eco.mk
ifdef GRADE
include tools/grade_$(GRADE).mk
endif

# release 1.2: bench, mutants and coverage on the patched copy of the sources
eco-mutants: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff-eco-mutants

# continuous integration: model, bench, flow through placement, equivalence,
# early sign-off and the floorplan targets; for the ECO, its bench and mutants
# and the equivalence of the patched RTL with its synthesis; for the speed grade,
# its synthesis and placement, early sign-off and equivalence; for the compact layout, its synthesis,
# placement, floorplan targets and equivalence
# The compact layout's synthesis, placement and equivalence run beside the rest, on four cores.
.PHONY: ci-main
ci: eco-src
	$(MAKE) compact-ci > build/compact-ci.log 2>&1 & compact=$$!; \
	status=0; \
	$(MAKE) ci-main || status=1; \
	wait $$compact || { tail -30 build/compact-ci.log; status=1; }; \
	grep -E '^(utilization|check_floorplan):' build/compact-ci.log; \
	exit $$status

ci-main: model-test check-cases mutants check-floorplan equivalence check-gates early scan-shift reset-x \
    eco-mutants eco-equivalence-synth grade-ci

# the whole sign-off from the RTL: the layout, the project's own checks on
# the routed netlist, then the sign-off command (SIGNOFF_ARGS=--record renews
# runs/signoff.csv)
# A failing check of our own does not stop the sign-off command, so that one
# run shows every miss; the target fails at the end. The further draws of
# mutants run beside the rest, on three cores each.
signoff: layout eco-src
	$(MAKE) mutant-draws > build/draws.txt 2>&1 & draws=$$!; \
	status=0; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_OUT)/final/$(DESIGN_NAME).v || status=1; \
	$(MAKE) reset-x RESET_NETLIST=$(FLOW_OUT)/final/$(DESIGN_NAME).v || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) exceptions || status=1; \
	$(MAKE) check-gates || status=1; \
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN_NAME) || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) compact-signoff || status=1; \
	$(MAKE) layout-sums || status=1; \
	wait $$draws || status=1; \
	cat build/draws.txt; \
	exit $$status

# release 1.2: the ECO on release 1.1's final layout, the project's own checks on its netlist and layout,
# then the sign-off command with the ECO's configuration
ECO_FINAL = $(ECO_FLOW)/final/$(DESIGN_NAME)
.PHONY: eco-signoff eco-checks eco-views
eco-checks: eco-layout
	status=0; \
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_FINAL).v SCAN_REPORT=$(ECO_FLOW)/eco/changes.txt CHECK_OUT=$(ECO_CHECKS) || status=1; \
	$(MAKE) reset-x RESET_NETLIST=$(ECO_FINAL).v CHECK_OUT=$(ECO_CHECKS) || status=1; \
	$(MAKE) clock-report CLOCK_DEF=$(ECO_FINAL).def CHECK_OUT=$(ECO_CHECKS) || status=1; \
	$(MAKE) exceptions EXCEPTIONS_DEF=$(ECO_FINAL).def CHECK_OUT=$(ECO_CHECKS) || status=1; \
	$(MAKE) check-gates GATES_NETLIST=$(ECO_FINAL).v GATES_SPEC=$(ECO_SRC)/doc/specification.rst CHECK_OUT=$(ECO_CHECKS) \
	    || status=1; \
	! python3 $(ECO_SRC)/scripts/check_floorplan.py --def $(FLOW_BAD_CASE)/bad.def --config $(FLOW_BAD_CASE)/settings.mk \
	    > $(ECO_CHECKS)/check_floorplan_bad.txt || status=1; \
	grep '^FAIL' $(ECO_CHECKS)/check_floorplan_bad.txt | diff - $(FLOW_BAD_CASE)/bad.expected || status=1; \
	python3 $(ECO_SRC)/scripts/check_floorplan.py --def $(ECO_FINAL).def --config flow/config.mk || status=1; \
	exit $$status

eco-signoff: eco-src eco-layout eco-synth eco-equivalence
	status=0; \
	$(MAKE) eco-checks || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN_NAME)_eco1 || status=1; \
	exit $$status

# hand-off views of the ECO's layout, by the same rules as release 1.1's
eco-views: eco-layout
	$(MAKE) -o $(ECO_FINAL).gds views FLOW_OUT=$(ECO_FLOW)

# release 1.3: the speed grade at 140 MHz, from release 1.2's patched sources with its own constraints and layout
GRADE_MAKE = $(MAKE) GRADE=140
GRADE_FLOW := build/grade_140/flow
GRADE_FINAL = $(GRADE_FLOW)/final/$(DESIGN_NAME)
GRADE_CONFIG := signoff/$(DESIGN_NAME)_140.toml
GRADE_CHECKS := build/grade_140/checks
GRADE_EARLY_PINS = u_capture_control.u_buffer_a.u_macro/A_CLK u_capture_control.u_buffer_b.u_macro/A_CLK
.PHONY: grade-ci grade-layout grade-checks grade-signoff grade-views grade-mutants

# synthesis, placement, the early sign-off and the equivalence of the placed netlist with the patched RTL
grade-ci: eco-src
	$(GRADE_MAKE) check-floorplan equivalence early

grade-layout: eco-src
	$(GRADE_MAKE) layout

grade-mutants: eco-src
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff-grade-mutants

# the project's own checks on the grade's routed netlist and layout
grade-checks: grade-layout
	mkdir -p $(GRADE_CHECKS)
	status=0; \
	$(GRADE_MAKE) scan-shift SCAN_NETLIST=$(GRADE_FINAL).v CHECK_OUT=$(GRADE_CHECKS) || status=1; \
	$(GRADE_MAKE) reset-x RESET_NETLIST=$(GRADE_FINAL).v CHECK_OUT=$(GRADE_CHECKS) || status=1; \
	! $(GRADE_MAKE) clock-report CLOCK_EARLY_PINS='$(GRADE_EARLY_PINS)' CLOCK_EARLY_LEAD='0.90 1.20' \
	    CHECK_OUT=$(GRADE_CHECKS)/lead_bad > $(GRADE_CHECKS)/lead_bad.txt 2>&1 || status=1; \
	grep -q 'u_buffer_b.u_macro/A_CLK lead (ns) .* >= *0.900  FAIL' $(GRADE_CHECKS)/lead_bad/clock.txt || status=1; \
	$(GRADE_MAKE) clock-report CLOCK_EARLY_PINS='$(GRADE_EARLY_PINS)' CLOCK_EARLY_LEAD='0.40 0.80' CHECK_OUT=$(GRADE_CHECKS) \
	    || status=1; \
	$(GRADE_MAKE) exceptions CHECK_OUT=$(GRADE_CHECKS) || status=1; \
	$(GRADE_MAKE) check-gates GATES_NETLIST=$(GRADE_FINAL).v GATES_SPEC=$(ECO_SRC)/doc/specification.rst CHECK_OUT=$(GRADE_CHECKS) \
	    || status=1; \
	python3 $(ECO_SRC)/scripts/check_floorplan.py --def $(GRADE_FINAL).def --config flow/config.mk || status=1; \
	exit $$status

# the sign-off of the grade compares its pins and outline with release 1.2's final layout
grade-signoff: grade-layout eco-layout eco-synth
	status=0; \
	$(GRADE_MAKE) equivalence-final || status=1; \
	$(MAKE) grade-checks || status=1; \
	$(SIGNOFF) run $(GRADE_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN_NAME)_140 || status=1; \
	exit $$status

# hand-off views of the grade, by the same rules as release 1.2's, with the abstract's size and pins and the
# SRAM places held to 1.2's
grade-views: grade-layout eco-views
	$(GRADE_MAKE) views
	sed 's/^\(    - u_capture_control.u_buffer_b.u_macro RM_[^(]*( \)[0-9]*/\1999/' $(GRADE_FINAL).def \
	    > $(GRADE_FLOW)/views/bad_macro.def
	! python3 scripts/compare_pins.py $(ECO_FLOW)/views/$(DESIGN_NAME).lef $(ECO_FLOW)/views/bad/$(DESIGN_NAME).lef \
	    --reference-def $(ECO_FINAL).def --def $(GRADE_FLOW)/views/bad_macro.def > $(GRADE_FLOW)/views/pins_bad.txt
	grep -q '^FAIL pin smp_valid: shapes differs$$' $(GRADE_FLOW)/views/pins_bad.txt
	grep -q '^FAIL macro u_capture_control.u_buffer_b.u_macro' $(GRADE_FLOW)/views/pins_bad.txt
	python3 scripts/compare_pins.py $(ECO_FLOW)/views/$(DESIGN_NAME).lef $(GRADE_FLOW)/views/$(DESIGN_NAME).lef \
	    --reference-def $(ECO_FINAL).def --def $(GRADE_FINAL).def | tee $(GRADE_FLOW)/views/pins.txt

# release 1.5: release 1.2's patched sources and constraints in the compact outline, with its own floorplan and layout
COMPACT_MAKE = $(MAKE) GRADE=compact
COMPACT_DIR := build/grade_compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_FINAL = $(COMPACT_FLOW)/final/$(DESIGN_NAME)
COMPACT_CONFIG := signoff/$(DESIGN_NAME)_compact.toml
COMPACT_CHECKS := $(COMPACT_DIR)/checks
COMPACT_SETTINGS := $(COMPACT_DIR)/settings.mk
.PHONY: compact-ci compact-floorplan compact-layout compact-checks compact-signoff compact-views

# the floorplan and scan targets against the compact layout's own settings
$(COMPACT_SETTINGS): flow/config.mk flow/grade_compact.mk
	mkdir -p $(@D)
	printf 'include flow/config.mk\ninclude flow/grade_compact.mk\n' > $@

# (it reads the patched copy of the sources, but leaves making it to the caller, so that it can run beside
# another make that reads the copy)
compact-floorplan: $(COMPACT_SETTINGS)
	test -f $(ECO_SRC)/ready
	$(COMPACT_MAKE) place
	printf 'include $(COMPACT_SETTINGS)\nexport CORE_UTILIZATION = 54\n' > $(COMPACT_DIR)/settings_bad.mk
	! python3 scripts/check_floorplan.py --def $(COMPACT_FLOW)/placed.def --config $(COMPACT_DIR)/settings_bad.mk \
	    > $(COMPACT_DIR)/floorplan_bad.txt
	grep -q '^FAIL utilization: the core is 1633.44 x 1020.60 um, but the settings give' $(COMPACT_DIR)/floorplan_bad.txt
	python3 scripts/check_floorplan.py --def $(COMPACT_FLOW)/placed.def --config $(COMPACT_SETTINGS)

# synthesis, placement and the floorplan targets, then the equivalence of the placed netlist with the patched RTL
compact-ci: compact-floorplan
	$(COMPACT_MAKE) equivalence

compact-layout: eco-src $(COMPACT_SETTINGS)
	$(COMPACT_MAKE) layout -o check-floorplan

# the project's own checks on the compact layout's routed netlist and layout
compact-checks: compact-layout $(COMPACT_SETTINGS)
	mkdir -p $(COMPACT_CHECKS)
	status=0; \
	$(COMPACT_MAKE) scan-shift SCAN_NETLIST=$(COMPACT_FINAL).v CHECK_OUT=$(COMPACT_CHECKS) || status=1; \
	$(COMPACT_MAKE) reset-x RESET_NETLIST=$(COMPACT_FINAL).v CHECK_OUT=$(COMPACT_CHECKS) || status=1; \
	$(COMPACT_MAKE) clock-report CHECK_OUT=$(COMPACT_CHECKS) || status=1; \
	$(COMPACT_MAKE) exceptions CHECK_OUT=$(COMPACT_CHECKS) || status=1; \
	$(COMPACT_MAKE) check-gates GATES_NETLIST=$(COMPACT_FINAL).v GATES_SPEC=$(ECO_SRC)/doc/specification.rst \
	    CHECK_OUT=$(COMPACT_CHECKS) || status=1; \
	python3 $(ECO_SRC)/scripts/check_floorplan.py --def $(COMPACT_FLOW)/placed.def --config $(COMPACT_SETTINGS) || status=1; \
	python3 $(ECO_SRC)/scripts/check_floorplan.py --def $(COMPACT_FINAL).def --config $(COMPACT_SETTINGS) || status=1; \
	exit $$status

# the sign-off of release 1.5 holds the edge and order of every pin to release 1.2's final layout
compact-signoff: compact-layout eco-layout
	status=0; \
	$(COMPACT_MAKE) equivalence-final || status=1; \
	$(MAKE) compact-checks || status=1; \
	$(SIGNOFF) run $(COMPACT_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN_NAME)_compact || status=1; \
	exit $$status

# hand-off views of the compact layout, by the same rules as release 1.2's, with the pin order file and the
# abstract's pins held to release 1.2's edges and order (seen first to fail on release 1.2's damaged abstract)
compact-views: compact-layout eco-views
	$(COMPACT_MAKE) views
	cmp $(ECO_FLOW)/views/$(notdir $(PIN_ORDER_FILE)) $(COMPACT_FLOW)/views/$(notdir $(PIN_ORDER_FILE))
	! python3 scripts/compare_pins.py --order $(ECO_FLOW)/views/$(DESIGN_NAME).lef $(ECO_FLOW)/views/bad/$(DESIGN_NAME).lef \
	    > $(COMPACT_FLOW)/views/order_bad.txt
	grep -q '^FAIL pin rpt_valid missing$$' $(COMPACT_FLOW)/views/order_bad.txt
	grep -q '^FAIL pin smp_valid: (.north.' $(COMPACT_FLOW)/views/order_bad.txt
	python3 scripts/compare_pins.py --order $(ECO_FLOW)/views/$(DESIGN_NAME).lef $(COMPACT_FLOW)/views/$(DESIGN_NAME).lef \
	    | tee $(COMPACT_FLOW)/views/order.txt

# every release rebuilds byte for byte: its final DEF and GDS against the listed sums, seen first to fail on a
# copy with one sum changed
LAYOUT_SUMS = tests/cases/layout_sums/releases.md5
.PHONY: layout-sums
layout-sums: eco-layout grade-layout compact-layout
	mkdir -p $(CHECK_OUT)
	sed '1s/^a/b/;t;1s/^./a/' $(LAYOUT_SUMS) > $(CHECK_OUT)/layout_sums_bad.md5
	! md5sum --quiet -c $(CHECK_OUT)/layout_sums_bad.md5 > $(CHECK_OUT)/layout_sums_bad.txt 2>&1
	grep -q 'corvallis_bsic.def: FAILED' $(CHECK_OUT)/layout_sums_bad.txt
	md5sum -c $(LAYOUT_SUMS)

# further draws of mutants on release 1.1's RTL and on release 1.2's patched copy, two runs side by side;
# each draw must meet both bars of the mutants check (the default draw is judged in the whole runs)
MUTANT_SEEDS ?= 1 2 3
MUTANT_DRAWS = $(foreach seed,$(MUTANT_SEEDS),$(foreach config,$(CONFIG) $(ECO_CONFIG),$(basename $(notdir $(config)))-$(seed)))
.PHONY: mutant-draws $(addprefix build/draws/,$(MUTANT_DRAWS))
mutant-draws: eco-src
	mkdir -p build/draws
	$(MAKE) -j 2 $(addprefix build/draws/,$(MUTANT_DRAWS)) > build/draws/draws.log 2>&1; \
	status=0; \
	for draw in $(MUTANT_DRAWS); do \
	    line=$$(grep -E '^(PASS|FAIL|ERROR|OPEN) +mutants ' build/draws/$$draw.log); \
	    echo "$$draw: $${line:-mutants check did not report}"; \
	    case "$$line" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

$(addprefix build/draws/,$(MUTANT_DRAWS)):
	$(SIGNOFF) run signoff/$(subst -$(lastword $(subst -, ,$(@F))),,$(@F)).toml --only lock,design,bench,mutants \
	    --seed $(lastword $(subst -, ,$(@F))) -j 3 --out $@ > $@.log 2>&1 || true

# release: the whole sign-off, the release run with its bars (nothing may be open) and the hand-off views;
# release 1.2's synthesis is made again by its own settings (a no-op when its inputs are unchanged) ahead of
# its release run, whose equivalence check reads it
.PHONY: release
release: signoff
	$(SIGNOFF) run $(CONFIG) --release -j 8 --out build/signoff-release/$(DESIGN_NAME)
	$(MAKE) views
	$(MAKE) eco-synth
	$(SIGNOFF) run $(ECO_CONFIG) --release -j 8 --out build/signoff-release/$(DESIGN_NAME)_eco1
	$(MAKE) eco-views
	$(SIGNOFF) run $(GRADE_CONFIG) --release -j 8 --out build/signoff-release/$(DESIGN_NAME)_140
	$(MAKE) grade-views
	$(SIGNOFF) run $(COMPACT_CONFIG) --release -j 8 --out build/signoff-release/$(DESIGN_NAME)_compact
	$(MAKE) compact-views

# static IR drop with the supplies fed only where a chip's TopMetal2 straps cross the TopMetal1 pins,
# at two strap pitches (the sign-off feeds the pins over their whole length)
# (FEED_CONFIG, FEED_DEF and FEED_OUT name another release's configuration, layout and folder)
FEED_PITCHES ?= 180 540
FEED_CONFIG ?= $(CONFIG)
FEED_DEF ?= $(FLOW_OUT)/final/$(DESIGN_NAME).def
FEED_OUT ?= build/checks
.PHONY: ir-feeds
ir-feeds:
	mkdir -p $(FEED_OUT)
	for pitch in $(FEED_PITCHES); do \
	    python3 scripts/feed_points.py --def $(FEED_DEF) --config $(FEED_CONFIG) --pitch $$pitch \
	        --out $(FEED_OUT)/feed$$pitch.toml || exit 1; \
	    $(SIGNOFF) run $(FEED_OUT)/feed$$pitch.toml --only power,ir -j 4 --out $(FEED_OUT)/feed$$pitch \
	        > $(FEED_OUT)/feed$$pitch.log 2>&1 || { tail -5 $(FEED_OUT)/feed$$pitch.log; exit 1; }; \
	    python3 scripts/feed_points.py --def $(FEED_DEF) --pitch $$pitch --out /dev/null \
	        --report $(FEED_OUT)/feed$$pitch/report.json || exit 1; \
	done

# the kit's extra DRC rules on the routed layout, which a sign-off run leaves out at this size
# (about 50 minutes on one core); EXTRA_DRC_CONFIG names the release's configuration
EXTRA_DRC_CONFIG ?= $(CONFIG)
EXTRA_DRC_NAME = $(basename $(notdir $(EXTRA_DRC_CONFIG)))
.PHONY: extra-drc
extra-drc:
	mkdir -p $(CHECK_OUT)
	sed 's/^extra_rules = false/extra_rules = true/' $(EXTRA_DRC_CONFIG) > $(CHECK_OUT)/extra_drc.toml
	grep -q '^extra_rules = true' $(CHECK_OUT)/extra_drc.toml
	sed -i '1i name = "$(EXTRA_DRC_NAME)"' $(CHECK_OUT)/extra_drc.toml
	$(SIGNOFF) run $(CHECK_OUT)/extra_drc.toml --only drc --out build/signoff-extra-drc/$(EXTRA_DRC_NAME)

# the kit's density rules on a streamed layout; the block has no fill of its own, so the rules of minimum
# density fail until the chip fills it, and the report lists each rule with its ratio
DENSITY_GDS ?= $(FLOW_OUT)/final/$(DESIGN_NAME).gds
DENSITY_OUT ?= $(CHECK_OUT)/density
.PHONY: density
density:
	rm -rf $(DENSITY_OUT) && mkdir -p $(DENSITY_OUT)
	$(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(DENSITY_GDS) --topcell=$(DESIGN_NAME) \
	    --density_only --density_thr=4 --run_dir=$(DENSITY_OUT) > $(DENSITY_OUT)/run.log 2>&1 \
	    || grep -q 'Violations were detected' $(DENSITY_OUT)/run.log || { tail -20 $(DENSITY_OUT)/run.log; exit 1; }
	python3 scripts/density_report.py $(DENSITY_OUT)

# layout picture of a stage's DEF
PICTURE_DEF ?= build/flow/placed.def
PICTURE_PNG ?= build/flow/layout.png
picture:
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > build/picture.log 2>&1 \
	    || { tail -20 build/picture.log; exit 1; }

# project checks beside sign-off, each seen to fail on a bad copy first
include tools/own.mk
.PHONY: scan-shift reset-x clock-report check-gates
CHECK_OUT ?= build/checks

# every clock gate of the synthesized netlist against the specification's table, and the table against them
GATES_NETLIST ?= $(FLOW_OUT)/synth/$(DESIGN_NAME).v
GATES_SPEC ?= doc/specification.rst
check-gates: $(GATES_NETLIST)
	mkdir -p $(CHECK_OUT)
	sed '/- ``u_shift_gate``/d' $(GATES_SPEC) > $(CHECK_OUT)/gates_bad.rst
	! python3 scripts/check_gates.py --spec $(CHECK_OUT)/gates_bad.rst --netlist $< > $(CHECK_OUT)/gates_bad.txt
	grep -q 'FAIL u_channel_estimator.u_shift_gate is in the netlist but not in the table' $(CHECK_OUT)/gates_bad.txt
	python3 scripts/check_gates.py --spec $(GATES_SPEC) --netlist $<
GATE_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach sram,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(sram).v)

# scan shift through the nine chains, with the lengths of the stitch report
SCAN_NETLIST ?= $(FLOW_OUT)/placed.v
SCAN_REPORT ?= $(FLOW_OUT)/place/place.log
SCAN_CUT = u_arctan_cordic.busy
SCAN_SHIFT = python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --models $(GATE_MODELS) \
    --simulator '$(GATE_SIM)'

scan-shift:
	mkdir -p $(CHECK_OUT)
	! $(SCAN_SHIFT) --work $(CHECK_OUT)/scan_cut --cut $(SCAN_CUT) > $(CHECK_OUT)/scan_cut.txt
	grep -q '^scan: 8 passed, 1 failed$$' $(CHECK_OUT)/scan_cut.txt
	$(SCAN_SHIFT) --work $(CHECK_OUT)/scan

# resets from unknown flip-flops and SRAM words
RESET_NETLIST ?= $(FLOW_OUT)/placed.v
RESET_CONTROL = '*valid*' '*busy*' '*pending*' '*loaded*' '*_req' '*_ack' '*ptr*' '*phase*' '*state*'
# The counter of the correction queue is not watched itself, but without its reset it leaves fc_valid and cfg_so unknown.
RESET_DROP = u_arctan_cordic.queue_count[0]
RESET_X = python3 scripts/reset_x.py --netlist $(RESET_NETLIST) --models $(GATE_MODELS) --simulator '$(GATE_SIM)' \
    --control $(RESET_CONTROL)

reset-x:
	mkdir -p $(CHECK_OUT)
	! $(RESET_X) --work $(CHECK_OUT)/reset_drop --drop-reset '$(RESET_DROP)' > $(CHECK_OUT)/reset_drop.txt
	grep -q '^reset: fc_valid unknown' $(CHECK_OUT)/reset_drop.txt
	$(RESET_X) --work $(CHECK_OUT)/reset

# clock insertion delay, skew and utilization of the routed block
CLOCK_DEF ?= $(FLOW_OUT)/final/$(DESIGN_NAME).def
CLOCK_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
MAX_CLOCK_SKEW = 0.3
MAX_CLOCK_INSERTION = 1.5
MIN_UTILIZATION = 50
# a speed grade's SRAM clock pins that lead the registers on purpose, and the bounds of their lead
CLOCK_EARLY_PINS ?=
CLOCK_EARLY_LEAD ?=
CLOCK_REPORT = CLOCK_SDC=$(SDC_FILE) CLOCK_EARLY_PINS='$(CLOCK_EARLY_PINS)' CLOCK_EARLY_LEAD='$(CLOCK_EARLY_LEAD)' MAX_CLOCK_SKEW=$(MAX_CLOCK_SKEW) \
    MAX_CLOCK_INSERTION=$(MAX_CLOCK_INSERTION) MIN_UTILIZATION=$(MIN_UTILIZATION) $(LAYOUT_TCL)

clock-report:
	mkdir -p $(CHECK_OUT)
	! CLOCK_DEF=$(FLOW_OUT)/placed.def CLOCK_RCX_RULES= CLOCK_REPORT=$(CHECK_OUT)/clock_placed.txt $(CLOCK_REPORT) \
	    -log $(CHECK_OUT)/clock_placed.log scripts/clock_report.tcl > /dev/null
	grep -q 'no clock tree  FAIL$$' $(CHECK_OUT)/clock_placed.txt
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_RCX_RULES=$(CLOCK_RCX_RULES) CLOCK_REPORT=$(CHECK_OUT)/clock.txt $(CLOCK_REPORT) -log $(CHECK_OUT)/clock.log scripts/clock_report.tcl \
	    > /dev/null || { tail -12 $(CHECK_OUT)/clock.log; exit 1; }
	@cat $(CHECK_OUT)/clock.txt
