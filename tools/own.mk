# four-state gate-level simulation with the kit's models, without their timing
# FUNCTIONAL selects the behavioural model of the SRAMs.
GATE_SIM = poppy sim --threads 2 --build-threads 2 -nospecify +define+FUNCTIONAL --top {top} -f {files}

# layout scripts in OpenROAD's Tcl
LAYOUT_TCL = laypnr -exit -no_splash -threads 2

# exceptions of both modes and what each covers on the routed block, seen to fail first on a copy
# whose transfer-word exception starts at every cell
EXCEPTIONS_DEF ?= $(FLOW_OUT)/final/$(DESIGN_NAME).def
EXCEPTIONS_SPEF ?=
EXCEPTIONS = EXCEPTIONS_DEF=$(EXCEPTIONS_DEF) EXCEPTIONS_SPEF=$(EXCEPTIONS_SPEF) $(LAYOUT_TCL)
EXCEPTIONS_WORK = $(CHECK_OUT)/exceptions

.PHONY: exceptions
exceptions:
	mkdir -p $(EXCEPTIONS_WORK)
	sed 's/get_cells {\*transfer_word\*}/get_cells {*transfer_word* *}/' $(SDC_FILE) > $(EXCEPTIONS_WORK)/wide.sdc
	! EXCEPTIONS_MODE=func EXCEPTIONS_SDC=$(EXCEPTIONS_WORK)/wide.sdc EXCEPTIONS_REPORT=$(EXCEPTIONS_WORK)/wide.txt $(EXCEPTIONS) \
	    -log $(EXCEPTIONS_WORK)/wide.log scripts/exceptions.tcl > /dev/null
	grep -q 'FAIL set_max_delay .* beyond its scope.*transfer_word' $(EXCEPTIONS_WORK)/wide.txt
	EXCEPTIONS_MODE=func EXCEPTIONS_SDC=$(SDC_FILE) EXCEPTIONS_REPORT=$(CHECK_OUT)/exceptions_func.txt $(EXCEPTIONS) \
	    -log $(EXCEPTIONS_WORK)/func.log scripts/exceptions.tcl > /dev/null || { tail -12 $(EXCEPTIONS_WORK)/func.log; exit 1; }
	EXCEPTIONS_MODE=shift EXCEPTIONS_SDC=$(SHIFT_SDC_FILE) EXCEPTIONS_REPORT=$(CHECK_OUT)/exceptions_shift.txt $(EXCEPTIONS) \
	    -log $(EXCEPTIONS_WORK)/shift.log scripts/exceptions.tcl > /dev/null || { tail -12 $(EXCEPTIONS_WORK)/shift.log; exit 1; }
	@cat $(CHECK_OUT)/exceptions_func.txt $(CHECK_OUT)/exceptions_shift.txt

