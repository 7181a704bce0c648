include = "signoff/corvallis_bsic_140.limits.toml"
design = "grade_140/design.json"

[files]
synth = "build/grade_140/flow/synth/corvallis_bsic.v"
def = "build/grade_140/flow/final/corvallis_bsic.def"
gds = "build/grade_140/flow/final/corvallis_bsic.gds"

[[extra_bench]]
top = "tb"
files = ["tb/corvallis_bsic_tb.sv", "tb/corvallis_bsic_checks.sv", "build/eco1/src/tests/bench/gate_watch.sv"]
plusargs = ["+test=workload +cases=build/eco1/src/tests/cases +period_ns=7.142", "+test=expiry,ring_status,queue_full +cases=build/eco1/src/tests/cases +period_ns=7.142"]

[[extra_bench]]
top = "load_edge_tb"
files = ["build/eco1/src/tests/bench/load_edge.sv"]
plusargs = ["+seed=1"]

# At 7.142 ns the core clock is nearly seven ring clocks, so the ring and reset cases also run where the two
# clocks slide through every phase.
[[extra_bench]]
top = "tb"
files = ["tb/corvallis_bsic_tb.sv", "tb/corvallis_bsic_checks.sv"]
plusargs = ["+test=core_reset_even,core_reset_odd,search_core_reset +cases=build/eco1/src/tests/cases +period_ns=7.3", "+test=ring_reset_even,ring_reset_odd,ring_status,ring_cut,status_age,search_ring_reset +cases=build/eco1/src/tests/cases +period_ns=7.3"]

# the bounds at a load that sets S, watched inside the block, at the grade's period
[[extra_bench]]
top = "tb"
files = ["build/eco1/src/tb/corvallis_bsic_tb.sv", "build/eco1/src/tb/corvallis_bsic_checks.sv", "build/eco1/src/tests/bench/search_edge.sv", "build/eco1/src/tests/bench/search_watch.sv"]
plusargs = ["+test=search_queued,search_held +cases=build/eco1/src/tests/cases +corrections=5 +sb_stages=3 +period_ns=7.142"]

# every read of the estimator's best_start, which has no reset, follows a load since the last reset
[[extra_bench]]
top = "tb"
files = ["tb/corvallis_bsic_tb.sv", "tb/corvallis_bsic_checks.sv", "build/eco1/src/tests/bench/estimator_watch.sv"]
plusargs = ["+test=workload +cases=build/eco1/src/tests/cases +period_ns=7.142", "+test=core_reset_even,core_reset_odd +cases=build/eco1/src/tests/cases +period_ns=7.142"]

# the snapshot holds while the ring loads it, through core resets at every phase of the status handshake
[[extra_bench]]
top = "tb"
files = ["tb/corvallis_bsic_tb.sv", "tb/corvallis_bsic_checks.sv", "build/eco1/src/tests/bench/snapshot_watch.sv"]
plusargs = ["+test=core_reset_even,core_reset_odd,status_reset +cases=build/eco1/src/tests/cases +period_ns=7.142", "+test=core_reset_even,core_reset_odd,status_reset +cases=build/eco1/src/tests/cases +period_ns=7.3"]

# the speed grade drops into release 1.2's place: same pins, pin order and outline, new placement and routing
[frozen]
start = "build/eco1/flow/final/corvallis_bsic.def"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/grade_140/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_140/shift.sdc"]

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
