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
export BASE_UTILIZATION    = 44
export BASE_CORE_AREA      = 1.080 1.080 197.154 98.820
export BASE_DIE_AREA       = 0 0 198.234 99.900

# The narrowed revision gives up a full-width strip along the north edge,
# so that the same cells and macros start at 48%. The core keeps its width
# and south edge, and its height becomes 44/48 of the base's:
#   97.740 x 44 / 48 = 89.595 um, or 331.8 rows, rounded to 332 rows
#   core 196.074 x 89.640 um = 17576.1 um2, aspect 2.187
#   starting utilization 8431.8 / 17576.1 = 47.97%
#   die 198.234 x 91.800 um = 18197.9 um2, a strip of 8.1 um given up
# West and east pins keep the base's positions, which lie below the
# strip line at 1.080 + 97.740 x 44 / 48 = 90.675 um.
export NARROW_UTILIZATION  = 48

ifneq ($(filter narrow narrow_900 narrow_900_power narrow_900_fix,$(FLOW_VARIANT)),)
export OUTLINE_UTILIZATION = $(NARROW_UTILIZATION)
export OUTLINE_ASPECT      = 2.19
export CORE_AREA           = 1.080 1.080 197.154 90.720
export DIE_AREA            = 0 0 198.234 91.800
else
export OUTLINE_UTILIZATION = $(BASE_UTILIZATION)
export OUTLINE_ASPECT      = 2.0
export CORE_AREA           = $(BASE_CORE_AREA)
export DIE_AREA            = $(BASE_DIE_AREA)
endif

# Regions
#
# Each copy owns a band that stops 3 um short of the die edges. The gap
# between the bands is rounded up to whole rows and an even split, which
# gives 10.8 um for the 10 um separation rule.
export REGION_EDGE_MARGIN  = 3.0
export REGION_GAP          = 10.5

# The wakeup-select loop of each copy is fenced in the middle of its band,
# over the wakeup pins, so that the loop stays short and the south tags
# reach the entry array directly. The issue pipeline, whose tag select
# reads every entry, shares the fence: outside it, the select stood west of
# the fence edge, and the tag wires through that edge ran M2 one track over
# its capacity there. The fence is sized from the synthesized area of these
# units at LOOP_DENSITY, and stops LOOP_WEST_RESERVE from the west end of
# the band, which holds the dispatch registers. That gives 0.55 in the
# base revision and 0.61 in the narrowed one.
export LOOP_UNITS          = u_entry_array u_age_matrix g_select u_allocator u_issue_pipeline
export LOOP_DENSITY        = 0.48
export LOOP_WEST_RESERVE   = 13.4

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
# Chains run along strips of 20 rows. Inside cells of 4 um along a strip
# the flops are grouped by clock net, which cut the hops between clock
# nets from 2260 to 1302 for 7% more chain length.
export SCAN_ORDER_CELL     = 4.0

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
# of flavor swaps stays only if setup keeps 5 ps and hold 10 ps
export ECO_SKEW_MARGIN     = 3
export ECO_PASSES          = 5
export ECO_SETUP_MARGIN    = 5
export ECO_HOLD_MARGIN     = 10

# Hold repair on the routed wires (hold_eco.tcl): where hold is below 13 ps
# after the balance, delay buffers go in with every other cell locked, and
# only their nets are routed again. Sign-off keeps 10 ps, and the flow's
# timing has read up to 2 ps above sign-off's.
export ECO_HOLD_REPAIR_MARGIN = 13

# Repair after the tree
#
# Hold is repaired to 20 ps beyond the 8 ps uncertainty. Sign-off keeps
# 10 ps, and detailed routing took about 8 ps from the estimate in the
# first full pass, because it moves the clock arrivals.
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 20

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

# An input whose cells lie over 20 um from its pin gets a buffer beside
# the pin, so that the port's own wire stays short in the timing views.
# The clocks have their trees and scan_enable its own buffer tree.
export PORT_BUFFER_DISTANCE = 20
export PORT_BUFFER_CELL    = BUFx4_ASAP7_75t_R
export PORT_BUFFER_SKIP    = clk fault_clk scan_enable

# 900 MHz grade
#
# The grade keeps both dies of release 1.0 and is laid out from its own
# netlist, synthesized at 1111 ps: 6886.7 um2 of standard cells and the
# same 1634.3 um2 of macros, 8521.0 um2 together. That starts the base core
# (19163.7 um2) at 44.46% and the narrowed core (17576.1 um2) at 48.48%.
ifneq ($(filter base_900 narrow_900 %_900_power %_900_fix,$(FLOW_VARIANT)),)
export OUTLINE_CELL_AREA   = 6886.7
ifeq ($(FLOW_VARIANT),narrow_900)
export OUTLINE_UTILIZATION = 48.48
else
export OUTLINE_UTILIZATION = 44.46
endif

# Spare cells stand in every region from the floorplan on, so that the
# tree builder and the stitcher put each copy's spare flops on its own
# branch and chains
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)spares.tcl

# Repair setup to 30 ps beyond the limit, at the tree and on global routes.
# At a margin of 0 the global-route repair stopped once the block was met
# and left the south tag trees weak.
export SETUP_SLACK_MARGIN  = 30
endif

# Release 1.3: the grade with gated payload macro clocks
#
# The same dies, floorplan scripts, pins and spare rule as the grade, from
# the netlist of the patched RTL, synthesized at 1111 ps: 6964.0 um2 of
# standard cells and 1634.3 um2 of macros, 8598.3 um2 together. That starts
# the base core (19163.7 um2) at 44.87% and the narrowed core (17576.1 um2)
# at 48.92%.
ifneq ($(filter %_900_power %_900_fix,$(FLOW_VARIANT)),)
export OUTLINE_CELL_AREA   = 6964.0
ifeq ($(FLOW_VARIANT),narrow_900_power)
export OUTLINE_UTILIZATION = 48.92
else
export OUTLINE_UTILIZATION = 44.87
endif

# Each port's bank of each copy clocks its macros through a gate of the
# wrapper's strongest cell, which the tree's threshold voltage makes about
# as fast as the BUFx12f that clocks a macro in the grade
export CTS_MACRO_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export CTS_MACRO_GATE_LEVELS = 3

# Placement buffers the nets over 90 um after its setup repair, which left
# placed timing 25 to 166 ps short in the grade's layouts. Setup is
# repaired again after that buffering, to the margin of the later stages.
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)place_repair.tcl
export PLACE_SETUP_MARGIN  = 30

# The same buffering follows the repair after the clock tree, where it
# left the first layout's tree stage at -31.6 ps from +48.5 ps. There the
# long nets are buffered ahead of the repair.
export CTS_BUFFER_FIRST    = 1
endif

# Release 1.4: release 1.3 with its register-interface fixes
#
# Release 1.3's settings, from the netlist of the fixed RTL, synthesized at
# 1111 ps: 6901.2 um2 of standard cells and 1634.3 um2 of macros, 8535.5
# um2 together. That starts the base core (19163.7 um2) at 44.54% and the
# narrowed core (17576.1 um2) at 48.56%.
ifneq ($(filter %_900_fix,$(FLOW_VARIANT)),)
export OUTLINE_CELL_AREA   = 6901.2
ifeq ($(FLOW_VARIANT),narrow_900_fix)
export OUTLINE_UTILIZATION = 48.56
else
export OUTLINE_UTILIZATION = 44.54
endif
endif
