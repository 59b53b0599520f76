FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = jst
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/jst.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES AND CORNERS
# LVT first, so taps, fill and hold buffers come from the flavour that the
# datapath is built in. The netlist may hold all three flavours.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeregfile_32x46 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns its own list after this file is read. DFFHQx4 has no
# scan twin, and SDF and ICG cells are only placed by the scan swap and the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/notch.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export OUTLINE_UTILIZATION = 0.53
export OUTLINE_UTILIZATION_TOLERANCE = 0.01
export OUTLINE_ASPECT = 1.5

# The outline froze with the RTL at the height that 53% gave release 1.0's
# netlist (W 158.76 um, H 105.84 um), and later netlists keep it.
export OUTLINE_HEIGHT = 105.84
export OUTLINE_MARGIN = 1.08

# SCAN SWAP AND MACROS
export PRE_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_CHANNEL = 10.8
export MACRO_PIN_CHANNEL_MIN = 5.0
export LANE_BUFFER_CHANNEL = 8.64

# Centres of the lane pin groups, as shares of the notch face from the west
# die edge (lanes 0 and 1) or from the south die edge (lanes 2 and 3).
export LANE_PIN_CENTERS = 0.22 0.53 0.72 0.28
export LANE_PIN_PITCH = 0.384

# The core, ring and scan pins start at this share of W on the north edge,
# east of the macro row.
export NORTH_PIN_START = 0.6

# TAPS AND POWER GRID
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lane_zones.tcl
export LANE_ZONE_REACH = 6.0
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# SCAN CHAINS
# SCAN_BUFFER_CELL drives each scan_out from the last flop of its chain.
export SCAN_CHAINS = 16
export SCAN_CHAIN_LIMIT = 1000
export SCAN_BUFFER_CELL = BUFx4_ASAP7_75t_L

# ROUTING LAYERS
# MIN_CLK_ROUTING_LAYER holds the clock trunks, the nets that reach no register
# or macro pin, to M5 and above.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5

# CLOCK TREE
# The SDC is read again once the tree stands, so that port budgets count from
# the registers' mean arrival. SDC_FILE is gone by then, so the hook takes the
# path under a name of its own.
export FLOW_CONSTRAINTS := $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_SL
export CTS_MACRO_BUF = BUFx8_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_ROOT_BUF) $(CTS_LIMITS)

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/overflow.tcl

# TIMING REPAIR
# Margins in ps, at both corners.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# Slew and capacitance are repaired to 85% of their limits. The extracted
# routes of layout L9 put 13 repair buffers' inputs at 0.349 ns against the
# 0.32 ns limit at SS, about 10% over the estimate that repair had used.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# FINAL REPORT
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export SKIP_REPORT_METRICS = 1
