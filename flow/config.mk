FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# DESIGN
# Each level's configuration (flow/LEVEL/config.mk) names its design, outline and macro plan, and
# includes this file. flow.mk passes the level's netlist.
export PLATFORM  = asap7
export NUM_CORES = 8

# Placement must still see FOOTPRINT_TCL, or it places the pins a second time.
export KEEP_VARS = 1

# CONSTRAINTS
export SDC_FILE ?= $(FLOW_ROOT)/constraints/sru_func.sdc

# LIBRARIES
# LVT comes first, so flops, taps and clock buffers are taken from it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export SRAM_NAMES = fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Only the timing views are written at the typical corner.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform overwrites DONT_USE_CELLS, so flow.mk passes this list on make's command line.
# DFFHQx4 has no scan twin, and the negative-edge scan flops are never wanted.
export SRU_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDFL* ICG*

# FLOORPLAN
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/floorplan.tcl
export SRU_PIN_TABLE = $(FLOW_ROOT)/flow/pins.txt

export HOLD_ROOM_BUFFERS = 5
export HOLD_ROOM_FILL    = 0.5
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# POWER GRID
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl

# SCAN
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl
export PRE_RESIZE_TCL               = $(FLOW_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS                  = 8
export SCAN_EXCLUDE                 = *u_core_rst* *u_axi_rst*
export SCAN_ASYNC_PORTS             = rst_n axi_rst_n
export SCAN_CHAIN_FILE              = $(WORK_HOME)/scan_chains.txt

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Groups of spare cells go in after detailed placement, ahead of the clock tree.
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/spares.tcl

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, after the SDC has been read again with the tree built.
export PRE_CTS_TCL            = $(FLOW_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Cells for the delay at the root of axi_clk, the buffer beside each SRAM clock pin and the port
# buffers that cts_post.tcl puts in, the last as the placement's own.
export SRU_CLOCK_DELAY_CELL = BUFx6f_ASAP7_75t_R
export SRU_SRAM_CLOCK_CELL  = BUFx12f_ASAP7_75t_R
export SRU_PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R

# The gate in front of each SRAM drives the macro's 25 fF clock pin alone. The wrapper's ICGx2
# takes about 75 ps to do so at SS and ICGx5 about 46, so cts_post.tcl puts in the stronger one.
export SRU_SRAM_GATE_CELL   = ICGx5_ASAP7_75t_L

# The skew bound is the budget's 25 ps. A slew aim of 70 ps at SS keeps the clock pins under
# 60 ps at TT.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -max_slew 70

# Margins for the repairs after the tree and on the global routes. flow.mk passes them to those
# two stages alone, because the floorplan's own repair would also take the setup margin.
export SRU_HOLD_SLACK_MARGIN  = 5
export SRU_SETUP_SLACK_MARGIN = 10

# ROUTING
# Decaps go in before detailed routing, so that the router sees them.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/decap.tcl

# Fill cells close the gaps after routing. Each threshold voltage needs its own, to match the
# implant of its neighbours. The platform adds to FILL_CELLS, so flow.mk passes this list on
# make's command line.
export SRU_FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ECO
# Endpoints under these slacks (ps) are repaired, in each mode.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN  = 0

# Skew (ps) between the clk and axi_clk pins that the crossing paths must take in hold: the 25 ps
# that the integration notes allow, and 2 ps for the difference between the flow's extraction and
# sign-off's. flow.mk passes it to the crossing pass alone.
export SRU_CROSSING_SKEW = 27
