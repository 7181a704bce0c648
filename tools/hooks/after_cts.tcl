# The run record passes only on a legal placement, a whole grid and built clock trees,
# with every endpoint timed and setup, hold and the slew, load and fanout limits met.
check_run {placement power_grid clocked timed setup hold limits}
