# four-state gate-level simulation with the kit's models, without their timing
# FUNCTIONAL selects the behavioural model of the SRAMs.
GATE_SIM = poppy sim --threads 2 --build-threads 2 -nospecify +define+FUNCTIONAL --top {top} -f {files}

# layout scripts in OpenROAD's Tcl
LAYOUT_TCL = laypnr -exit -no_splash -threads 2
