include = "signoff/ste_top.limits.toml"
design = "design.json"

# LANE VIEWS
# The lane's timing views come from its own routed flow. CI times the top on
# its synthesized netlist before they exist, and empties these three with -D.
[vars]
lane_slow_lib = "build/flow/ste_lane/ste_lane_slow.lib"
lane_typical_lib = "build/flow/ste_lane/ste_lane_typ.lib"
lane_fast_lib = "build/flow/ste_lane/ste_lane_fast.lib"

[files]
synth = "build/flow/ste_top/1_synth.v"
def = "build/flow/ste_top/final.def"
gds = "build/flow/ste_top/final.gds"

# DECKS
# Beside the kit's decks, the project's reading of the kit's recommended
# rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a run of
# more than 50 um), since the kit's deck as installed marks a wide line
# beside a narrow one but not two wide lines (make recommended-rules-bad).
[decks]
own = ["scripts/tm2_wide_space.drc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "ste_lane"
lef = "build/flow/ste_lane/ste_lane.lef"
gds = "build/flow/ste_lane/final.gds"
lib = { slow = "$lane_slow_lib", typical = "$lane_typical_lib", fast = "$lane_fast_lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ste_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ste_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ste_top_mbist.sdc"]

# SCAN PORTS
# The lanes' chains pass the top without a register, so the scan ports are
# timed outside shift too, at the figure that the flow builds to.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# PORT BUDGETS IN SHIFT
# The stream and bus ports keep their functional figures against the 40 ns
# clocks. The tester gives the scan ports and both resets 16 ns.
[[timing.port]]
name = "s_axis_frame_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "m_axis_disp_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["rst_core_n", "hresetn", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
modes = ["func", "mbist"]
reason = "outside pins, asserted asynchronously and released through the two-flop reset synchronizer of their own domain; in shift the synchronizers are bypassed and the tester times both resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
reason = "the bus side's request level, taken into clk_core by the control's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.acknowledge", "u_control.core_ready"]
reason = "the core's acknowledge and its out-of-reset flag, taken into hclk by the slave's two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address", "u_ahb_slave.request_write", "u_ahb_slave.request_data"]
reason = "held request: loaded on hclk before the request rises, with no reset, and read on clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.read_data"]
reason = "held by the core while the acknowledge is up, and loaded on hclk only after the synchronized acknowledge"

# RESERVED BUS BITS
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[15]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave serves single transfers, so SEQ and NONSEQ need no telling apart; bits 15 and 31:26 are reserved in every register"

# DECKS
# The kit's extra rules run too, though they take most of a run on a die of
# this size (86 minutes at release 1.0), since the chip receives this GDS.
# A release leaves them out over 10,000 cells.

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "muxed-D scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties the top's own scan_out bits low"

# OUTLINE
# Release 1.3 lays the top out again on at most 10.5 mm2, inside the
# locked outline goal.
[[goal]]
figure = "die_area_um2"
max = 10500000

# POWER
# Full load is the workload run: four lanes matching, the gather at full
# rate. The window runs from the first frame beat to the last record, which
# leaves out the set-up over the bus.
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# The six taps a rail that the grid stage draws on the TopMetal2 ring, at a
# sixth, a half and five sixths of the die's width, north and south. They
# move with the outline: make ir-taps writes them from the grid stage, and
# make signoff-top checks them.
sources.VDD = [["TopMetal2", 761.04, 2275.88], ["TopMetal2", 2283.12, 2275.88], ["TopMetal2", 3805.20, 2275.88], ["TopMetal2", 761.04, 7.24], ["TopMetal2", 2283.12, 7.24], ["TopMetal2", 3805.20, 7.24]]
sources.VSS = [["TopMetal2", 761.04, 2260.88], ["TopMetal2", 2283.12, 2260.88], ["TopMetal2", 3805.20, 2260.88], ["TopMetal2", 761.04, 22.24], ["TopMetal2", 2283.12, 22.24], ["TopMetal2", 3805.20, 22.24]]

# FAULTS
# The residual counters' own faults, which came in with the counters in
# release 1.2 (ECO 1) and are patches of rtl/ since release 1.3. Each must
# fail the system bench, which reads both registers in its runs.
[[fault]]
patch = "tests/cases/fault_residual_compare_at_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_residual_last_result_missed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_residual_live_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_residual_clear_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_residual_fields_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_residual_count_unmapped.patch"
fails = "bench"
