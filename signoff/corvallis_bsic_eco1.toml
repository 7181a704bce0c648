include = "signoff/corvallis_bsic.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco1/flow/synth/corvallis_bsic.v"
def = "build/eco1/flow/final/corvallis_bsic.def"
gds = "build/eco1/flow/final/corvallis_bsic.gds"

[[extra_bench]]
top = "tb"
files = ["tb/corvallis_bsic_tb.sv", "tb/corvallis_bsic_checks.sv", "build/eco1/src/tests/bench/gate_watch.sv"]
plusargs = ["+test=workload +cases=build/eco1/src/tests/cases", "+test=expiry,ring_status,queue_full +cases=build/eco1/src/tests/cases"]

[[extra_bench]]
top = "load_edge_tb"
files = ["build/eco1/src/tests/bench/load_edge.sv"]
plusargs = ["+seed=1"]

# the cases at the bounds of a load that sets S, with the state behind the front end in view
[[extra_bench]]
top = "tb"
files = ["build/eco1/src/tb/corvallis_bsic_tb.sv", "build/eco1/src/tb/corvallis_bsic_checks.sv", "build/eco1/src/tests/bench/search_edge.sv", "build/eco1/src/tests/bench/search_watch.sv"]
plusargs = ["+test=search_queued,search_held +cases=build/eco1/src/tests/cases +corrections=5 +sb_stages=3"]

# every read of the estimator's best_start, which has no reset, follows a load since the last reset
[[extra_bench]]
top = "tb"
files = ["tb/corvallis_bsic_tb.sv", "tb/corvallis_bsic_checks.sv", "build/eco1/src/tests/bench/estimator_watch.sv"]
plusargs = ["+test=workload +cases=build/eco1/src/tests/cases", "+test=core_reset_even,core_reset_odd +cases=build/eco1/src/tests/cases"]

# the snapshot holds while the ring loads it, through core resets at every phase of the status handshake
[[extra_bench]]
top = "tb"
files = ["tb/corvallis_bsic_tb.sv", "tb/corvallis_bsic_checks.sv", "build/eco1/src/tests/bench/snapshot_watch.sv"]
plusargs = ["+test=core_reset_even,core_reset_odd,status_reset +cases=build/eco1/src/tests/cases"]

# release 1.2 is an ECO on the routed layout of release 1.1, which must keep its pins, outline and placement
[frozen]
start = "build/flow/final/corvallis_bsic.def"
keep = ["placement", "pins", "pin_order", "outline"]

# from the patch's synthesized difference: two flip-flops and four gates
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped and stitched in the layout flow, after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.config_req", "u_config_ring.status_req", "u_config_ring.config_ack", "u_config_ring.cfg_loaded", "u_config_ring.status_ack"]
reason = "request, acknowledge and loaded flags of the two four-phase ring transfers, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.transfer_word", "u_config_ring.snapshot"]
reason = "words held stable while their request or acknowledge crosses, loaded under the synchronized flag"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in test modes"

# the extra rules run on one core for about 48 minutes on this die, and passed
# on the routed layout of the first routing run; a release leaves them out too
[decks]
extra_rules = false

# S missing from one bit of K, planted in the patched RTL's copy
# Past 3 GB of project and build, a fault's copy holds built files over 1 MB only where they are named: the two
# case files of the patched copy over 1 MB, which the bench reads through +cases, are named under needs.
[[fault]]
patch = "eco/faults/coh_blocks_bit0.patch"
fails = "bench"
needs = ["build/eco1/src/tests/cases/search_sweep/events.hex", "build/eco1/src/tests/cases/turns/events.hex"]

[[fault]]
patch = "eco/faults/coh_blocks_bit1.patch"
fails = "bench"
needs = ["build/eco1/src/tests/cases/search_sweep/events.hex", "build/eco1/src/tests/cases/turns/events.hex"]

[[fault]]
patch = "eco/faults/coh_blocks_bit2.patch"
fails = "bench"
needs = ["build/eco1/src/tests/cases/search_sweep/events.hex", "build/eco1/src/tests/cases/turns/events.hex"]

[[fault]]
patch = "eco/faults/coh_blocks_bit3.patch"
fails = "bench"
needs = ["build/eco1/src/tests/cases/search_sweep/events.hex", "build/eco1/src/tests/cases/turns/events.hex"]
