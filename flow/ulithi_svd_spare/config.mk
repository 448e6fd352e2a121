# ------------------------------------------------------------------------------
# config.mk
# Release 1.4 top settings, 1.3 with spare cells
# ------------------------------------------------------------------------------

# Every setting of the 1.3 top stands, with the 1.4 netlist and constraints
# and the 1.4 slice
SPARE_BUILD                := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../build)

include $(dir $(lastword $(MAKEFILE_LIST)))../ulithi_svd_fast/config.mk

TOP_BUILD                  := $(SPARE_BUILD)/ulithi_svd_spare
export SLICE_VIEWS          = $(SPARE_BUILD)/svd_slice_spare/views
export SDC_FILE             = $(SPARE_BUILD)/spare/src/constraints/ulithi_svd_flow.sdc
export TOP_SDC              = $(SDC_FILE)
export TOP_MODE_SDC_DIR     = $(SPARE_BUILD)/spare/src/constraints
export ADDITIONAL_GDS       = $(SPARE_BUILD)/svd_slice_spare/final/svd_slice.gds

# ------------------------------------------------------------------------------
# Revision tie cells and spare cells
# ------------------------------------------------------------------------------

# The revision tie cells are kept from the tie fanout repair, which would
# replace them with new cells beside their loads
export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/ulithi_svd_spare/floorplan.tcl
export TOP_FLOORPLAN_TCL    = $(TOP_SCRIPTS)/floorplan.tcl

# Spare clusters as in the slice. A reach of 18 um gives some 1.4% of the
# top's cells, where 24 um gave 0.9%, and 3 um keeps them clear of the
# channels and macros. Each of the four metal revision bits gets its pair.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl
export SPARE_REACH_UM        = 18.0
export SPARE_HALO_UM         = 3.0
export SPARE_REVISION_PAIRS  = 4
