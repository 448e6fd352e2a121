# ------------------------------------------------------------------------------
# config.mk
# Top settings for OpenROAD-flow-scripts
# ------------------------------------------------------------------------------

export PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_SCRIPTS  := $(PROJECT_DIR)/flow/ulithi_svd
TOP_BUILD           ?= $(PROJECT_DIR)/build/ulithi_svd
export SLICE_VIEWS  ?= $(PROJECT_DIR)/build/svd_slice/views

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM             = asap7
export DESIGN_NAME          = ulithi_svd
export DESIGN_NICKNAME      = ulithi_svd

export SYNTH_NETLIST_FILES  = $(TOP_BUILD)/synth/ulithi_svd.v
export SDC_FILE             = $(PROJECT_DIR)/constraints/ulithi_svd_flow.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT         = LVT SLVT
export CORNER               = WC
export CORNERS              = slow fast

REGFILE_LIB                 = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS      = $(SLICE_VIEWS)/svd_slice.lef \
                              $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS      = $(SLICE_VIEWS)/svd_slice_slow.lib $(REGFILE_LIB)
export SLOW_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/svd_slice_slow.lib $(REGFILE_LIB)
export FAST_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/svd_slice_fast.lib $(REGFILE_LIB)

# The kit's register file has no layout
export GDS_ALLOW_EMPTY      = fake.*

# The platform overwrites this list, hence the override. Flops without a scan
# twin and latches stay out of repair, and scan flops and clock gates come only
# from the scan swap and the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL    = $(TOP_SCRIPTS)/floorplan.tcl
export IO_CONSTRAINTS       = $(TOP_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_SCRIPTS)/channels.tcl
export PDN_TCL              = $(TOP_SCRIPTS)/pdn.tcl

# The slice's scan swap serves the top too
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/svd_slice/scan_swap.tcl

export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY        = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/scan.tcl
export TNS_END_PERCENT      = 100
export SKIP_REPORT_METRICS  = 1

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# Port budgets follow the tree, so the SDC is read again after it
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL          = $(TOP_SCRIPTS)/cts_setup.tcl
export POST_CTS_TCL         = $(TOP_SCRIPTS)/cts.tcl
export TOP_SDC              = $(PROJECT_DIR)/constraints/ulithi_svd_flow.sdc
export HOLD_SLACK_MARGIN    = 10
export SETUP_SLACK_MARGIN   = 0

# Bounds that stop the stage, in ps: spread of the top's flop clock pins, and
# offset of the slices' latest flops from the top's mean flop arrival
export TOP_FLOP_SPREAD_PS   = 40
export TOP_SLICE_OFFSET_PS  = 30

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export FASTROUTE_TCL        = $(TOP_SCRIPTS)/route.tcl

# The kit's technology LEF has no antenna rules, so there is nothing to repair
export SKIP_ANTENNA_REPAIR  = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ------------------------------------------------------------------------------
# Final report and GDS
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/layer_rc.tcl

# The slices' cells come from their own signed-off GDS
export ADDITIONAL_GDS       = $(PROJECT_DIR)/build/svd_slice/final/svd_slice.gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each view's session loads one corner, given as CORNERS = slow, fast or
# typical, and the typical one takes these
export TYPICAL_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/svd_slice_typical.lib $(REGFILE_LIB)
