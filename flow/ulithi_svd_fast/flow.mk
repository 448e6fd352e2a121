# ------------------------------------------------------------------------------
# flow.mk
# Release 1.3 top, the 1 GHz grade of release 1.2
# ------------------------------------------------------------------------------

.PHONY: synth-top-fast place-top-fast cts-top-fast route-top-fast gds-top-fast \
        views-top-fast equiv-top-fast image-top-fast

FTOP_WORK      := build/ulithi_svd_fast
FTOP_FLOW      := flow/ulithi_svd_fast
FTOP_NETLIST   := $(FTOP_WORK)/synth/ulithi_svd.v
FTOP_RESULTS   := $(FTOP_WORK)/results/asap7/ulithi_svd/base
FTOP_DEF       := $(FTOP_WORK)/placed.def
FTOP_FINAL     := $(FTOP_WORK)/final
FTOP_VIEWS     := $(FTOP_WORK)/views
FTOP_REPORTS   := $(FTOP_WORK)/reports/modes
FTOP_LIBS      := $(foreach corner,$(TOP_CORNERS),$(FTOP_VIEWS)/ulithi_svd_$(corner).lib)
FTOP_ORFS       = $(ORFS) DESIGN_CONFIG=$(FTOP_FLOW)/config.mk WORK_HOME=$(FTOP_WORK)
FTOP_RTL        = $$(ls $(FAST_SRC)/rtl/*.v | sort)
FTOP_SDC       := $(FAST_SRC)/constraints
FSLICE_HANDOFF := $(FSLICE_VIEWS)/svd_slice.lef $(FSLICE_LIBS) $(FSLICE_FINAL)/svd_slice.gds

# Timing of one stage in every mode, in the 1.3 constraints
define ftop_reports
for mode in $(TOP_MODES); do \
    $(FTOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report.tcl RUN_LOG_NAME_STEM=$(1)_report_$$mode \
        TOP_STAGE=$(1) TOP_MODE=$$mode TOP_REPORTS=$(FTOP_REPORTS) \
        > $(FTOP_WORK)/$(1)_report_$$mode.log 2>&1 || exit 1; \
done
! grep -H -E "WARNING STA-0(36[0-9]|45[0-9])|not found" $(FTOP_WORK)/$(1)_report_*.log
cat $(foreach mode,$(TOP_MODES),$(FTOP_REPORTS)/$(1)/$(mode)/summary.txt)
endef

# ------------------------------------------------------------------------------
# Synthesis and placement
# ------------------------------------------------------------------------------

synth-top-fast: $(FTOP_NETLIST)

$(FTOP_NETLIST): $(STAMPS)/ftop_synth.done ;

$(STAMPS)/ftop_synth.done: $(FAST_SRC)/applied $(call content,ftop_synth,$(SYNTH_SCRIPT))
	@mkdir -p $(dir $(FTOP_NETLIST))
	$(SYNTH) $(SYNTH_SCRIPT) ulithi_svd $(FTOP_NETLIST).new $(FTOP_SDC)/ulithi_svd_flow.sdc \
	    $(dir $(FTOP_NETLIST)) $(FTOP_RTL) > $(dir $(FTOP_NETLIST))synth.log 2>&1
	if cmp -s $(FTOP_NETLIST).new $(FTOP_NETLIST); then rm -f $(FTOP_NETLIST).new; \
	else mv -f $(FTOP_NETLIST).new $(FTOP_NETLIST); fi
	touch $@

# The outline and grid are those of 1.0, so the 1.3 sign-off must feed the
# grid from the same bump table, and every pin goes to its 1.1 place
place-top-fast: $(FTOP_DEF)

$(FTOP_DEF): $(FTOP_NETLIST) $(FSLICE_HANDOFF) $(IRQ_FINAL)/ulithi_svd.gds \
    $(call content,ftop_place,$(TOP_PLACE) $(FTOP_FLOW)/config.mk $(GTOP_FLOW)/config.mk $(GTOP_FLOW)/pins.tcl)
	@mkdir -p $(FTOP_RESULTS)
	cp $(FTOP_NETLIST) $(FTOP_RESULTS)/1_2_yosys.v
	cp $(FTOP_SDC)/ulithi_svd_flow.sdc $(FTOP_RESULTS)/1_2_yosys.sdc
	$(FTOP_ORFS) do-1_synth do-floorplan do-place > $(FTOP_WORK)/flow.log 2>&1
	rm -f $(FTOP_RESULTS)/3_place.odb.def $(FTOP_RESULTS)/3_place.odb.v
	$(FTOP_ORFS) 3_place.odb.def 3_place.odb.v >> $(FTOP_WORK)/flow.log 2>&1
	cp $(FTOP_RESULTS)/3_place.odb.v $(FTOP_WORK)/placed.v
	cp $(FTOP_RESULTS)/3_place.odb.def $@
	python3 flow/ulithi_svd/bumps.py $@ > $(FTOP_WORK)/bumps.toml
	awk '/^\[power\]/ {table = 1} table' signoff/ulithi_svd_fast.toml | diff -q - $(FTOP_WORK)/bumps.toml > /dev/null || \
	    { echo "signoff/ulithi_svd_fast.toml: the [power] table differs from $(FTOP_WORK)/bumps.toml of this layout"; exit 1; }
	$(call ftop_reports,3_place)

equiv-top-fast: $(FTOP_FINAL)/ulithi_svd.gds
	EQUIV_HINTS=$(FTOP_WORK)/synth/stages $(EQUIV) ulithi_svd $(FTOP_FINAL)/ulithi_svd.v $(FTOP_WORK)/equiv \
	    $(FTOP_RTL) > $(FTOP_WORK)/equiv.log 2>&1

# ------------------------------------------------------------------------------
# Back end
# ------------------------------------------------------------------------------

cts-top-fast: $(FTOP_RESULTS)/4_cts.odb

$(FTOP_RESULTS)/4_cts.odb: $(FTOP_DEF) \
    $(call content,ftop_cts,$(addprefix $(TOP_FLOW)/,cts_setup.tcl cts.tcl clock_balance.tcl) \
                 $(SLICE_FLOW)/regfile_clock.tcl $(FTOP_FLOW)/cts.tcl $(FTOP_FLOW)/config.mk)
	$(FTOP_ORFS) do-cts > $(FTOP_WORK)/cts.log 2>&1
	$(call ftop_reports,4_cts)

route-top-fast: $(FTOP_RESULTS)/5_route.odb

$(FTOP_RESULTS)/5_route.odb: $(FTOP_RESULTS)/4_cts.odb \
    $(call content,ftop_route,$(TOP_FLOW)/route.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/layer_rc.tcl)
	$(FTOP_ORFS) do-5_1_grt > $(FTOP_WORK)/route.log 2>&1
	$(FTOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc >> $(FTOP_WORK)/route.log 2>&1
	test ! -s $(FTOP_WORK)/reports/asap7/ulithi_svd/base/5_route_drc.rpt
	previous=5_3_fillcell; \
	for round in $(TOP_ECO_ROUNDS); do \
	    IFS=: read -r stage mode setup <<< "$$round"; \
	    $(FTOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=$$stage TOP_ECO_FROM=$$previous \
	        TOP_ECO_TO=$$stage TOP_ECO_SDC=$(FTOP_SDC)/ulithi_svd_$$mode.sdc TOP_ECO_SETUP=$$setup \
	        > $(FTOP_WORK)/$$stage.log 2>&1 || exit 1; \
	    previous=$$stage; \
	done; \
	cp $(FTOP_RESULTS)/$$previous.odb $@
	$(call ftop_reports,5_route)

gds-top-fast: $(FTOP_FINAL)/ulithi_svd.gds

$(FTOP_FINAL)/ulithi_svd.gds: $(FTOP_RESULTS)/5_route.odb $(FSLICE_HANDOFF) $(STAMPS)/gds_stable.sha256
	$(FTOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    > $(FTOP_WORK)/finish.log 2>&1
	mkdir -p $(@D)
	cp $(FTOP_RESULTS)/6_final.def $(@D)/ulithi_svd.def
	cp $(FTOP_RESULTS)/6_final.v $(@D)/ulithi_svd.v
	python3 scripts/gds_stable.py $(FTOP_RESULTS)/6_final.gds $@

# Hand-off views, from the copy's constraints without drivers, derates and
# uncertainty, as for 1.0
views-top-fast: $(FTOP_LIBS) $(FTOP_VIEWS)/ulithi_svd.lef $(FTOP_VIEWS)/ulithi_svd.v

$(FTOP_VIEWS)/ulithi_svd.sdc: $(FAST_SRC)/applied
	mkdir -p $(@D)
	( echo "# Generated by make from the patched constraints/ulithi_svd_common.sdc"; \
	  sed -E '/set_(driving_cell|timing_derate|clock_uncertainty)/d' $(FTOP_SDC)/ulithi_svd_common.sdc ) \
	    > $(@D)/ulithi_svd_common.sdc
	( echo "# Generated by make from the patched constraints/ulithi_svd_flow.sdc"; \
	  sed 's|$(FTOP_SDC)/ulithi_svd_common.sdc|$(@D)/ulithi_svd_common.sdc|' $(FTOP_SDC)/ulithi_svd_flow.sdc ) > $@
	grep -q '^source $(@D)/ulithi_svd_common.sdc' $@
	! grep -E 'set_(driving_cell|timing_derate|clock_uncertainty)' $@ $(@D)/ulithi_svd_common.sdc

# One session for each corner
$(FTOP_LIBS): $(FTOP_VIEWS)/ulithi_svd_%.lib: $(FTOP_FINAL)/ulithi_svd.gds $(FTOP_VIEWS)/ulithi_svd.sdc \
              $(call content,ftop_views,$(TOP_FLOW)/views.tcl)
	$(FTOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* \
	    TOP_VIEWS=$(FTOP_VIEWS) TOP_VIEW_SDC=$(FTOP_VIEWS)/ulithi_svd.sdc \
	    > $(FTOP_WORK)/views_$*.log 2>&1
	test -s $@

$(FTOP_VIEWS)/ulithi_svd.lef $(FTOP_VIEWS)/ulithi_svd.v: $(FTOP_VIEWS)/ulithi_svd_slow.lib
	test -s $@

# ------------------------------------------------------------------------------
# Own checks of release 1.3
# ------------------------------------------------------------------------------

.PHONY: checks-fast flat-timing-fast results-fast

# The same checks as for 1.0, on both 1.3 levels as their sign-off judged
# them, with the 1.3 RTL, bench and constraints
FSLICE_SIGNOFF := build/signoff/svd_slice_fast
FTOP_SIGNOFF   := build/signoff/ulithi_svd_fast
FAST_CHECKS   := build/checks_fast
FAST_CHECK_ARGS = CHECKS=$(FAST_CHECKS) \
                   SLICE_FINAL_V=$(FSLICE_SIGNOFF)/layout/final.v TOP_FINAL_V=$(FTOP_SIGNOFF)/layout/final.v \
                   SLICE_PLACED_V=$(FSLICE_WORK)/placed.v TOP_PLACED_V=$(FTOP_WORK)/placed.v \
                   SLICE_START_V=$(FSLICE_RESULTS)/1_2_yosys.v TOP_START_V=$(FTOP_RESULTS)/1_2_yosys.v \
                   SLICE_FINAL_SPEF=$(FSLICE_SIGNOFF)/parasitics/PROCESS.spef \
                   TOP_FINAL_SPEF=$(FTOP_SIGNOFF)/parasitics/PROCESS.spef \
                   SLICE_LEF=$(FSLICE_VIEWS)/svd_slice.lef \
                   LATENCY_BENCH_LOGS='$(FTOP_SIGNOFF)/bench/run*.log' \
                   CHECK_RTL="$$(ls $(FAST_SRC)/rtl/*.v | sort | tr '\n' ' ')" \
                   CHECK_INCLUDES="-I $(FAST_SRC)/rtl -I $(FAST_SRC)/tb" \
                   CHECK_TB=$(FAST_SRC)/tb/ulithi_svd_tb.sv CHECK_RESET_TB=$(FAST_SRC)/scripts/reset_tb.sv \
                   FLAT_SDC_DIR=$(FAST_SRC)/constraints CHECK_BIST_ARGS="--period 1.000"

checks-fast: $(FAST_SRC)/applied
	$(MAKE) --no-print-directory checks $(FAST_CHECK_ARGS)

flat-timing-fast: $(FAST_SRC)/applied
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final $(FAST_CHECK_ARGS)

# The 1.3 hand-off results, as make results writes those of 1.0
results-fast: $(FAST_SRC)/applied
	$(MAKE) --no-print-directory results FLAT_STAGE=final RESULTS_DIR=results/release_1.3 $(FAST_CHECK_ARGS)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Drawn by KLayout in batch mode from the merged GDS, as for 1.0
image-top-fast: doc/img/ulithi_svd_fast.png

doc/img/ulithi_svd_fast.png: $(FTOP_FINAL)/ulithi_svd.gds $(call content,ftop_image,$(TOP_FLOW)/image.py)
	mkdir -p $(@D)
	rm -f $@
	klayout -zz -rd gds=$(FTOP_FINAL)/ulithi_svd.gds -rd image=$@ \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef" \
	    -r $(TOP_FLOW)/image.py > $(FTOP_WORK)/image.log 2>&1
	test -s $@
	test $$(stat -c %s $@) -lt 307200

# ------------------------------------------------------------------------------
# Floorplan and released layouts
# ------------------------------------------------------------------------------

.PHONY: check-floorplan-fast

# Both 1.3 levels against the floorplan and scan targets, with the 1.0
# settings that their own include
check-floorplan-fast: $(FSLICE_DEF) $(FTOP_DEF)
	openroad -python -exit scripts/check_floorplan.py svd_slice --def $(FSLICE_DEF) \
	    --settings flow/svd_slice/config.mk
	openroad -python -exit scripts/check_floorplan.py ulithi_svd --def $(FTOP_DEF) \
	    --settings flow/ulithi_svd/config.mk --slice-lef $(FSLICE_VIEWS)/svd_slice.lef

# ------------------------------------------------------------------------------
# Register file clock gates
# ------------------------------------------------------------------------------

.PHONY: report-gating-fast

# Setup and hold slack at the register file gates' enables of both routed
# 1.3 levels, in every mode at both corners, as for 1.2
report-gating-fast: $(FSLICE_RESULTS)/5_route.odb $(FTOP_RESULTS)/5_route.odb
	$(call gating_report,$(FSLICE_ORFS),$(FSLICE_WORK),func mbist shift,$(FAST_SRC)/constraints)
	$(call gating_report,$(FTOP_ORFS),$(FTOP_WORK),$(TOP_MODES),$(FAST_SRC)/constraints)
