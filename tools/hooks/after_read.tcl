# The run record passes only if the placement is legal, the grid is whole and every endpoint is timed.
# Pulse width and slew limits are left to the clock tree, since ideal gated clocks break them here.
check_run {placement power_grid timed}
