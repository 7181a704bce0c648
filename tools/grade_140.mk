# speed grade 140 MHz: synthesis at high effort, which builds faster sums at the grade's period
export SYNTH_EFFORT = high

# equivalence of the grade's routed netlist with release 1.2's patched RTL, its own synthesis stages as hints
.PHONY: equivalence-final
equivalence-final: $(FLOW_FINAL)/$(DESIGN_NAME).gds $(ECO_FLOW)/synth/$(DESIGN_NAME).v
	$(call eco_eqcheck,grade_140,$(FLOW_FINAL)/$(DESIGN_NAME).v,$(FLOW_OUT)/synth/stages)
