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

# the synthesized netlist against the RTL of release 1.0, whose registers held through multiplexers
# where the bank gates now stop the clock, seen to fail first on a copy with one gate held open
RELEASE_RTL = 4785fd8
RELEASE_EQ = $(realpath $(CHECK_OUT))/release_eq
RELEASE_EQ_BAD_GATE = u_sample_frontend.u_read_gate.u_cell
RELEASE_EQ_JOB = sed "s|@LIBS@|$(FLOW_EQ_LIBS)|; s|@TOP@|$(DESIGN_NAME)|; s|@THREADS@|$(FLOW_THREADS)|" tools/release_eq.yaml

.PHONY: release-equivalence
release-equivalence: $(FLOW_OUT)/synth/$(DESIGN_NAME).v
	mkdir -p $(CHECK_OUT) && rm -rf $(RELEASE_EQ) && mkdir -p $(RELEASE_EQ)/golden $(RELEASE_EQ)/good/in $(RELEASE_EQ)/bad/in
	git cat-file -e $(RELEASE_RTL)^{commit} || { echo "release-equivalence: commit $(RELEASE_RTL) is not in this clone"; exit 1; }
	git archive $(RELEASE_RTL) rtl design.json | tar -x -C $(RELEASE_EQ)/golden
	cd $(RELEASE_EQ)/golden && $(GATESYN) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	    --findings ../ref.findings -o ../ref.v \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') > ../ref.log 2>&1 \
	    || { tail -20 $(RELEASE_EQ)/ref.log; exit 1; }
	for side in good bad; do cp $(RELEASE_EQ)/ref.v $(RELEASE_EQ)/ref.v.boxes $(RELEASE_EQ)/$$side/in/; \
	    $(RELEASE_EQ_JOB) > $(RELEASE_EQ)/$$side/job.yaml; done
	cp $< $(RELEASE_EQ)/good/in/synth.v
	python3 -c 'import re, sys; text = sys.stdin.read(); \
	    cell = re.escape("\\$(RELEASE_EQ_BAD_GATE)"); \
	    text, count = re.subn(r"(" + cell + r"\s*\((?:[^;]*?))\.GATE\([^)]*\)", r"\1.GATE(1'"'"'b1)", text); \
	    sys.exit("release-equivalence: no gate $(RELEASE_EQ_BAD_GATE)") if count != 1 else sys.stdout.write(text)' \
	    < $< > $(RELEASE_EQ)/bad/in/synth.v
	cd $(RELEASE_EQ)/bad && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; test $$? -eq 1; } \
	    || { echo "release-equivalence: the copy with $(RELEASE_EQ_BAD_GATE) held open was not found different"; tail -5 eqcheck.log; exit 1; }
	cd $(RELEASE_EQ)/good && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	@tail -1 $(RELEASE_EQ)/good/eqcheck.log
