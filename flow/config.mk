# ----------------------------------------------------------------------------
# config.mk  OpenROAD-flow-scripts settings for kildare_tlb
# ----------------------------------------------------------------------------

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# ---------------------------------------------------------------- design
export PLATFORM      = asap7
export DESIGN_NAME   = kildare_tlb
export VERILOG_FILES ?= $(REPO_DIR)/rtl/kildare_tlb_pkg.sv \
                        $(filter-out %/kildare_tlb_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export SDC_FILE      = $(FLOW_DIR)/constraints/kildare_tlb_func.sdc
export NUM_CORES     = 8

MACRO_MASTERS = fakeram7_256x34 fakeram7_256x32 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ---------------------------------------------------------------- corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_AREA           = 0

# The platform assigns DONT_USE_CELLS rather than appending to it, so the
# top-level Makefile passes the whole list, DFFHQx4 (no scan twin) included,
# on make's command line.

# ---------------------------------------------------------------- floorplan
-include $(WORK_HOME)/floorplan.mk

export PLACE_SITE          = asap7sc7p5t
export MACRO_ROWS_HALO_X   = 0.6
export MACRO_ROWS_HALO_Y   = 1.0
export MAX_ROUTING_LAYER   = M7
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_replace.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/scripts/place_pins.tcl
export PIN_ORDER_FILE      = $(FLOW_DIR)/pins/kildare_tlb.pins
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/pdn_mesh.tcl

# ---------------------------------------------------------------- placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/global_place_post.tcl
export SCAN_CHAIN_REPORT      = $(REPORTS_DIR)/scan_chains.txt

# ---------------------------------------------------------------- cts
# The tree is built from the flops' own flavour. Timing is repaired after the
# macro clock pins have joined the tree and the flow SDC has been read again.
# Leaf clusters of up to 16 sinks within 30 um. Run be-5 built its tree with
# 30 sinks within 50 um, which trials at the tree stage had favoured (flop
# arrival spread 96 against 103 ps at SS, 56 fewer hold buffers), and its
# routed leaf nets broke the clock slew limit at TT on 67 flop clock pins
# (91.2 ps against 60).
export CTS_ARGS               = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                -root_buf BUFx24_ASAP7_75t_L \
                                -sink_clustering_enable \
                                -sink_clustering_size 16 \
                                -sink_clustering_max_diameter 30 \
                                -dont_use_dummy_load \
                                -repair_clock_nets
# A leaf whose worst sink slew, estimated at SS with the platform's clock
# wire model, exceeds CTS_LEAF_SLEW_PS is split at the same tree level into
# groups of at most CTS_LEAF_SPAN_UM half-perimeter; clock_stages.tcl gives
# the reason.
export CTS_LEAF_SLEW_PS       = 35
export CTS_LEAF_SPAN_UM       = 30
export CTS_LEAF_TRUNK_BUFFER  = BUFx12_ASAP7_75t_L
# Leaf balance after the slew bound: a leaf whose flops arrive more than
# CTS_BALANCE_EARLY_PS before the clk flops' mean at SS gets a delay buffer
# in front of its leaf buffer, and one more than CTS_BALANCE_LATE_PS after it
# is counted, for CTS_BALANCE_ROUNDS rounds (clock_stages.tcl).
export CTS_BALANCE_ROUNDS     = 3
export CTS_BALANCE_EARLY_PS   = 20
export CTS_BALANCE_LATE_PS    = 30
export CTS_BALANCE_BUFFER     = BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = $(FLOW_DIR)/constraints/kildare_tlb_flow.sdc

# Repair margins at the tree and at global route, from the steps measured
# between global route and the extracted routed design of run be-4 (setup
# -16.6 ps, hold -10.7 ps, slew +8%); the specification derives them.
export SETUP_SLACK_MARGIN     = 17
export HOLD_SLACK_MARGIN      = 11
export SLEW_MARGIN            = 20

# The stage figures come from the hooks' own reports, so the stock metrics,
# which take minutes a stage at this size, are left out.
export SKIP_REPORT_METRICS    = 1

# ---------------------------------------------------------------- route
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/global_route_post.tcl
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/scripts/detail_route_pre.tcl

# In run be-3 the router was down to 7 violations after seven passes and each
# later pass took 5 to 7 minutes; the stock limit of 64 passes would spend
# hours on the last few. Sixteen passes end the stage, and the scripted ECO
# stage after routing mends what is left.
export DETAILED_ROUTE_END_ITERATION = 16

# ---------------------------------------------------------------- eco
# Timing repair on the routed and extracted database: Vt swaps for setup,
# then swaps to a slower flavour for hold, both of which keep every wire,
# then, only where hold is still missed, hold buffers routed incrementally. On run be-4 the swaps took setup at SS from -22.0 to +5.2 ps
# with 40 cells. On be-5 the hold step's route did not come clean: its first
# pass alone reworked the whole design.
export ECO_REPAIR       = 1

# Repair targets on the extracted routed database, room for the step from
# the flow's extraction to sign-off's: setup to 5 ps beyond the SDC's
# uncertainty, and hold to 10 ps, since in run be-5 sign-off read the scan
# input paths' hold 8.6 ps below the flow (+4.1 against -4.5 ps at FF).
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 10

# Hold slack below which the hold step runs at all. In run be-5 sign-off's
# hold misses were three scan input paths, whose repair now keeps 10 ps more
# from the tree on (flow SDC).
export ECO_HOLD_GATE    = 0

# The specification's limit on the SLVT share of standard cells, in percent.
export ECO_SLVT_SHARE   = 35

# Leakage recovery ahead of the setup swaps (route_eco.tcl): setup slack at
# SS that a cell must keep to go from SL to L, and from L to R, the rounds
# in which swaps on paths below the margins are undone, and the output slew
# at SS above which a cell keeps its flavour.
export ECO_POWER_SL_PS  = 40
export ECO_POWER_L_PS   = 80
export ECO_POWER_ROUNDS = 3
export ECO_POWER_SLEW_PS = 150

# The router's passes after hold buffers. Its first pass covers the whole
# design however few nets changed: in be-19's first ECO stage the first four
# passes ended at 2,488, 2,454, 3,947 and 3,907 violations, so the limit is
# the router's own default, and the route runs until it is clean.
export ECO_ROUTE_END_ITERATION = 64

# ---------------------------------------------------------------- final
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/scripts/final_report_pre.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/final_report_post.tcl

# ---------------------------------------------------------------- parity eco
# The router's passes in each round of the parity ECO's route after the
# first, which route the changed nets and their neighbours. On be-9's copy
# the first round's count fell from 1,187 to 20 in eight passes and to 15 in
# sixteen, held from the eleventh. The first round routes the whole design
# with the route stage's passes (Makefile, ECO_PARITY_ROUTE_WHOLE).
export ECO_PARITY_ROUTE_END_ITERATION = 10

# Distance in um from a routed net's guides within which a neighbour's wire
# is routed again in those rounds; 0 fixes every neighbour.
export ECO_PARITY_ROUTE_RIP = 2

# 1: a round that the router leaves clean is also checked by the router's
# checker, in boxes around the routed nets, and its violations on routed
# nets decide the next round (flow/scripts/eco_route.tcl); 0: the router's
# own violations alone decide. On be-18 the router's count was 0 and
# sign-off found one M3 corner spacing, which the checker reports.
export ECO_PARITY_ROUTE_CHECK = 1
