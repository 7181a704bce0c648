# The run record passes only on a routed design without router markers or antenna faults,
# with every endpoint timed and setup, hold and the limits met on the extracted wires.
check_run {placement power_grid clocked routed route_violations antennas timed setup hold limits}
