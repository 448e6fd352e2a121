# ------------------------------------------------------------------------------
# flow.mk
# Release 1.4 top, 1.3 with spare cells and a revision register
# ------------------------------------------------------------------------------

.PHONY: synth-top-spare place-top-spare cts-top-spare route-top-spare gds-top-spare \
        views-top-spare equiv-top-spare image-top-spare

SPTOP_WORK      := build/ulithi_svd_spare
SPTOP_FLOW      := flow/ulithi_svd_spare
SPTOP_NETLIST   := $(SPTOP_WORK)/synth/ulithi_svd.v
SPTOP_RESULTS   := $(SPTOP_WORK)/results/asap7/ulithi_svd/base
SPTOP_DEF       := $(SPTOP_WORK)/placed.def
SPTOP_FINAL     := $(SPTOP_WORK)/final
SPTOP_VIEWS     := $(SPTOP_WORK)/views
SPTOP_REPORTS   := $(SPTOP_WORK)/reports/modes
SPTOP_LIBS      := $(foreach corner,$(TOP_CORNERS),$(SPTOP_VIEWS)/ulithi_svd_$(corner).lib)
SPTOP_ORFS       = $(ORFS) DESIGN_CONFIG=$(SPTOP_FLOW)/config.mk WORK_HOME=$(SPTOP_WORK)
SPTOP_RTL        = $$(ls $(SPARE_SRC)/rtl/*.v | sort)
SPTOP_SDC       := $(SPARE_SRC)/constraints
SSLICE_HANDOFF := $(SSLICE_VIEWS)/svd_slice.lef $(SSLICE_LIBS) $(SSLICE_FINAL)/svd_slice.gds

# Timing of one stage in every mode, in the 1.4 constraints
define sptop_reports
for mode in $(TOP_MODES); do \
    $(SPTOP_ORFS) run RUN_SCRIPT=flow/spare_report.tcl SPARE_BASE_REPORT=$(TOP_FLOW)/report.tcl \
        RUN_LOG_NAME_STEM=$(1)_report_$$mode \
        TOP_STAGE=$(1) TOP_MODE=$$mode TOP_REPORTS=$(SPTOP_REPORTS) \
        > $(SPTOP_WORK)/$(1)_report_$$mode.log 2>&1 || exit 1; \
done
! grep -H -E "WARNING STA-0(36[0-9]|45[0-9])|not found" $(SPTOP_WORK)/$(1)_report_*.log
cat $(foreach mode,$(TOP_MODES),$(SPTOP_REPORTS)/$(1)/$(mode)/summary.txt)
endef

# ------------------------------------------------------------------------------
# Synthesis and placement
# ------------------------------------------------------------------------------

synth-top-spare: $(SPTOP_NETLIST)

$(SPTOP_NETLIST): $(STAMPS)/sptop_synth.done ;

$(STAMPS)/sptop_synth.done: $(SPARE_SRC)/applied $(call content,sptop_synth,$(SYNTH_SCRIPT))
	@mkdir -p $(dir $(SPTOP_NETLIST))
	$(SYNTH) $(SYNTH_SCRIPT) ulithi_svd $(SPTOP_NETLIST).new $(SPTOP_SDC)/ulithi_svd_flow.sdc \
	    $(dir $(SPTOP_NETLIST)) $(SPTOP_RTL) > $(dir $(SPTOP_NETLIST))synth.log 2>&1
	if cmp -s $(SPTOP_NETLIST).new $(SPTOP_NETLIST); then rm -f $(SPTOP_NETLIST).new; \
	else mv -f $(SPTOP_NETLIST).new $(SPTOP_NETLIST); fi
	touch $@

# The outline and grid are those of 1.0, so the 1.4 sign-off must feed the
# grid from the same bump table, and every pin goes to its 1.1 place
place-top-spare: $(SPTOP_DEF)

$(SPTOP_DEF): $(SPTOP_NETLIST) $(SSLICE_HANDOFF) $(IRQ_FINAL)/ulithi_svd.gds \
    $(call content,sptop_place,$(TOP_PLACE) $(SPTOP_FLOW)/config.mk $(SPTOP_FLOW)/floorplan.tcl \
                 $(FTOP_FLOW)/config.mk $(GTOP_FLOW)/config.mk $(GTOP_FLOW)/pins.tcl flow/spares.tcl)
	@mkdir -p $(SPTOP_RESULTS)
	cp $(SPTOP_NETLIST) $(SPTOP_RESULTS)/1_2_yosys.v
	cp $(SPTOP_SDC)/ulithi_svd_flow.sdc $(SPTOP_RESULTS)/1_2_yosys.sdc
	$(SPTOP_ORFS) do-1_synth do-floorplan do-place > $(SPTOP_WORK)/flow.log 2>&1
	rm -f $(SPTOP_RESULTS)/3_place.odb.def $(SPTOP_RESULTS)/3_place.odb.v
	$(SPTOP_ORFS) 3_place.odb.def 3_place.odb.v >> $(SPTOP_WORK)/flow.log 2>&1
	cp $(SPTOP_RESULTS)/3_place.odb.v $(SPTOP_WORK)/placed.v
	cp $(SPTOP_RESULTS)/3_place.odb.def $@
	python3 flow/ulithi_svd/bumps.py $@ > $(SPTOP_WORK)/bumps.toml
	awk '/^\[power\]/ {table = 1} table' signoff/ulithi_svd_spare.toml | diff -q - $(SPTOP_WORK)/bumps.toml > /dev/null || \
	    { echo "signoff/ulithi_svd_spare.toml: the [power] table differs from $(SPTOP_WORK)/bumps.toml of this layout"; exit 1; }
	$(call sptop_reports,3_place)

equiv-top-spare: $(SPTOP_FINAL)/ulithi_svd.gds
	EQUIV_HINTS=$(SPTOP_WORK)/synth/stages $(EQUIV) ulithi_svd $(SPTOP_FINAL)/ulithi_svd.v $(SPTOP_WORK)/equiv \
	    $(SPTOP_RTL) > $(SPTOP_WORK)/equiv.log 2>&1

# ------------------------------------------------------------------------------
# Back end
# ------------------------------------------------------------------------------

cts-top-spare: $(SPTOP_RESULTS)/4_cts.odb

$(SPTOP_RESULTS)/4_cts.odb: $(SPTOP_DEF) \
    $(call content,sptop_cts,$(addprefix $(TOP_FLOW)/,cts_setup.tcl cts.tcl clock_balance.tcl) \
                 $(SLICE_FLOW)/regfile_clock.tcl $(FTOP_FLOW)/cts.tcl $(SPTOP_FLOW)/config.mk)
	$(SPTOP_ORFS) do-cts > $(SPTOP_WORK)/cts.log 2>&1
	$(call sptop_reports,4_cts)

# After the ECO rounds of 1.0, the stream gates that the shift round's hold
# repair left behind a hold cell take the reset pin ahead of it, in a last
# scripted ECO stage on the routed database
route-top-spare: $(SPTOP_RESULTS)/5_route.odb

$(SPTOP_RESULTS)/5_route.odb: $(SPTOP_RESULTS)/4_cts.odb \
    $(call content,sptop_route,$(TOP_FLOW)/route.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/layer_rc.tcl \
                 $(SPTOP_FLOW)/reset_tap.tcl)
	$(SPTOP_ORFS) do-5_1_grt > $(SPTOP_WORK)/route.log 2>&1
	$(SPTOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc >> $(SPTOP_WORK)/route.log 2>&1
	test ! -s $(SPTOP_WORK)/reports/asap7/ulithi_svd/base/5_route_drc.rpt
	previous=5_3_fillcell; \
	for round in $(TOP_ECO_ROUNDS); do \
	    IFS=: read -r stage mode setup <<< "$$round"; \
	    $(SPTOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=$$stage TOP_ECO_FROM=$$previous \
	        TOP_ECO_TO=$$stage TOP_ECO_SDC=$(SPTOP_SDC)/ulithi_svd_$$mode.sdc TOP_ECO_SETUP=$$setup \
	        > $(SPTOP_WORK)/$$stage.log 2>&1 || exit 1; \
	    previous=$$stage; \
	done; \
	$(SPTOP_ORFS) run RUN_SCRIPT=$(SPTOP_FLOW)/reset_tap.tcl RUN_LOG_NAME_STEM=5_7_reset_tap \
	    TOP_ECO_FROM=$$previous TOP_ECO_TO=5_7_reset_tap TOP_ECO_SDC=$(SPTOP_SDC)/ulithi_svd_func.sdc \
	    > $(SPTOP_WORK)/5_7_reset_tap.log 2>&1
	cp $(SPTOP_RESULTS)/5_7_reset_tap.odb $@
	$(call sptop_reports,5_route)

gds-top-spare: $(SPTOP_FINAL)/ulithi_svd.gds

$(SPTOP_FINAL)/ulithi_svd.gds: $(SPTOP_RESULTS)/5_route.odb $(SSLICE_HANDOFF) $(STAMPS)/gds_stable.sha256
	$(SPTOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    > $(SPTOP_WORK)/finish.log 2>&1
	mkdir -p $(@D)
	cp $(SPTOP_RESULTS)/6_final.def $(@D)/ulithi_svd.def
	cp $(SPTOP_RESULTS)/6_final.v $(@D)/ulithi_svd.v
	python3 scripts/gds_stable.py $(SPTOP_RESULTS)/6_final.gds $@

# Hand-off views, from the copy's constraints without drivers, derates and
# uncertainty, as for 1.0
views-top-spare: $(SPTOP_LIBS) $(SPTOP_VIEWS)/ulithi_svd.lef $(SPTOP_VIEWS)/ulithi_svd.v

$(SPTOP_VIEWS)/ulithi_svd.sdc: $(SPARE_SRC)/applied
	mkdir -p $(@D)
	( echo "# Generated by make from the patched constraints/ulithi_svd_common.sdc"; \
	  sed -E '/set_(driving_cell|timing_derate|clock_uncertainty)/d' $(SPTOP_SDC)/ulithi_svd_common.sdc ) \
	    > $(@D)/ulithi_svd_common.sdc
	( echo "# Generated by make from the patched constraints/ulithi_svd_flow.sdc"; \
	  sed 's|$(SPTOP_SDC)/ulithi_svd_common.sdc|$(@D)/ulithi_svd_common.sdc|' $(SPTOP_SDC)/ulithi_svd_flow.sdc ) > $@
	grep -q '^source $(@D)/ulithi_svd_common.sdc' $@
	! grep -E 'set_(driving_cell|timing_derate|clock_uncertainty)' $@ $(@D)/ulithi_svd_common.sdc

# One session for each corner
$(SPTOP_LIBS): $(SPTOP_VIEWS)/ulithi_svd_%.lib: $(SPTOP_FINAL)/ulithi_svd.gds $(SPTOP_VIEWS)/ulithi_svd.sdc \
              $(call content,sptop_views,$(TOP_FLOW)/views.tcl)
	$(SPTOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* \
	    TOP_VIEWS=$(SPTOP_VIEWS) TOP_VIEW_SDC=$(SPTOP_VIEWS)/ulithi_svd.sdc \
	    > $(SPTOP_WORK)/views_$*.log 2>&1
	test -s $@

$(SPTOP_VIEWS)/ulithi_svd.lef $(SPTOP_VIEWS)/ulithi_svd.v: $(SPTOP_VIEWS)/ulithi_svd_slow.lib
	test -s $@

# ------------------------------------------------------------------------------
# Own checks of release 1.4
# ------------------------------------------------------------------------------

.PHONY: checks-spare flat-timing-spare results-spare

# The same checks as for 1.0, on both 1.4 levels as their sign-off judged
# them, with the 1.4 RTL, bench and constraints
SSLICE_SIGNOFF := build/signoff/svd_slice_spare
SPTOP_SIGNOFF   := build/signoff/ulithi_svd_spare
SPARE_CHECKS   := build/checks_spare
SPARE_CHECK_ARGS = CHECKS=$(SPARE_CHECKS) \
                   SLICE_FINAL_V=$(SSLICE_SIGNOFF)/layout/final.v TOP_FINAL_V=$(SPTOP_SIGNOFF)/layout/final.v \
                   SLICE_PLACED_V=$(SSLICE_WORK)/placed.v TOP_PLACED_V=$(SPTOP_WORK)/placed.v \
                   SLICE_START_V=$(SSLICE_RESULTS)/1_2_yosys.v TOP_START_V=$(SPTOP_RESULTS)/1_2_yosys.v \
                   SLICE_FINAL_SPEF=$(SSLICE_SIGNOFF)/parasitics/PROCESS.spef \
                   TOP_FINAL_SPEF=$(SPTOP_SIGNOFF)/parasitics/PROCESS.spef \
                   SLICE_LEF=$(SSLICE_VIEWS)/svd_slice.lef \
                   LATENCY_BENCH_LOGS='$(SPTOP_SIGNOFF)/bench/run*.log' \
                   CHECK_RTL="$$(ls $(SPARE_SRC)/rtl/*.v | sort | tr '\n' ' ')" \
                   CHECK_INCLUDES="-I $(SPARE_SRC)/rtl -I $(SPARE_SRC)/tb" \
                   CHECK_TB=$(SPARE_SRC)/tb/ulithi_svd_tb.sv CHECK_RESET_TB=$(SPARE_SRC)/scripts/reset_tb.sv \
                   FLAT_SDC_DIR=$(SPARE_SRC)/constraints CHECK_BIST_ARGS="--period 1.000"

checks-spare: $(SPARE_SRC)/applied
	$(MAKE) --no-print-directory checks $(SPARE_CHECK_ARGS) CHECK_TARGETS="$(CHECK_TARGETS) checks-spares"

# The spare cells and revision tie pairs of both 1.4 levels on their final
# layouts, then the spare check on bad copies of them, each of which it must
# reject
.PHONY: checks-spares

checks-spares:
	@mkdir -p $(CHECKS)
	status=0; \
	openroad -python -exit scripts/check_spares.py svd_slice --def $(SSLICE_FINAL)/svd_slice.def \
	    || status=1; \
	openroad -python -exit scripts/check_spares.py ulithi_svd --def $(SPTOP_FINAL)/ulithi_svd.def \
	    --slice-lef $(SSLICE_VIEWS)/svd_slice.lef || status=1; \
	SLICE_LEF=$(SSLICE_VIEWS)/svd_slice.lef scripts/test_spare_checks.sh $(SSLICE_FINAL)/svd_slice.def \
	    $(SPTOP_FINAL)/ulithi_svd.def $(CHECKS)/spares_bad || status=1; \
	exit $$status

flat-timing-spare: $(SPARE_SRC)/applied
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final $(SPARE_CHECK_ARGS)

# The 1.4 hand-off results, as make results writes those of 1.0
results-spare: $(SPARE_SRC)/applied
	$(MAKE) --no-print-directory results FLAT_STAGE=final RESULTS_DIR=results/release_1.4 $(SPARE_CHECK_ARGS)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Drawn by KLayout in batch mode from the merged GDS, as for 1.0, with the
# spare and revision tie cells that the final DEF places marked
image-top-spare: doc/img/ulithi_svd_spare.png

doc/img/ulithi_svd_spare.png: $(SPTOP_FINAL)/ulithi_svd.gds $(call content,sptop_image,$(TOP_FLOW)/image.py)
	mkdir -p $(@D)
	rm -f $@
	klayout -zz -rd gds=$(SPTOP_FINAL)/ulithi_svd.gds -rd image=$@ \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
	    -rd marks=$(SPTOP_FINAL)/ulithi_svd.def -r $(TOP_FLOW)/image.py > $(SPTOP_WORK)/image.log 2>&1
	test -s $@
	test $$(stat -c %s $@) -lt 307200

# ------------------------------------------------------------------------------
# Floorplan and released layouts
# ------------------------------------------------------------------------------

.PHONY: check-floorplan-spare check-released

# Both 1.4 levels against the floorplan and scan targets, with the 1.0
# settings that their own include
check-floorplan-spare: $(SSLICE_DEF) $(SPTOP_DEF)
	openroad -python -exit scripts/check_floorplan.py svd_slice --def $(SSLICE_DEF) \
	    --settings flow/svd_slice/config.mk
	openroad -python -exit scripts/check_floorplan.py ulithi_svd --def $(SPTOP_DEF) \
	    --settings flow/ulithi_svd/config.mk --slice-lef $(SSLICE_VIEWS)/svd_slice.lef

# The GDS of every earlier release, byte for byte as released: both 1.0
# levels, the 1.1 top and both levels of 1.2, 1.3 and 1.4
RELEASED_GDS := $(SLICE_FINAL)/svd_slice.gds $(TOP_FINAL)/ulithi_svd.gds $(IRQ_FINAL)/ulithi_svd.gds \
                $(GSLICE_FINAL)/svd_slice.gds $(GTOP_FINAL)/ulithi_svd.gds \
                $(FSLICE_FINAL)/svd_slice.gds $(FTOP_FINAL)/ulithi_svd.gds \
                $(SSLICE_FINAL)/svd_slice.gds $(SPTOP_FINAL)/ulithi_svd.gds

check-released: $(RELEASED_GDS)
	sha256sum -c flow/released_gds.sha256

# ------------------------------------------------------------------------------
# Register file clock gates
# ------------------------------------------------------------------------------

.PHONY: report-gating-spare

# Setup and hold slack at the register file gates' enables of both routed
# 1.4 levels, in every mode at both corners, as for 1.2
report-gating-spare: $(SSLICE_RESULTS)/5_route.odb $(SPTOP_RESULTS)/5_route.odb
	$(call gating_report,$(SSLICE_ORFS),$(SSLICE_WORK),func mbist shift,$(SPARE_SRC)/constraints)
	$(call gating_report,$(SPTOP_ORFS),$(SPTOP_WORK),$(TOP_MODES),$(SPARE_SRC)/constraints)
