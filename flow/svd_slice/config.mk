# ------------------------------------------------------------------------------
# config.mk
# Rotation slice settings for OpenROAD-flow-scripts
# ------------------------------------------------------------------------------

export PLATFORM                      = asap7
export DESIGN_NAME                   = svd_slice
export DESIGN_NICKNAME               = svd_slice
export SLICE_FLOW                    = flow/svd_slice

# ------------------------------------------------------------------------------
# Netlist, constraints and libraries
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES           = build/svd_slice/synth/svd_slice.v
export SDC_FILE                      = constraints/svd_slice_flow.sdc
export SLICE_SDC                     = constraints/svd_slice_flow.sdc

export ASAP7_USE_VT                  = LVT SLVT
export CORNER                        = WC
export ADDITIONAL_LEFS               = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS               = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Both corners in every step, each with the register file's typical view
export CORNERS                       = slow fast
export SLOW_LIB_FILES                = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform overwrites this list, hence the override. Flops without a scan
# twin and latches stay out of repair, and scan flops and clock gates come only
# from the scan swap and the RTL.
override export DONT_USE_CELLS        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                        DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export SLICE_UTILIZATION             = 53
export PRE_FLOORPLAN_TCL             = $(SLICE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL            = $(SLICE_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS                = $(SLICE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL           = $(SLICE_FLOW)/macros.tcl
export PDN_TCL                       = $(SLICE_FLOW)/pdn.tcl

export MACRO_PLACE_HALO              = 2 2
export MACRO_ROWS_HALO_X             = 2
export MACRO_ROWS_HALO_Y             = 2

export MIN_ROUTING_LAYER             = M2
export MAX_ROUTING_LAYER             = M6

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# Port budgets follow the tree, so the SDC is read again after it
export SKIP_CTS_REPAIR_TIMING        = 1
export PRE_CTS_TCL                   = $(SLICE_FLOW)/cts_setup.tcl
export POST_CTS_TCL                  = $(SLICE_FLOW)/cts.tcl
export HOLD_SLACK_MARGIN             = 10
export SETUP_SLACK_MARGIN            = 0
export TNS_END_PERCENT               = 100

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export FASTROUTE_TCL                 = $(SLICE_FLOW)/route.tcl

# The kit's technology LEF has no antenna rules, so there is nothing to repair
export SKIP_ANTENNA_REPAIR           = 1
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# The kit's register files have no layout, so the GDS merge leaves them as
# empty cells
export GDS_ALLOW_EMPTY               = fake.*

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each view's session loads one corner, given as CORNERS = slow, fast or
# typical, and the typical one takes these
export TYPICAL_LIB_FILES             = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
