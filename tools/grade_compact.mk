# equivalence of the compact layout's routed netlist with release 1.2's patched RTL (the copy in its own
# synthesis folder), with its own synthesis stages as hints
.PHONY: equivalence-final
equivalence-final: $(FLOW_FINAL)/$(DESIGN_NAME).gds $(FLOW_OUT)/synth/$(DESIGN_NAME).v
	$(call eco_eqcheck,grade_compact,$(FLOW_FINAL)/$(DESIGN_NAME).v,$(FLOW_OUT)/synth/stages,$(FLOW_OUT)/synth/rtl)
