# ------------------------------------------------------------------------------
# flow.mk
# Release 1.5 top, 1.4.1 sources with two fixes
# ------------------------------------------------------------------------------

.PHONY: fix-sources synth-top-fix place-top-fix cts-top-fix route-top-fix gds-top-fix \
        views-top-fix equiv-top-fix image-top-fix

FIX_SRC         := build/fix/src
FIX_PATCH       := eco/ulithi_svd_fix.patch

FXTOP_WORK      := build/ulithi_svd_fix
FXTOP_FLOW      := flow/ulithi_svd_fix
FXTOP_NETLIST   := $(FXTOP_WORK)/synth/ulithi_svd.v
FXTOP_RESULTS   := $(FXTOP_WORK)/results/asap7/ulithi_svd/base
FXTOP_DEF       := $(FXTOP_WORK)/placed.def
FXTOP_FINAL     := $(FXTOP_WORK)/final
FXTOP_VIEWS     := $(FXTOP_WORK)/views
FXTOP_REPORTS   := $(FXTOP_WORK)/reports/modes
FXTOP_LIBS      := $(foreach corner,$(TOP_CORNERS),$(FXTOP_VIEWS)/ulithi_svd_$(corner).lib)
FXTOP_ORFS       = $(ORFS) DESIGN_CONFIG=$(FXTOP_FLOW)/config.mk WORK_HOME=$(FXTOP_WORK)
FXTOP_RTL        = $$(ls $(FIX_SRC)/rtl/*.v | sort)
FXTOP_SDC       := $(FIX_SRC)/constraints

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The 1.5 sources are the 1.4.1 copy with one more patch: the stream opened
# a cycle later after a problem, the smallest singular value estimate of the
# zero-shift test, revision 0x15 and their bench tests. Its bench also reads
# the 1.5 cases.
fix-sources: $(FIX_SRC)/applied

$(FIX_SRC)/applied: $(METAL_SRC)/applied $(call content,fix_sources,$(FIX_PATCH) design.json \
                    scripts/eco_design.py)
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/constraints $(METAL_SRC)/scripts $(FIX_SRC)/
	patch -d $(FIX_SRC) -p1 --forward --no-backup-if-mismatch < $(FIX_PATCH)
	sed -i -E 's|$(METAL_SRC)/constraints/|$(FIX_SRC)/constraints/|' $(FIX_SRC)/constraints/*.sdc
	! grep -l '$(METAL_SRC)' $(FIX_SRC)/constraints/*.sdc
	python3 scripts/eco_design.py design.json $(FIX_SRC) $(FXTOP_FLOW)/config.mk \
	    build/fix/design.json --period 1.000 --data tests/cases_fix
	touch $@

# Timing of one stage in every mode, in the 1.5 constraints
define fxtop_reports
for mode in $(TOP_MODES); do \
    $(FXTOP_ORFS) run RUN_SCRIPT=flow/spare_report.tcl SPARE_BASE_REPORT=$(TOP_FLOW)/report.tcl \
        RUN_LOG_NAME_STEM=$(1)_report_$$mode \
        TOP_STAGE=$(1) TOP_MODE=$$mode TOP_REPORTS=$(FXTOP_REPORTS) \
        > $(FXTOP_WORK)/$(1)_report_$$mode.log 2>&1 || exit 1; \
done
! grep -H -E "WARNING STA-0(36[0-9]|45[0-9])|not found" $(FXTOP_WORK)/$(1)_report_*.log
cat $(foreach mode,$(TOP_MODES),$(FXTOP_REPORTS)/$(1)/$(mode)/summary.txt)
endef

# ------------------------------------------------------------------------------
# Synthesis and placement
# ------------------------------------------------------------------------------

synth-top-fix: $(FXTOP_NETLIST)

$(FXTOP_NETLIST): $(STAMPS)/fxtop_synth.done ;

$(STAMPS)/fxtop_synth.done: $(FIX_SRC)/applied $(call content,fxtop_synth,$(SYNTH_SCRIPT))
	@mkdir -p $(dir $(FXTOP_NETLIST))
	$(SYNTH) $(SYNTH_SCRIPT) ulithi_svd $(FXTOP_NETLIST).new $(FXTOP_SDC)/ulithi_svd_flow.sdc \
	    $(dir $(FXTOP_NETLIST)) $(FXTOP_RTL) > $(dir $(FXTOP_NETLIST))synth.log 2>&1
	if cmp -s $(FXTOP_NETLIST).new $(FXTOP_NETLIST); then rm -f $(FXTOP_NETLIST).new; \
	else mv -f $(FXTOP_NETLIST).new $(FXTOP_NETLIST); fi
	touch $@

# The floorplan, spares and revision pairs are those of 1.4, and every pin
# goes to its 1.1 place, so the 1.5 abstract is the 1.4 one
place-top-fix: $(FXTOP_DEF)

$(FXTOP_DEF): $(FXTOP_NETLIST) $(SSLICE_HANDOFF) $(IRQ_FINAL)/ulithi_svd.gds \
    $(call content,fxtop_place,$(TOP_PLACE) $(FXTOP_FLOW)/config.mk $(SPTOP_FLOW)/config.mk \
                 $(SPTOP_FLOW)/floorplan.tcl $(FTOP_FLOW)/config.mk $(GTOP_FLOW)/config.mk \
                 $(GTOP_FLOW)/pins.tcl flow/spares.tcl)
	@mkdir -p $(FXTOP_RESULTS)
	cp $(FXTOP_NETLIST) $(FXTOP_RESULTS)/1_2_yosys.v
	cp $(FXTOP_SDC)/ulithi_svd_flow.sdc $(FXTOP_RESULTS)/1_2_yosys.sdc
	$(FXTOP_ORFS) do-1_synth do-floorplan do-place > $(FXTOP_WORK)/flow.log 2>&1
	rm -f $(FXTOP_RESULTS)/3_place.odb.def $(FXTOP_RESULTS)/3_place.odb.v
	$(FXTOP_ORFS) 3_place.odb.def 3_place.odb.v >> $(FXTOP_WORK)/flow.log 2>&1
	cp $(FXTOP_RESULTS)/3_place.odb.v $(FXTOP_WORK)/placed.v
	cp $(FXTOP_RESULTS)/3_place.odb.def $@
	python3 flow/ulithi_svd/bumps.py $@ > $(FXTOP_WORK)/bumps.toml
	awk '/^\[power\]/ {table = 1} table' signoff/ulithi_svd_fix.toml | diff -q - $(FXTOP_WORK)/bumps.toml > /dev/null || \
	    { echo "signoff/ulithi_svd_fix.toml: the [power] table differs from $(FXTOP_WORK)/bumps.toml of this layout"; exit 1; }
	$(call fxtop_reports,3_place)

equiv-top-fix: $(FXTOP_FINAL)/ulithi_svd.gds
	EQUIV_HINTS=$(FXTOP_WORK)/synth/stages $(EQUIV) ulithi_svd $(FXTOP_FINAL)/ulithi_svd.v $(FXTOP_WORK)/equiv \
	    $(FXTOP_RTL) > $(FXTOP_WORK)/equiv.log 2>&1

# ------------------------------------------------------------------------------
# Back end
# ------------------------------------------------------------------------------

cts-top-fix: $(FXTOP_RESULTS)/4_cts.odb

$(FXTOP_RESULTS)/4_cts.odb: $(FXTOP_DEF) \
    $(call content,fxtop_cts,$(addprefix $(TOP_FLOW)/,cts_setup.tcl cts.tcl clock_balance.tcl) \
                 $(SLICE_FLOW)/regfile_clock.tcl $(FTOP_FLOW)/cts.tcl $(FXTOP_FLOW)/spares_firm.tcl \
                 $(FXTOP_FLOW)/config.mk)
	$(FXTOP_ORFS) do-cts > $(FXTOP_WORK)/cts.log 2>&1
	$(call fxtop_reports,4_cts)

# The ECO rounds of 1.0, then the stream gate stage of 1.4 on the routed
# database
route-top-fix: $(FXTOP_RESULTS)/5_route.odb

$(FXTOP_RESULTS)/5_route.odb: $(FXTOP_RESULTS)/4_cts.odb \
    $(call content,fxtop_route,$(TOP_FLOW)/route.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/layer_rc.tcl \
                 $(SPTOP_FLOW)/reset_tap.tcl)
	$(FXTOP_ORFS) do-5_1_grt > $(FXTOP_WORK)/route.log 2>&1
	$(FXTOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc >> $(FXTOP_WORK)/route.log 2>&1
	test ! -s $(FXTOP_WORK)/reports/asap7/ulithi_svd/base/5_route_drc.rpt
	previous=5_3_fillcell; \
	for round in $(TOP_ECO_ROUNDS); do \
	    IFS=: read -r stage mode setup <<< "$$round"; \
	    $(FXTOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=$$stage TOP_ECO_FROM=$$previous \
	        TOP_ECO_TO=$$stage TOP_ECO_SDC=$(FXTOP_SDC)/ulithi_svd_$$mode.sdc TOP_ECO_SETUP=$$setup \
	        > $(FXTOP_WORK)/$$stage.log 2>&1 || exit 1; \
	    previous=$$stage; \
	done; \
	$(FXTOP_ORFS) run RUN_SCRIPT=$(SPTOP_FLOW)/reset_tap.tcl RUN_LOG_NAME_STEM=5_7_reset_tap \
	    TOP_ECO_FROM=$$previous TOP_ECO_TO=5_7_reset_tap TOP_ECO_SDC=$(FXTOP_SDC)/ulithi_svd_func.sdc \
	    > $(FXTOP_WORK)/5_7_reset_tap.log 2>&1
	cp $(FXTOP_RESULTS)/5_7_reset_tap.odb $@
	$(call fxtop_reports,5_route)

gds-top-fix: $(FXTOP_FINAL)/ulithi_svd.gds

$(FXTOP_FINAL)/ulithi_svd.gds: $(FXTOP_RESULTS)/5_route.odb $(SSLICE_HANDOFF) $(STAMPS)/gds_stable.sha256
	$(FXTOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    > $(FXTOP_WORK)/finish.log 2>&1
	mkdir -p $(@D)
	cp $(FXTOP_RESULTS)/6_final.def $(@D)/ulithi_svd.def
	cp $(FXTOP_RESULTS)/6_final.v $(@D)/ulithi_svd.v
	python3 scripts/gds_stable.py $(FXTOP_RESULTS)/6_final.gds $@

# Hand-off views, from the copy's constraints without drivers, derates and
# uncertainty, as for 1.0
views-top-fix: $(FXTOP_LIBS) $(FXTOP_VIEWS)/ulithi_svd.lef $(FXTOP_VIEWS)/ulithi_svd.v

$(FXTOP_VIEWS)/ulithi_svd.sdc: $(FIX_SRC)/applied
	mkdir -p $(@D)
	( echo "# Generated by make from the patched constraints/ulithi_svd_common.sdc"; \
	  sed -E '/set_(driving_cell|timing_derate|clock_uncertainty)/d' $(FXTOP_SDC)/ulithi_svd_common.sdc ) \
	    > $(@D)/ulithi_svd_common.sdc
	( echo "# Generated by make from the patched constraints/ulithi_svd_flow.sdc"; \
	  sed 's|$(FXTOP_SDC)/ulithi_svd_common.sdc|$(@D)/ulithi_svd_common.sdc|' $(FXTOP_SDC)/ulithi_svd_flow.sdc ) > $@
	grep -q '^source $(@D)/ulithi_svd_common.sdc' $@
	! grep -E 'set_(driving_cell|timing_derate|clock_uncertainty)' $@ $(@D)/ulithi_svd_common.sdc

# One session for each corner
$(FXTOP_LIBS): $(FXTOP_VIEWS)/ulithi_svd_%.lib: $(FXTOP_FINAL)/ulithi_svd.gds $(FXTOP_VIEWS)/ulithi_svd.sdc \
              $(call content,fxtop_views,$(TOP_FLOW)/views.tcl)
	$(FXTOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* \
	    TOP_VIEWS=$(FXTOP_VIEWS) TOP_VIEW_SDC=$(FXTOP_VIEWS)/ulithi_svd.sdc \
	    > $(FXTOP_WORK)/views_$*.log 2>&1
	test -s $@

$(FXTOP_VIEWS)/ulithi_svd.lef $(FXTOP_VIEWS)/ulithi_svd.v: $(FXTOP_VIEWS)/ulithi_svd_slow.lib
	test -s $@

# ------------------------------------------------------------------------------
# Own checks of release 1.5
# ------------------------------------------------------------------------------

.PHONY: checks-fix checks-spares-fix flat-timing-fix results-fix check-floorplan-fix

# The same checks as for 1.4, on the 1.4 slice and the 1.5 top as their
# sign-off judged them, with the 1.5 RTL, bench and constraints
FXTOP_SIGNOFF   := build/signoff/ulithi_svd_fix
FIX_CHECKS      := build/checks_fix
FIX_CHECK_ARGS   = CHECKS=$(FIX_CHECKS) \
                   SLICE_FINAL_V=$(SSLICE_SIGNOFF)/layout/final.v TOP_FINAL_V=$(FXTOP_SIGNOFF)/layout/final.v \
                   SLICE_PLACED_V=$(SSLICE_WORK)/placed.v TOP_PLACED_V=$(FXTOP_WORK)/placed.v \
                   SLICE_START_V=$(SSLICE_RESULTS)/1_2_yosys.v TOP_START_V=$(FXTOP_RESULTS)/1_2_yosys.v \
                   SLICE_FINAL_SPEF=$(SSLICE_SIGNOFF)/parasitics/PROCESS.spef \
                   TOP_FINAL_SPEF=$(FXTOP_SIGNOFF)/parasitics/PROCESS.spef \
                   SLICE_LEF=$(SSLICE_VIEWS)/svd_slice.lef \
                   LATENCY_BENCH_LOGS='$(FXTOP_SIGNOFF)/bench/run*.log' \
                   CHECK_RTL="$$(ls $(FIX_SRC)/rtl/*.v | sort | tr '\n' ' ')" \
                   CHECK_INCLUDES="-I $(FIX_SRC)/rtl -I $(FIX_SRC)/tb" \
                   CHECK_TB=$(FIX_SRC)/tb/ulithi_svd_tb.sv CHECK_RESET_TB=$(FIX_SRC)/scripts/reset_tb.sv \
                   FLAT_SDC_DIR=$(FIX_SRC)/constraints CHECK_BIST_ARGS="--period 1.000"

checks-fix: $(FIX_SRC)/applied
	$(MAKE) --no-print-directory checks $(FIX_CHECK_ARGS) CHECK_TARGETS="$(CHECK_TARGETS) checks-spares-fix"

# The spare cells and revision tie pairs of the 1.4 slice and the 1.5 top
# on their final layouts, then the spare check on bad copies of them, each
# of which it must reject
checks-spares-fix:
	@mkdir -p $(CHECKS)
	status=0; \
	openroad -python -exit scripts/check_spares.py svd_slice --def $(SSLICE_FINAL)/svd_slice.def \
	    || status=1; \
	openroad -python -exit scripts/check_spares.py ulithi_svd --def $(FXTOP_FINAL)/ulithi_svd.def \
	    --slice-lef $(SSLICE_VIEWS)/svd_slice.lef || status=1; \
	SLICE_LEF=$(SSLICE_VIEWS)/svd_slice.lef scripts/test_spare_checks.sh $(SSLICE_FINAL)/svd_slice.def \
	    $(FXTOP_FINAL)/ulithi_svd.def $(CHECKS)/spares_bad || status=1; \
	exit $$status

flat-timing-fix: $(FIX_SRC)/applied
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final $(FIX_CHECK_ARGS)

# The 1.5 hand-off results, as make results writes those of 1.0
results-fix: $(FIX_SRC)/applied
	$(MAKE) --no-print-directory results FLAT_STAGE=final RESULTS_DIR=results/release_1.5 $(FIX_CHECK_ARGS)

# The 1.4 slice and the 1.5 top against the floorplan and scan targets, with
# the 1.0 settings that their own include
check-floorplan-fix: $(SSLICE_DEF) $(FXTOP_DEF)
	openroad -python -exit scripts/check_floorplan.py svd_slice --def $(SSLICE_DEF) \
	    --settings flow/svd_slice/config.mk
	openroad -python -exit scripts/check_floorplan.py ulithi_svd --def $(FXTOP_DEF) \
	    --settings flow/ulithi_svd/config.mk --slice-lef $(SSLICE_VIEWS)/svd_slice.lef

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Drawn by KLayout in batch mode from the merged GDS, as for 1.4, with the
# spare and revision tie cells that the final DEF places marked
image-top-fix: doc/img/ulithi_svd_fix.png

doc/img/ulithi_svd_fix.png: $(FXTOP_FINAL)/ulithi_svd.gds $(call content,fxtop_image,$(TOP_FLOW)/image.py)
	mkdir -p $(@D)
	rm -f $@
	klayout -zz -rd gds=$(FXTOP_FINAL)/ulithi_svd.gds -rd image=$@ \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
	    -rd marks=$(FXTOP_FINAL)/ulithi_svd.def -r $(TOP_FLOW)/image.py > $(FXTOP_WORK)/image.log 2>&1
	test -s $@
	test $$(stat -c %s $@) -lt 307200
