# ==============================================================================
# config.mk : flow settings of mondego_dec by stage
# ==============================================================================

MONDEGO_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MONDEGO_VIEWS := $(MONDEGO_ROOT)/build/flow/views
KIT_LIBS      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM          := sky130_sram_1kbyte_1rw1r_32x256_8

export MONDEGO_FLOW := $(MONDEGO_ROOT)/flow/mondego_dec

export DESIGN_NAME     = mondego_dec
export DESIGN_NICKNAME = mondego_dec
export PLATFORM        = sky130hd

export VERILOG_FILES = $(sort $(wildcard $(MONDEGO_ROOT)/rtl/*.v))
export SDC_FILE      = $(MONDEGO_ROOT)/constraints/mondego_dec_flow.sdc
export MONDEGO_SDC   = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The SRAM's Liberty is a run-time copy without the 0.04 ns pin limit, and its
# LEF a copy with gate areas on the inputs so that antenna repair sees them.
export ADDITIONAL_LEFS = $(MONDEGO_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(MONDEGO_VIEWS)/$(SRAM).lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# Repair sees every corner that sign-off times
export CORNERS         = slow typ fast
export SLOW_LIB_FILES  = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export TYP_LIB_FILES   = $(KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Enable flops have no plain scan twin, so enables are built as muxes
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The L outline: the modulator's analog core takes the lower right notch
export DIE_AREA  = 0 0  1100 0  1100 1100  2300 1100  2300 2250  0 2250
export CORE_AREA = 10.12 10.88  1089.28 10.88  1089.28 1112.48  2289.42 1112.48  2289.42 2238.56  10.12 2238.56

export FOOTPRINT_TCL        = $(MONDEGO_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL   = $(MONDEGO_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(MONDEGO_FLOW)/macros.tcl
export TAPCELL_TCL          = $(MONDEGO_FLOW)/tapcell.tcl
export PDN_TCL              = $(MONDEGO_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER    = met1
export MAX_ROUTING_LAYER    = met4
export IO_PLACER_H          = met3
export IO_PLACER_V          = met2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Global routing of the placed design finds no overflow, while the placer's
# own estimate puts a third of the tiles over and inflates cells to no end.
export PLACE_DENSITY          = 0.55
export GPL_ROUTABILITY_DRIVEN = 0

# Timing-driven iterations only reweight nets. Buffers that they insert join no
# region, so the placer pushed them out of the lane regions, far from their nets.
export GPL_KEEP_OVERFLOW      = 0

export PRE_GLOBAL_PLACE_TCL   = $(MONDEGO_FLOW)/guides.tcl
export POST_GLOBAL_PLACE_TCL  = $(MONDEGO_FLOW)/place.tcl
export POST_RESIZE_TCL        = $(MONDEGO_FLOW)/wire_length.tcl
export PRE_DETAIL_PLACE_TCL   = $(MONDEGO_FLOW)/legalize.tcl
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The clock script runs on both sides of the tree builder. Before it, the
# script gives the builder its branch nets through CTS_ARGS.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(MONDEGO_FLOW)/clock.tcl
export POST_CTS_TCL           = $(MONDEGO_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(MONDEGO_FLOW)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MONDEGO_FLOW)/antenna.tcl

# The global route may leave a few overflows to detailed routing, whose
# violations fail the stage. Release 1.0.1's rebuild stopped with 4 gcells
# one track over (GRT-0116), three of them in the channel below lane 2's
# delay bank, at 26% of the resources in use.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(MONDEGO_FLOW)/final.tcl
