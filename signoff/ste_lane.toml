include = "signoff/ste_lane.limits.toml"
design = "designs/ste_lane.json"

[files]
synth = "build/flow/ste_lane/1_synth.v"
def = "build/flow/ste_lane/final.def"
gds = "build/flow/ste_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The bench holds the lane where it stands in the top, with the frame store.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# LANE BENCH
# The lane's own bench drives its ports as the gather and the accumulator do
# and checks every output in every cycle, which the bench of the top cannot
# see without reaching inside the design.
[[extra_bench]]
top = "ste_lane_bench"
files = ["tb/ste_ref_pkg.sv", "tb/ste_lane_monitor.sv", "tb/ste_lane_bench.sv"]
plusargs = ["+test=tracking", "+test=resets"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ste_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_lane_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ste_lane_mbist.sdc"]

# PORT BUDGETS
# The lane's share of the period at its pins, derived in the timing
# constraints note. Scan ports get the tester's 16 ns in shift, and the
# flow's 1.0 ns outside it.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.2, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
input_ns = [0.2, 5.5]
output_ns = [0.0, 6.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "muxed-D scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# POWER
# Full load is the workload run: four lanes matching, the gather at full
# rate. The window runs from the first frame beat to the last record, which
# leaves out the set-up over the bus.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
