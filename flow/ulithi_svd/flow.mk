# ------------------------------------------------------------------------------
# flow.mk
# Top targets beside synth-top and place-top
# ------------------------------------------------------------------------------

.PHONY: report-top check-floorplan

# The top places the slice from its abstract and timing views, and sign-off
# of the placed top reads the typical view too
TOP_FLOW_DEPS += $(SLICE_VIEWS)/svd_slice.lef $(SLICE_LIBS)

# ------------------------------------------------------------------------------
# Placed top
# ------------------------------------------------------------------------------

TOP_MODES     := func mbist shift
TOP_REPORTS   := $(TOP_WORK)/reports/modes

# Timing of the placed top at both corners, by path group in each mode
report-top: $(TOP_DEF)
	for mode in $(TOP_MODES); do \
	    $(TOP_ORFS) run RUN_SCRIPT=flow/ulithi_svd/report.tcl RUN_LOG_NAME_STEM=3_report_$$mode \
	        TOP_STAGE=3_place TOP_MODE=$$mode TOP_REPORTS=$(TOP_REPORTS) \
	        > $(TOP_WORK)/report_$$mode.log 2>&1 || exit 1; \
	done
	cat $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/3_place/$(mode)/summary.txt)

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

check-floorplan: $(SLICE_DEF) $(TOP_DEF)
	openroad -python -exit scripts/check_floorplan.py svd_slice
	openroad -python -exit scripts/check_floorplan.py ulithi_svd
