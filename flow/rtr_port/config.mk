export DESIGN_NAME = rtr_port
export DESIGN_NICKNAME = rtr_port
export PLATFORM = asap7

PORT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PORT_PROJECT := $(abspath $(PORT_FLOW_DIR)/../..)

# inputs
export SYNTH_NETLIST_FILES ?= $(PORT_PROJECT)/build/synth/port/synth.v
export SDC_FILE = $(PORT_PROJECT)/constraints/rtr_port.func.sdc
export PORT_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SKIP_REPORT_METRICS = 1

# floorplan
# The height is the top's row pitch less its channel. The width comes from outline.tcl,
# which sizes the core to the utilization target from the synthesized area, and the
# file that it writes is committed at RTL freeze.
export PORT_HEIGHT = 111.24
export PORT_MARGIN = 1.08
export PORT_UTILIZATION = 0.62
PORT_OUTLINE ?= $(PORT_PROJECT)/build/flow_port/outline.mk
-include $(PORT_OUTLINE)
export FOOTPRINT_TCL = $(PORT_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PORT_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PORT_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PORT_FLOW_DIR)/pdn.tcl
# The SRAM row stands on the highest multiple of 2.16 um (rows and M4 tracks) below the
# core's top, so that the macros' M4 pins sit on tracks.
export PORT_SRAM_ROW_Y = 75.6
export PORT_SRAM_ORIENTATIONS = MY R0 MY R0 MY R0
export PORT_SRAM_CHANNEL = 12.0
export PORT_SRAM_PIN_KEEPOUT = 0.1
export PORT_XI_FENCE_WIDTH = 5.4
export PORT_XI_FENCE_MARGIN = 1.08
# The clock pin clears the PLL keep-out beside the NIC copies.
export PORT_CLOCK_PIN_Y = 90.0
export PORT_STRAP_PITCH = 5.4
# The M5 straps stand closer than the M6 pins, so that the rails between them keep the drop
# within 1%, which the earlier pitch of 5.4 um met with 0.004 points to spare.
export PORT_M5_STRAP_PITCH = 3.6
export PORT_M6_STRAP_WIDTH = 0.288
export PORT_M6_STRAP_SPACING = 0.096
export PORT_M6_STRAP_OFFSET = 0.513
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export REMOVE_ABC_BUFFERS = 1

# placement
# Pins are fixed in the floorplan, so the first global placement is the timing-driven
# one, and the chains are stitched after it.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PORT_FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_PORT = 2
export PORT_SCAN_BAND = 2.16
export TNS_END_PERCENT = 100

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PORT_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(PORT_FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PORT_SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export PORT_SRAM_CLOCK_OFFSET = 1.62
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 15

# routing
export MIN_CLK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
# After the repair at global route, grt_post.tcl takes the cells of paths under
# PORT_LATE_SLACK (slow corner, ps) to SLVT and pads ends under PORT_HOLD_SLACK (fast
# corner) with buffers where the slow corner keeps PORT_HOLD_ROOM.
export POST_GLOBAL_ROUTE_TCL = $(PORT_FLOW_DIR)/grt_post.tcl
export PORT_LATE_SLACK = 10
export PORT_HOLD_SLACK = 12
export PORT_HOLD_ROOM = 32
export PORT_HOLD_BUFFER = BUFx2_ASAP7_75t_SL

# finishing
export GDS_ALLOW_EMPTY = fakeregfile_128x64
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# eco
# Margins of the routed ECO (make eco-port) in ps. The hold margin covers the 4 to 6 ps by which
# the flat timing of the top reads hold inside the partition worse than the partition's own.
export ECO_SDC = $(SDC_FILE)
export ECO_SHIFT_SDC = $(PORT_PROJECT)/constraints/rtr_port.shift.sdc
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN = 6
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
# the list's excess, since sign-off's extraction reads transitions above this timing's.
export ECO_SLEW_ROOM = 16
# A listed net that sizing its driver leaves over its aim gets a buffer beside the driver for
# each group of its listed pins, pins within this many um grouped.
export ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_R
export ECO_SLEW_CLUSTER = 40
export ECO_SLEW_MARGIN =
# Registers taken out of their scan chains on the routed layout: none in the partition.
export ECO_SCAN_BYPASS =
# Tie cell that holds the scan enable of such a register low.
export ECO_SCAN_TIE = TIELOx1_ASAP7_75t_R
