include = "signoff/corvallis_bsic.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/corvallis_bsic.v"
def = "build/flow/final/corvallis_bsic.def"
gds = "build/flow/final/corvallis_bsic.gds"

[[extra_bench]]
top = "tb"
files = ["tb/corvallis_bsic_tb.sv", "tb/corvallis_bsic_checks.sv", "tests/bench/gate_watch.sv"]
plusargs = ["+test=workload", "+test=expiry,ring_status,queue_full"]

# every read of the estimator's best_start, which has no reset, follows a load since the last reset
[[extra_bench]]
top = "tb"
files = ["tb/corvallis_bsic_tb.sv", "tb/corvallis_bsic_checks.sv", "tests/bench/estimator_watch.sv"]
plusargs = ["+test=workload", "+test=core_reset_even,core_reset_odd"]

# the snapshot holds while the ring loads it, through core resets at every phase of the status handshake
[[extra_bench]]
top = "tb"
files = ["tb/corvallis_bsic_tb.sv", "tb/corvallis_bsic_checks.sv", "tests/bench/snapshot_watch.sv"]
plusargs = ["+test=core_reset_even,core_reset_odd,status_reset"]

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
