include = "signoff/ste_top.limits.toml"
name = "ste_top_eco"
design = "build/eco/src/design.json"

# LANE VIEWS
# The lane's timing views come from its own routed flow. CI times the top on
# its synthesized netlist before they exist, and empties these three with -D.
[vars]
lane_slow_lib = "build/flow/ste_lane/ste_lane_slow.lib"
lane_typical_lib = "build/flow/ste_lane/ste_lane_typ.lib"
lane_fast_lib = "build/flow/ste_lane/ste_lane_fast.lib"

[files]
synth = "build/eco/ste_top/1_synth.v"
def = "build/eco/ste_top/final.def"
gds = "build/eco/ste_top/final.gds"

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
sources.VDD = [["TopMetal2", 792.48, 2359.04], ["TopMetal2", 2377.44, 2359.04], ["TopMetal2", 3962.40, 2359.04], ["TopMetal2", 792.48, 18.58], ["TopMetal2", 2377.44, 18.58], ["TopMetal2", 3962.40, 18.58]]
sources.VSS = [["TopMetal2", 792.48, 2345.04], ["TopMetal2", 2377.44, 2345.04], ["TopMetal2", 3962.40, 2345.04], ["TopMetal2", 792.48, 32.58], ["TopMetal2", 2377.44, 32.58], ["TopMetal2", 3962.40, 32.58]]

# ECO 1
# The change starts from the released top's routed database after its
# antenna stage, and keeps its ports, pins, outline, placement and clock
# tree. The exceptions are the cells that the ECO stage removed (old logic
# of the changed cones, which feeds nothing after the change), the 25 new
# flops and their new clock leaf buffers; make eco-frozen-except writes them
# from the stage's report.
[frozen]
start = "build/flow/ste_top/13_antenna_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "removed cells served only the replaced cones; the residual counters' flops and their leaf buffers are new, since the tree's leaves hold the fanout limit of 8"
# BEGIN FROZEN EXCEPTIONS (scripts/eco_frozen_except.py)
except = [
  '_14528_',
  '_14529_',
  '_14530_',
  '_14531_',
  '_14532_',
  '_14533_',
  '_14534_',
  '_14537_',
  '_14543_',
  '_14544_',
  '_14545_',
  '_14546_',
  '_14547_',
  '_14554_',
  '_14555_',
  '_14556_',
  '_14562_',
  '_14563_',
  '_14564_',
  '_14565_',
  '_14566_',
  '_14567_',
  '_14568_',
  '_14569_',
  '_14570_',
  '_14571_',
  '_14572_',
  '_14573_',
  '_14574_',
  '_14575_',
  '_14577_',
  '_14578_',
  '_14579_',
  '_14580_',
  '_14581_',
  '_14582_',
  '_14583_',
  '_14584_',
  '_14585_',
  '_14586_',
  '_14587_',
  '_14588_',
  '_14589_',
  '_14590_',
  '_14591_',
  '_14592_',
  '_14593_',
  '_14594_',
  '_14595_',
  '_14596_',
  '_14597_',
  '_14598_',
  '_14599_',
  '_14600_',
  '_14601_',
  '_14602_',
  '_14603_',
  '_14604_',
  '_14605_',
  '_14606_',
  '_14607_',
  '_14608_',
  '_14609_',
  '_14610_',
  '_14611_',
  '_14612_',
  '_14613_',
  '_14614_',
  '_14615_',
  '_14616_',
  '_14617_',
  '_14618_',
  '_14619_',
  '_14620_',
  '_14621_',
  '_14622_',
  '_14623_',
  '_14634_',
  '_14641_',
  '_14645_',
  '_14646_',
  '_14647_',
  '_14648_',
  '_14653_',
  '_14658_',
  '_14660_',
  '_14661_',
  '_14662_',
  '_14663_',
  '_14666_',
  '_14668_',
  '_14671_',
  '_14675_',
  '_14676_',
  '_14677_',
  '_14683_',
  '_14684_',
  '_14686_',
  '_14687_',
  '_14688_',
  '_14689_',
  '_14690_',
  '_14691_',
  '_14692_',
  '_14693_',
  '_14694_',
  '_14695_',
  '_14696_',
  '_14697_',
  '_14698_',
  '_14699_',
  '_14700_',
  '_14701_',
  '_14702_',
  '_14703_',
  '_14704_',
  '_14706_',
  '_14707_',
  '_14710_',
  '_14711_',
  '_14712_',
  '_14713_',
  '_14714_',
  '_14715_',
  '_14716_',
  '_14717_',
  '_14718_',
  '_14719_',
  '_14720_',
  '_14721_',
  '_14722_',
  '_14723_',
  '_14725_',
  '_14726_',
  '_14727_',
  '_14728_',
  '_14729_',
  '_14730_',
  '_14731_',
  '_14732_',
  '_14733_',
  '_14734_',
  '_14735_',
  '_14736_',
  '_14738_',
  '_14739_',
  '_14740_',
  '_14741_',
  '_14742_',
  '_14745_',
  '_14746_',
  '_14747_',
  '_14748_',
  '_14749_',
  '_14750_',
  '_14751_',
  '_14752_',
  '_14753_',
  '_14754_',
  '_14755_',
  '_14756_',
  '_14815_',
  '_14816_',
  '_14818_',
  '_14819_',
  '_14820_',
  '_14821_',
  '_14822_',
  '_14826_',
  '_14827_',
  '_14828_',
  '_14829_',
  '_14830_',
  '_14831_',
  '_14832_',
  '_14833_',
  '_14834_',
  '_14835_',
  '_14836_',
  '_14837_',
  '_14838_',
  '_14839_',
  '_14840_',
  '_14841_',
  '_14842_',
  '_14843_',
  '_14844_',
  '_14845_',
  '_14846_',
  '_14847_',
  '_14848_',
  '_14849_',
  '_14850_',
  '_14851_',
  '_14852_',
  '_14853_',
  '_14854_',
  '_14855_',
  '_14856_',
  '_14857_',
  '_14858_',
  '_14859_',
  '_14860_',
  '_17843_',
  '_17844_',
  '_17848_',
  '_17849_',
  '_17850_',
  '_17851_',
  '_18072_',
  '_18073_',
  '_18074_',
  '_18075_',
  '_18077_',
  '_18078_',
  '_18079_',
  '_18080_',
  '_18081_',
  '_18082_',
  '_18083_',
  '_18084_',
  '_18085_',
  '_18086_',
  '_18087_',
  '_18088_',
  '_18339_',
  '_18340_',
  '_19305_',
  '_19306_',
  'fanout8364',
  'rebuffer1896',
  'rebuffer2537',
  'rebuffer4150',
  'rebuffer4266',
  'rebuffer4268',
  'rebuffer4269',
  'rebuffer4270',
  'rebuffer4430',
  'rebuffer4464',
  'rebuffer4614',
  'rebuffer4661',
  'rebuffer7396',
  'rebuffer8982',
  'rebuffer8983',
  'rebuffer8984',
  'rebuffer8985',
  'rebuffer8986',
  'rebuffer8992',
  'rebuffer8993',
  'rebuffer8995',
  'rebuffer8996',
  'rebuffer9100',
  'u_control.residual_last\[0\]$_DFFE_PP0P_',
  'u_control.residual_last\[1\]$_DFFE_PP0P_',
  'u_control.residual_last\[2\]$_DFFE_PP0P_',
  'u_control.residual_last\[3\]$_DFFE_PP0P_',
  'u_control.residual_last\[4\]$_DFFE_PP0P_',
  'u_control.residual_last\[5\]$_DFFE_PP0P_',
  'u_control.residual_last\[6\]$_DFFE_PP0P_',
  'u_control.residual_last\[7\]$_DFFE_PP0P_',
  'u_control.residual_last\[8\]$_DFFE_PP0P_',
  'u_control.residual_last\[9\]$_DFFE_PP0P_',
  'u_control.residual_limit\[0\]$_DFFE_PP0P_',
  'u_control.residual_limit\[1\]$_DFFE_PP0P_',
  'u_control.residual_limit\[2\]$_DFFE_PP0P_',
  'u_control.residual_limit\[3\]$_DFFE_PP0P_',
  'u_control.residual_limit\[4\]$_DFFE_PP1P_',
  'u_control.residual_live\[0\]$_DFF_PP0_',
  'u_control.residual_live\[1\]$_DFF_PP0_',
  'u_control.residual_live\[2\]$_DFF_PP0_',
  'u_control.residual_live\[3\]$_DFF_PP0_',
  'u_control.residual_live\[4\]$_DFF_PP0_',
  'u_control.residual_live\[5\]$_DFF_PP0_',
  'u_control.residual_live\[6\]$_DFF_PP0_',
  'u_control.residual_live\[7\]$_DFF_PP0_',
  'u_control.residual_live\[8\]$_DFF_PP0_',
  'u_control.residual_live\[9\]$_DFF_PP0_',
  'eco1_clkbuf_leaf_0',
  'eco1_clkbuf_leaf_1',
  'eco1_clkbuf_leaf_2',
  'eco1_clkbuf_leaf_3',
]
# END FROZEN EXCEPTIONS

# GOALS
# Twice the changed cones' own cells in the patched synthesis (494 logic
# cells and 25 flops, the cone comparison's count), covering every added
# cell: logic, clock and repair buffers and diodes.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1038

[[goal]]
figure = "nets_rerouted"

# FAULTS IN THE NEW LOGIC
# Each changes one line of the RTL patch, and the copy is made again.
[[fault]]
patch = "tests/cases/eco_fault_compare_at_limit.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_last_result_missed.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_live_kept.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_clear_ignored.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_fields_swapped.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/cases/eco_fault_count_unmapped.patch"
build = "make eco-sources"
fails = "bench"
