# Flow settings for sedge_iqm, read by ORFS for synthesis and by the
# project's own stages (flow/*.tcl) through the environment

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = sedge_iqm
export DESIGN_NICKNAME = sedge_iqm
export PLATFORM = asap7

FLOW_VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export VERILOG_FILES = $(FLOW_VERILOG_FILES)

export FLOW_SDC = $(PROJECT_ROOT)/constraints/func.sdc
export SDC_FILE = $(FLOW_SDC)

# Macros
MACRO_MASTERS = fakeram7_2048x39 fakeregfile_32x46 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The fakeregfile has a LEF without a layout, so the GDS merge must accept
# empty cells for every fake macro.
export GDS_ALLOW_EMPTY = fake.*

# Synthesis. Yosys's own Verilog reader rejects parts of the RTL's
# SystemVerilog, so slang reads it.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_arrays.tcl

# DFFHQx4 has no scan twin. The platform assigns DONT_USE_CELLS after this
# file is read, so the list is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan. The outline was sized for 53% starting utilization at an
# aspect of 1.5 and is fixed since RTL freeze.
export FLOORPLAN_UTILIZATION = 0.53
export FLOORPLAN_ASPECT = 1.5
export FLOORPLAN_DIE_WIDTH = 422.820
export FLOORPLAN_DIE_HEIGHT = 281.880
export FLOORPLAN_DIE_MARGIN = 2.16
export NORTH_STRIP_HEIGHT = 15
export SOUTH_STRIP_HEIGHT = 4.32
export MACRO_HALO = 1.0
# State and pointer banks from west to east. None: the state banks, then the
# pointer banks.
export MACRO_BANK_ORDER =
export TAP_DISTANCE = 25
export PIN_ORDER_FILE = $(PROJECT_ROOT)/flow/pin_order.cfg

# Power grid
export POWER_BUMP_PITCH = 50

# Placement
export PLACE_DENSITY = 0.62
export TIE_SEPARATION = 0.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAIN_MAX = 600
export SCAN_LINK_CELL = BUFx2_ASAP7_75t_R
export SETUP_SLACK_MARGIN = 0
# Longest wire that electrical repair leaves without a buffer, in um, at
# placement and global routing. On the fourth route a BUFx3 driving 150 um
# of channel wire gave up to 386 ps of slew in the extraction.
export REPAIR_MAX_WIRE_LENGTH = 100

# Clock tree and repair after it
export MIN_CLOCK_ROUTING_LAYER = M5
export HOLD_SLACK_MARGIN = 15
export CTS_SETUP_MARGIN = 35
export CLOCK_SPINE_STAGES = 3
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_TRIM_CELL = BUFx2_ASAP7_75t_SL
# Leaves of at most 24 sinks within 50 um keep the clock-pin slew under the
# sign-off limit of 60 ps at TT; 30 sinks within 60 um gave 63.5 ps.
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 50
# Latest leaf mean that balancing may aim for at the slow corner, estimated
# from placement with the 5% derate. The second route's latest sinks came out
# 26 ps faster than this estimate, the third route's (the first pbuf stage in
# the north strip) only 14 ps, at 358.8 ps against the 350 ps limit.
export CLOCK_INSERTION_TARGET = 370
# Flops clocked early for useful skew, by name. None: on the third route
# u_dequeue.deq_room, clocked 60.6 ps ahead of its leaf, was the earliest sink
# by 34 ps and alone took the domain's skew to 85.1 ps against 80 ps.
export CLOCK_EARLY_FLOPS =
# Bank drivers clocked late for useful skew, each with its count of delay
# buffers. None at 850 MHz.
export CLOCK_BANK_DELAYS =
# Band flip-flops east of this x (um) clocked from their column's spine. None
# at 850 MHz.
export CLOCK_BAND_TAP_X =

# Bank clocks at global routing. The spines to the state and pointer banks
# (columns 0 to 3) came out 35 to 50 ps faster than their placement estimate
# on the second route, against setup into the banks (worst -8.2 ps, into
# u_state_bank3) while paths out of the state banks kept +49 ps and out of the
# pointer banks over +200 ps. Slack in and out evens out about 10 ps under
# the register sinks' mean, so these drivers are brought there on the global
# routes. The descriptor banks' paths were not read for this and stay as the
# tree left them. On the third route the global routes showed no bank early,
# while the extraction did, so this step added nothing there.
export CLOCK_BANK_DRIVERS = clock_banks0 clock_banks1 clock_banks2 clock_banks3
export CLOCK_BANK_OFFSET = -10
export CLOCK_INSERTION_LIMIT = 350

# Routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Setup fell 38 and 39 ps from global to detailed routing on the first two
# routes, so repair at global routing keeps most of that back.
export GRT_SETUP_MARGIN = 25
export GRT_HOLD_MARGIN = 10
# Extracted slew on long channel nets came out up to 22% over the 320 ps limit
# that electrical repair at global routing had met, so it repairs to 75% of
# it. On the fourth route 18 of those pins stayed over (386 ps), so their
# estimate lies further off and this margin alone does not reach them.
export GRT_SLEW_MARGIN = 25
# Longest wire that electrical repair at global routing leaves without a
# buffer, in um
export GRT_MAX_WIRE_LENGTH = $(REPAIR_MAX_WIRE_LENGTH)
export DETAILED_ROUTE_END_ITERATION = 64

# ECO on the routed design, with extracted parasitics. The second route's
# ECO estimate of its changed nets was 14 ps optimistic against the final
# extraction, so setup takes a margin above that; hold stays small.
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN = 5
export ECO_REPAIR = 1
