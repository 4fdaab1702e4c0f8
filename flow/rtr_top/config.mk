export DESIGN_NAME = rtr_top
export DESIGN_NICKNAME = rtr_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT := $(abspath $(TOP_FLOW_DIR)/../..)

# inputs
# The partition's views come from its own flow and the PLL's from views/.
TOP_NETLIST ?= $(TOP_PROJECT)/build/synth/top/synth.v
PORT_VIEWS ?= $(TOP_PROJECT)/build/flow_port/views
PORT_LEF ?= $(PORT_VIEWS)/rtr_port.lef
PORT_LIB_SLOW ?= $(PORT_VIEWS)/rtr_port_ss.lib
PORT_LIB_FAST ?= $(PORT_VIEWS)/rtr_port_ff.lib
PORT_GDS ?= $(PORT_VIEWS)/rtr_port.gds
PLL_LEF ?= $(TOP_PROJECT)/views/netpll.lef
PLL_LIB_SLOW ?= $(TOP_PROJECT)/views/netpll_ss.lib
PLL_LIB_FAST ?= $(TOP_PROJECT)/views/netpll_ff.lib
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_PROJECT)/constraints/rtr_top.func.sdc
export ADDITIONAL_LEFS = $(PORT_LEF) $(PLL_LEF)
export ADDITIONAL_LIBS = $(PORT_LIB_SLOW) $(PLL_LIB_SLOW)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PORT_LIB_SLOW) $(PLL_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PORT_LIB_FAST) $(PLL_LIB_FAST)
export SKIP_REPORT_METRICS = 1
export REMOVE_ABC_BUFFERS = 1
export TOP_AXI_GATE = u_clkrst.u_clkgate.u_icg
export TOP_AXI_DIVIDER = u_clkrst.axi_div$$_DFF_P_

# floorplan
# The die is the plan's 2:3 outline. Partitions stand in two columns of four rows, north to
# south, with at most TOP_CHANNEL_MAX between rows and TOP_LINK_GAP to the die's side
# edges, and the spine takes the rest of the width. The link gaps have rows for the link
# ports' buffers and the hold buffers ahead of the partitions' receive pins.
export DIE_AREA = 0 0 320 480
export CORE_AREA = 1.08 1.08 318.924 478.71
export TOP_PORT_ROWS = u_port_xp/u_port_xn u_port_yp/u_port_yn u_port_zp/u_port_zn u_port_nic0/u_port_nic1
export TOP_MACRO_ORIENTATIONS = u_port_xp=R0 u_port_yp=R0 u_port_zp=R0 u_port_nic0=R0 \
  u_port_xn=MY u_port_yn=MY u_port_zn=MY u_port_nic1=MY u_pll=R0
export TOP_CHANNEL_MAX = 10.0
export TOP_LINK_GAP = 7.344
export TOP_PLL_HALO = 10.0
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_keepout.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Crossbar bands are this tall, and all regions leave a corridor free along both edges
# of the spine.
export TOP_XBAR_BAND = 24.0
export TOP_SPINE_CORRIDOR = 16.0
# The allocator is placed freely: a region at mid-height, between the two middle bands, evened
# the request wires of the north and south rows but lengthened the crossbar's (record of the
# top's closure, runs top-route-13 to top-route-18). A region named in TOP_PLACEMENT_REGIONS
# guides the global placement only.
export TOP_REGIONS = xbar
export TOP_PLACEMENT_REGIONS =
# With 1, cells that stand inside a region after a step join its group, so that legalization
# keeps them there. Left at 0, legalization moves repair buffers and the trunk's cells out of the
# crossbar's bands, which routed with 11 ps better setup than with them kept (top-route-21 against
# top-route-20).
export TOP_JOIN_REGIONS = 0
# The reset synchronizers keep their asynchronous clear, so they stay plain flops.
export TOP_SCAN_EXCLUDE = u_clkrst.u_sync_rst_*

# placement
# The spine's cells fill under a tenth of its rows, and a low density spreads the allocator.
export PLACE_DENSITY = 0.20
export DONT_BUFFER_PORTS = 0
export BUFFER_PORTS_ARGS = -inputs -outputs
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_post.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/port_buffers.tcl
export TOP_SCAN_FIRST_CHAIN = 16
export TOP_SCAN_CHAINS = 2
export TOP_SCAN_BAND = 2.16
export TOP_SCAN_LOCKUP = DLLx1_ASAP7_75t_R
export TOP_SCAN_NOT_LAST = *u_sync_lock.stage?0?*
# Synchronizer stages, which the scan stitching does not move from each other.
export TOP_SYNCHRONIZERS = *u_sync_*

# clock tree
# The trunk and its four row taps are placed by cts_pre.tcl, and the tree builder works below
# the taps, where it balances the spine's registers against the partitions' own latency.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
# Scan flops that the timing repair after the tree and after global routing may size to.
# Synthesis bars every scan flop, so that its flops have scan twins, and the flow keeps that
# list; without these a one-times scan flop drives whatever wire its fanout needs.
export TOP_REPAIR_FLOP_CELLS = SDFHx2_ASAP7_75t_R SDFHx3_ASAP7_75t_R SDFHx4_ASAP7_75t_R
export TOP_SDC = $(SDC_FILE)
export TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
# Delay cells at the foot of the trunk are shared by every row and leave the partitions'
# branches room to reach their target. Those ahead of the AXI tree and the forwarded clocks
# bring them to the core registers' insertion; the AXI tree starts early and is trimmed to
# the core registers' mean after it is built.
export TOP_DELAY_BUFFER = BUFx4_ASAP7_75t_R
export TOP_TRUNK_DELAY_CELLS = 2
# Each partition row has a branch of its own off the trunk's half, with a driver beside each
# partition's pin and TOP_PORT_DELAY_CELLS delay cells ahead of the drivers. The half's
# output stands at about 370 ps and the bare branch brings the pins to about 400 ps at the
# slow corner (late); the partition's timing view gives a clock tree path of 233 to 247 ps
# for their latest registers, so one cell of about 35 ps puts those at 665 to 670 ps,
# against TOP_PORT_INSERTION. With the spine's registers at the same figure, the
# partitions' mean comes some 25 ps ahead of the spine's, which the requests into the
# allocator use.
export TOP_PORT_INSERTION = 660
export TOP_PORT_DELAY_CELLS = 1
export TOP_PORT_INSERTION_TOLERANCE = 25
# Delay cells ahead of each row's tap bring the mean of the row's ungated spine registers to
# this, also as the flow's late arrival at the slow corner.
export TOP_SPINE_INSERTION = 660
export TOP_PORT_CLOCK_PIN = clk
export TOP_PORT_PIN_BUFFER = BUFx12_ASAP7_75t_SL
export TOP_PORT_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
export TOP_PORT_LIB = $(PORT_LIB_SLOW)
# The last delay cell ahead of each spine row's tap is of the kind here that lands nearest.
export TOP_ROW_TRIM_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
export TOP_AXI_DELAY_CELLS = 9
export TOP_AXI_PARTNERS = u_regs.* u_starve.*
export TOP_AXI_OUT_DELAY_CELLS = 15
export TOP_NET_OUT_DELAY_CELLS = 16
# Gated branches are moved up their tree until their latest register is this far under the cap.
export TOP_GATE_TOLERANCE = 10
# Leaves whose registers arrive later than this at the slow corner, late arrival with its
# derate, skip a level of the tree. It is about 625 ps midway between early and late, and
# keeps the gated branches some 15 ps under the 650 ps insertion limit.
export TOP_INSERTION_CAP = 665
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The link and NIC inputs are padded for hold here, in the gap rows, and shift mode reads
# them about 14 ps worse than the functional mode that repair sees.
export HOLD_SLACK_MARGIN = 35
# Routing slows the long crossbar and request wires by up to 80 ps against the estimate at
# the tree, and repair trades any slack above its margin for area, so it aims above zero.
export SETUP_SLACK_MARGIN = 40
# After repair, SLVT cells go back to LVT down to this share (percent of cells), those with
# the most slack first and none with less than this slack (ps).
export TOP_SLVT_TARGET = 29
export TOP_VT_RECOVER_SLACK = 40

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/groute_pre.tcl
export MIN_CLK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Design repair on the global routes buffered some 35,000 nets that run into or past the
# partitions and overflowed, so timing is repaired after the clock tree only.
export SKIP_INCREMENTAL_REPAIR = 1

# finishing
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl
export ADDITIONAL_GDS = $(PORT_GDS)
export GDS_ALLOW_EMPTY = netpll|fakeregfile_128x64

# eco
# Clock buffers and clock gates given another master on the routed layout, ahead of the timing
# ECO (clock_eco.tcl), as NAME=MASTER. A partition reaches its SRAM clocks about 241 ps after its
# pin, so the pins stay under about 409 ps for the 650 ps insertion limit.
# - The delay cells of the NIC and Z rows' branches drive the longest wires to their rows' two pin
#   drivers. BUFx4f (SLVT) in place of BUFx4 keeps those pins within 10 ps of the X and Y rows'
#   and under that figure, and evens the crossbar's paths between the south and north rows.
# - The gated branch of u_regs.node_core[6] to [11] hangs on row 0's long tap wire. The SLVT twins
#   of its two buffers and of its gate, and of the gate of u_regs.node_core[12] to [17], keep the
#   register block under the limit; Vt twins keep their wires, so the tap wire is not routed again.
# Record of the top's clock insertion and flat timing.
export ECO_CLOCK_CELLS = clk_port0_delay0_buf=BUFx4f_ASAP7_75t_SL clk_port1_delay0_buf=BUFx4f_ASAP7_75t_SL \
  clkbuf_1_7__f_clk_row0=BUFx4_ASAP7_75t_SL clockgate$$_2=ICGx1_ASAP7_75t_SL clkbuf_0__05238_=BUFx8_ASAP7_75t_SL \
  clockgate$$_3=ICGx1_ASAP7_75t_SL
# Margins of the routed ECO (make eco-top) in ps. Its timing reads the routed parasitics as
# sign-off extracts them. On the register ends that sign-off listed it read setup 0.4 to 4.6 ps
# worse and hold from 0.4 ps better to 2 ps worse, and the NIC inputs 1.5 ps better in hold.
# the functional mode as sign-off times it, with scan_en held low
export ECO_SDC = $(SDC_FILE) $(TOP_PROJECT)/constraints/rtr_top.func_mode.sdc
export ECO_SHIFT_SDC = $(TOP_PROJECT)/constraints/rtr_top.shift.sdc
# A hold buffer stays only where this timing keeps the setup margin with it. On the NIC inputs
# it read setup 5.6 to 7.3 ps better than sign-off (hold buffers on tx_credit[6] left 4.7 and
# 7.1 ps here, -0.9 and -0.3 ps there, top-eco-33 and top-eco-34), so the margin is 9 ps.
export ECO_SETUP_MARGIN = 9
export ECO_HOLD_MARGIN = 4
# A hold buffer goes only where the slow corner keeps this much setup slack at the end. The
# SLVT buffer gives the most delay at the fast corner for its delay at the slow one.
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_SL
export ECO_HOLD_ROOM = 25
export ECO_SETUP_ROUNDS = 20
export ECO_HOLD_ROUNDS = 6
export ECO_SLVT_LIMIT = 32
# Transition and load limits are repaired with this margin in percent; empty leaves them. At
# the top, repair_design went beyond the few nets over their limit and buffered 9,587 nets, which
# the incremental routing could not route clean, so the setting stays empty there.
# Registers that the ECO may give a stronger or SLVT twin of their own kind, though the flow
# bars them from synthesis and repair (the scan insertion places them).
export ECO_FLOP_CELLS = SDFH*
# A pin that the path list names for its transition is aimed this many ps under the limit beyond
# the list's excess, since sign-off's extraction reads transitions above this timing's. With
# 16 ps the aim of a NIC input listed to size its port buffer lay below any twin's reach, so the
# stage added a buffer beside the driver and lost 8 ps of setup (top-eco-28).
export ECO_SLEW_ROOM = 6
# A listed net that sizing its driver leaves over its aim gets a buffer beside the driver for
# each group of its listed pins, pins within this many um grouped.
export ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_R
export ECO_SLEW_CLUSTER = 40
export ECO_SLEW_MARGIN =
# Registers taken out of their scan chains on the routed layout. The AXI divider, clocked at
# the root about 570 ps ahead of the test clock's mean arrival at the other registers, is last
# in its chain by the stitching and would drive scan_out[17] as a port register; out of the chain
# it toggles in shift as in function, and the clock gate that it enables is held open there.
# Its scan enable is tied low, since scan_en there would make it a port register all the same.
export ECO_SCAN_BYPASS = u_clkrst.axi_div$$_DFF_P_
# Tie cell that holds the scan enable of such a register low.
export ECO_SCAN_TIE = TIELOx1_ASAP7_75t_R
# The supply grid is drawn again on the routed layout with its reinforcement over the partitions
# (dense M8 and M9, an M7 pair over the middle of each partition's supply pins), which sign-off's
# drop analysis needs once the partitions count with their own power; see grid_eco.tcl.
export ECO_GRID_TCL = $(TOP_FLOW_DIR)/grid_eco.tcl
