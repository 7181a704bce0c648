# speed grade 140 MHz (release 1.3), over flow/config.mk
# Release 1.2's patched sources with the grade's own constraints, placement, tree and routing.
FLOW_OUT := build/grade_140/flow
FLOW_RTL = $(ECO_RTL)

export SDC_FILE = constraints/grade_140/func.sdc
export SHIFT_SDC_FILE = constraints/grade_140/shift.sdc

# capture buffers clocked ahead of their read registers
export EARLY_MACROS = u_capture_control.u_buffer_a.u_macro u_capture_control.u_buffer_b.u_macro
export EARLY_MACRO_LEAD = 0.55

# sign-off configuration for the early check
EARLY_CONFIG = signoff/$(DESIGN_NAME)_140.toml
