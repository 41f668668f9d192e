include = "signoff/ste_lane.limits.toml"
design = "designs/ste_lane.json"

[files]
synth = "build/flow/ste_lane/1_synth.v"
def = "build/flow/ste_lane/final.def"
gds = "build/flow/ste_lane/final.gds"

# DECKS
# Beside the kit's decks, the project's reading of the kit's recommended
# rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a run of
# more than 50 um), since the kit's deck as installed marks a wide line
# beside a narrow one but not two wide lines (make recommended-rules-bad).
[decks]
own = ["scripts/tm2_wide_space.drc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# EXTRA BENCH
# The design bench (verif/ste_lane_tb.sv) signs the lane off. The first
# lane bench keeps its two runs here, beside it.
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
# Full load is the lane bench's full run: windows loaded as fast as the lane
# frees a buffer, results taken within two cycles. The window runs from the
# first window word to the last result.
[power]
workload = "test=full,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
