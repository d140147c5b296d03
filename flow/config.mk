# Kapuas-ISQ place and route settings

export PLATFORM         = asap7
export DESIGN_NAME      = kapuas_isq
export DESIGN_NICKNAME  = kapuas_isq
export FLOW_VARIANT    ?= base

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Netlist and constraints
export SDC_FILE        ?= $(FLOW_SCRIPTS)../build/synth/kapuas_isq.sdc
export VERILOG_FILES    = $(FLOW_SCRIPTS)../build/synth/kapuas_isq.v

# Libraries
export CORNER           = WC
export ASAP7_USE_VT    ?= LVT RVT SLVT
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY  = fake.*

# Outline
#
# The core is sized from the synthesized netlist (48,630 cells) at 44%
# starting utilization, with every cell and macro at its LEF outline:
#   standard cells                        6797.5 um2
#   16 macros of 6.08 x 16.8 um           1634.3 um2
#   core area = 8431.8 / 0.44           19163 um2
#   height = sqrt(19163 / 2) = 97.88, rounded to 362 rows of 0.27 um
#   width = 19163 / 97.74 = 196.06, rounded to 3631 sites of 0.054 um
# That gives a core of 196.074 x 97.740 um (aspect 2.006) at 44.00%, with a
# 1.08 um margin to the die on every side.
export OUTLINE_CELL_AREA   = 6797.5
export OUTLINE_UTILIZATION = 44
export CORE_AREA           = 1.080 1.080 197.154 98.820
export DIE_AREA            = 0 0 198.234 99.900

# The narrowed revision gives up the north strip that takes the core
# height to 44/48 of this one. West and east pins stay south of it.
export NARROW_UTILIZATION  = 48

# Regions
#
# Each copy owns a band that stops 3 um short of the die edges. The gap
# between the bands is rounded up to whole rows and an even split, which
# gives 10.8 um for the 10 um separation rule.
export REGION_EDGE_MARGIN  = 3.0
export REGION_GAP          = 10.5

# The wakeup-select loop of each copy is fenced in the middle of its band,
# over the wakeup pins, so that the loop stays short and the south tags
# reach the entry array directly. The fence is sized from the synthesized
# area of these units at LOOP_DENSITY. At 0.55 the fences placed at 65% and
# reached 72% with the repair buffers, and detailed routing did not close
# at their west end, where the dispatch buses enter. At 0.48 the fences
# reach west to x = 16.5 um, place at 55% and route clean.
export LOOP_UNITS          = u_entry_array u_age_matrix g_select u_allocator
export LOOP_DENSITY        = 0.48

# Floorplan
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)regions.tcl
# Remove the synthesis buffers instead of repairing timing without wires
export REMOVE_ABC_BUFFERS  = 1

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros.tcl
export MACRO_CHANNEL       = 5.4
export MACRO_PLACE_HALO    = 0.54 0.54
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.54

# Taps and power grid
export TAPCELL_TCL         = $(FLOW_SCRIPTS)tapcell.tcl
export TAP_DISTANCE        = 25
export PDN_TCL             = $(FLOW_SCRIPTS)pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)pdn_check.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)layer_rc.tcl

# Scan
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl
export SCAN_CHAINS         = 16

# Placement
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)scan_enable_tree.tcl
export POST_RESIZE_TCL     = $(FLOW_SCRIPTS)buffer_regions.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)repair_regions.tcl

# Routing
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Corners
#
# Placement repairs at the slow corner alone. From the clock tree on, every
# stage loads both corners (flow.mk gives them CORNERS), each with the
# macro's typical view, which the constraints derate by 10%.
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
#
# clk splits at the port into three branches with a head buffer each, so
# that no clock buffer serves both copies. At sign-off a register on a
# port path may clock at most 30 ps from the mean arrival of clk
# (CTS_PORT_WINDOW), so each branch may spread over twice that around a
# common mean, and the tree builder aims at 30 ps. Insertion delay is held
# to 300 ps at the slow corner, because the branches share no buffer and
# the 5% early and late derates cost 10% of it on every path between them,
# which at 300 ps uses up the same 30 ps. SLVT buffers keep the tree short.
export CTS_CLOCK           = clk

export CTS_HEAD_BUFFER     = BUFx12f_ASAP7_75t_SL
export CTS_BUF_LIST        = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_MAX_SKEW        = 30
export CTS_MAX_LATENCY     = 300
export CTS_PORT_WINDOW     = 30
export CTS_NDR             = none
export CTS_WIRE_LAYER      = M5
export CTS_SMALL_CLOCKS    = fault_clk
export CTS_SMALL_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL
export CTS_MACRO_BUFFER    = BUFx12f_ASAP7_75t_SL
export CTS_MACRO_BUFFER_OFFSET = 1.0
export CTS_DELAY_BUFFER    = BUFx2_ASAP7_75t_L
export CTS_MAX_DELAY_BUFFERS = 8

# Clock balance on the routed wires (clock_eco.tcl): the window ends 3 ps
# inside the insertion target and spans the skew target less 3 ps; a set
# of flavor swaps stays only if setup keeps 5 ps and hold 2 ps
export ECO_SKEW_MARGIN     = 3
export ECO_PASSES          = 5
export ECO_SETUP_MARGIN    = 5
export ECO_HOLD_MARGIN     = 2

# Repair after the tree
#
# Hold is repaired to 15 ps beyond the 8 ps uncertainty: routing moves the
# clock arrivals by up to about 10 ps from the placement estimate, and the
# block reads 4 to 6 ps worse in flat timing at the top than alone.
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 15

# Global route
#
# Repair on global routes runs in a hook, which keeps the new buffers in
# their copy's region. The clock nets get no wider spacing (CTS_NDR),
# because the horizontal tracks at the west end are the scarce ones.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)global_route_layers.tcl
export GRT_M2_ADJUSTMENT   = 0.10
export GRT_UPPER_ADJUSTMENT = 0.0
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)global_route_repair.tcl
