# clock tree
export CTS_CLUSTER_SIZE = 8
# Repeaters every 100 um put a dozen buf_16 stages on the register tree's trunk and
# 2.8 ns of insertion at the slow corner. The tree builder's buffer count steps with small
# moves of the sinks: at 200 um release 1.5's placement took 24 more buffers and one more
# level on the register tree than release 1.4's. Of 200 to 280 um, 250 um gave the fewest
# buffers on the placements of releases 1.5 and 1.6, and as many as 200 um on release 1.4's
# (runs/r34_grade_rebuild.rst).
export CTS_BUF_DISTANCE = 250
# -repair_clock_nets puts a buf_16 on the clk port's 1.49 mm net, which both tree roots then
# share. Left out in release 1.6, the tree stage's placement estimate of that net put
# clkbuf_0_clk (macros and clock gates) 0.28 ns behind the register tree at the fast corner,
# and its hold repair added about 440 delay cells for a skew that extraction does not show.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE)
# The tree builder takes buf_16 for every stage, and on the workload the 1,024 clock
# buffers drew 15.7 mW of the partition's 48.2 mW, two thirds of it in the leaves. A leaf
# drives at most eight nearby registers, which buf_4 does with little slew, so after the
# tree is built every leaf is given this master (flow/common/clock_fanout.tcl). The tree's
# own leaf choice moved the gated and macro branches up to 0.4 ns off the register tree.
export CTS_LEAF_BUFFER = sg13g2_buf_4
# After the fanout split and the leaf sizing, each clock gate's registers are brought to
# within this (ns) of the ungated registers' mean arrival at the slow corner, or within
# half a buffer's step (flow/common/clock_fanout.tcl). Release 1.2's first build, without
# it, had 0.857 ns of skew in the partition and 0.940 ns across the hierarchy.
export CLOCK_BALANCE_TOLERANCE = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
# At 0.05 ns the flow's estimate left hold misses of up to 0.13 ns at sign-off's extraction.
export HOLD_SLACK_MARGIN = 0.1
# A delay cell whose sinks lie further than this (um) is moved next to them
# (flow/common/delay_cells.tcl).
export DELAY_CELL_REACH = 100
# The readout registers sit about 1.1 mm from their east-edge pins, and one port buffer
# drove 305 fF of that wire against its 300 fF limit at sign-off's slow corner, which the
# ECO rounds did not repair. The tree stage's repair puts repeaters on every net longer
# than this (um), as at the top.
export REPAIR_MAX_WIRE_LENGTH = 600

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/rast_channel/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# The kit's deck without credit for a diode joined only through a higher metal read the
# input of a reset-tree buffer (fanout5236/A) at a cumulative ratio of 200.25 against 200 in
# the first release 1.5 build, where the router's checker passed it. Antenna repair in the
# ECO rounds aims this far (percent) below every limit, as at the top
# (flow/common/antenna_margin.tcl).
export ANTENNA_RATIO_MARGIN = 10
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
