# speed grade 140 MHz: synthesis at high effort, which builds faster sums at the grade's period
export SYNTH_EFFORT = high

# equivalence of the grade's routed netlist with release 1.2's patched RTL (the copy in the grade's own
# synthesis folder), its own synthesis stages as hints. It must not name release 1.2's synthesis as a
# prerequisite: under this file's settings that rule would rebuild it at the grade's effort and period,
# in release 1.2's folder, which is the synthesised netlist of release 1.2's sign-off.
.PHONY: equivalence-final
equivalence-final: $(FLOW_FINAL)/$(DESIGN_NAME).gds $(FLOW_OUT)/synth/$(DESIGN_NAME).v
	$(call eco_eqcheck,grade_140,$(FLOW_FINAL)/$(DESIGN_NAME).v,$(FLOW_OUT)/synth/stages,$(FLOW_OUT)/synth/rtl)
