# Valemount-DES flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_VIEWS   := $(PROJECT_DIR)/build/flow/kit
SC_LIB_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM        := sky130_sram_2kbyte_1rw1r_32x512_8

# design
export DESIGN_NAME     = valemount_des
export DESIGN_NICKNAME = valemount_des
export PLATFORM        = sky130hd
export SDC_FILE        = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC        = $(SDC_FILE)
export VERILOG_FILES   = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))

# SRAM views with the flow's changes (made by scripts/kit_views.sh)
export ADDITIONAL_LEFS = $(KIT_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(KIT_VIEWS)/$(SRAM).lib

# corners (LIB_FILES is set to the slow list on make's command line, since the platform overwrites it)
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# run
export NUM_CORES          = 8
export SKIP_REPORT_METRICS = 1

# synthesis
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
# Keep every module, so that instance names keep their units (u_lb0/u_sram_even/u_macro).
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 1
export ADDER_MAP_FILE          =
# The codeword delay buffer and the command queue are flop arrays by design.
export SYNTH_MEMORY_MAX_BITS   = 16384
# ABC reads this figure in ps. A target below any reachable delay makes it map for speed.
export ABC_CLOCK_PERIOD_IN_PS  = 1000

# floorplan: the outline (OUTLINE=l or compact), the PHY in the upper right notch
OUTLINE ?= l
export OUTLINE
include $(PROJECT_DIR)/flow/outline_$(OUTLINE).mk
export FOOTPRINT_TCL       = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

# routing layers (met5 carries only the grid)
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/read_buffers.tcl
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_ports.tcl
export SCAN_STITCH_TCL        = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_DIR)/flow/padding.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/place_repair.tcl

# timing repair
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN  = 0.05
export TNS_END_PERCENT    = 100

# clock tree (a later stage: the SDC is read again once the tree is built)
export SKIP_CTS_REPAIR_TIMING = 1
# The trunk hook places the gate bank and the core_clk trunks, then sources padding.tcl itself.
# The tree builder's dummy loads are left out: in rt-6 two of them stood 450 and 750 um from their leaf buffers,
# and the clock pins on those leaf nets read up to 209 ps of slew at tt; the trunk trim does the balancing.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/clock_trunk.tcl
export CTS_ARGS               = -clk_nets {clock_tap_0 clock_tap_1 clock_tap_2 clock_tap_3 clock_tap_4 clock_tap_5 clock_tap_6 clock_tap_7 clock_tap_8 clock_tap_9 clock_tap_10 clock_tap_11 clock_tap_12 clock_tap_13 clock_tap_14 clock_tap_15 clock_tap_16 clock_tap_ungated clock_tap_fwd clock_tap_bc clock_tap_hclk} -apply_ndr none -no_insertion_delay -dont_use_dummy_load
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl

# global route
# The router gets 100 rounds to take out overflow, not 30: on the compact outline with the leaf trees split by
# group (grt-30d) it left four routing cells along the SRAMs' top edges over by one track after 30, and none after 33.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_check.tcl

# finish
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_report.tcl
export ADDITIONAL_GDS       = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
