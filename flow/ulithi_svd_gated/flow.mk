# ------------------------------------------------------------------------------
# flow.mk
# Release 1.2 top, gated register file clocks
# ------------------------------------------------------------------------------

.PHONY: synth-top-gated place-top-gated cts-top-gated route-top-gated gds-top-gated \
        views-top-gated equiv-top-gated image-top-gated

GTOP_WORK      := build/ulithi_svd_gated
GTOP_FLOW      := flow/ulithi_svd_gated
GTOP_NETLIST   := $(GTOP_WORK)/synth/ulithi_svd.v
GTOP_RESULTS   := $(GTOP_WORK)/results/asap7/ulithi_svd/base
GTOP_DEF       := $(GTOP_WORK)/placed.def
GTOP_FINAL     := $(GTOP_WORK)/final
GTOP_VIEWS     := $(GTOP_WORK)/views
GTOP_REPORTS   := $(GTOP_WORK)/reports/modes
GTOP_LIBS      := $(foreach corner,$(TOP_CORNERS),$(GTOP_VIEWS)/ulithi_svd_$(corner).lib)
GTOP_ORFS       = $(ORFS) DESIGN_CONFIG=$(GTOP_FLOW)/config.mk WORK_HOME=$(GTOP_WORK)
GTOP_RTL        = $$(ls $(GATED_SRC)/rtl/*.v | sort)
GTOP_SDC       := $(GATED_SRC)/constraints
GSLICE_HANDOFF := $(GSLICE_VIEWS)/svd_slice.lef $(GSLICE_LIBS) $(GSLICE_FINAL)/svd_slice.gds

# Timing of one stage in every mode, in the 1.1 constraints
define gtop_reports
for mode in $(TOP_MODES); do \
    $(GTOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report.tcl RUN_LOG_NAME_STEM=$(1)_report_$$mode \
        TOP_STAGE=$(1) TOP_MODE=$$mode TOP_REPORTS=$(GTOP_REPORTS) \
        > $(GTOP_WORK)/$(1)_report_$$mode.log 2>&1 || exit 1; \
done
! grep -H -E "WARNING STA-0(36[0-9]|45[0-9])|not found" $(GTOP_WORK)/$(1)_report_*.log
cat $(foreach mode,$(TOP_MODES),$(GTOP_REPORTS)/$(1)/$(mode)/summary.txt)
endef

# ------------------------------------------------------------------------------
# Synthesis and placement
# ------------------------------------------------------------------------------

synth-top-gated: $(GTOP_NETLIST)

$(GTOP_NETLIST): $(STAMPS)/gtop_synth.done ;

$(STAMPS)/gtop_synth.done: $(GATED_SRC)/applied $(call content,gtop_synth,$(SYNTH_SCRIPT))
	@mkdir -p $(dir $(GTOP_NETLIST))
	$(SYNTH) $(SYNTH_SCRIPT) ulithi_svd $(GTOP_NETLIST).new $(GTOP_SDC)/ulithi_svd_flow.sdc \
	    $(dir $(GTOP_NETLIST)) $(GTOP_RTL) > $(dir $(GTOP_NETLIST))synth.log 2>&1
	if cmp -s $(GTOP_NETLIST).new $(GTOP_NETLIST); then rm -f $(GTOP_NETLIST).new; \
	else mv -f $(GTOP_NETLIST).new $(GTOP_NETLIST); fi
	touch $@

# The outline and grid are those of 1.0, so the 1.2 sign-off must feed the
# grid from the same bump table, and every pin goes to its 1.1 place
place-top-gated: $(GTOP_DEF)

$(GTOP_DEF): $(GTOP_NETLIST) $(GSLICE_HANDOFF) $(IRQ_FINAL)/ulithi_svd.gds \
    $(call content,gtop_place,$(TOP_PLACE) $(GTOP_FLOW)/config.mk $(GTOP_FLOW)/pins.tcl)
	@mkdir -p $(GTOP_RESULTS)
	cp $(GTOP_NETLIST) $(GTOP_RESULTS)/1_2_yosys.v
	cp $(GTOP_SDC)/ulithi_svd_flow.sdc $(GTOP_RESULTS)/1_2_yosys.sdc
	$(GTOP_ORFS) do-1_synth do-floorplan do-place > $(GTOP_WORK)/flow.log 2>&1
	rm -f $(GTOP_RESULTS)/3_place.odb.def $(GTOP_RESULTS)/3_place.odb.v
	$(GTOP_ORFS) 3_place.odb.def 3_place.odb.v >> $(GTOP_WORK)/flow.log 2>&1
	cp $(GTOP_RESULTS)/3_place.odb.v $(GTOP_WORK)/placed.v
	cp $(GTOP_RESULTS)/3_place.odb.def $@
	python3 flow/ulithi_svd/bumps.py $@ > $(GTOP_WORK)/bumps.toml
	awk '/^\[power\]/ {table = 1} table' signoff/ulithi_svd_gated.toml | diff -q - $(GTOP_WORK)/bumps.toml > /dev/null || \
	    { echo "signoff/ulithi_svd_gated.toml: the [power] table differs from $(GTOP_WORK)/bumps.toml of this layout"; exit 1; }
	$(call gtop_reports,3_place)

equiv-top-gated: $(GTOP_FINAL)/ulithi_svd.gds
	EQUIV_HINTS=$(GTOP_WORK)/synth/stages $(EQUIV) ulithi_svd $(GTOP_FINAL)/ulithi_svd.v $(GTOP_WORK)/equiv \
	    $(GTOP_RTL) > $(GTOP_WORK)/equiv.log 2>&1

# ------------------------------------------------------------------------------
# Back end
# ------------------------------------------------------------------------------

cts-top-gated: $(GTOP_RESULTS)/4_cts.odb

$(GTOP_RESULTS)/4_cts.odb: $(GTOP_DEF) \
    $(call content,gtop_cts,$(addprefix $(TOP_FLOW)/,cts_setup.tcl cts.tcl clock_balance.tcl) \
                 $(SLICE_FLOW)/regfile_clock.tcl)
	$(GTOP_ORFS) do-cts > $(GTOP_WORK)/cts.log 2>&1
	$(call gtop_reports,4_cts)

route-top-gated: $(GTOP_RESULTS)/5_route.odb

$(GTOP_RESULTS)/5_route.odb: $(GTOP_RESULTS)/4_cts.odb \
    $(call content,gtop_route,$(TOP_FLOW)/route.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/layer_rc.tcl)
	$(GTOP_ORFS) do-5_1_grt > $(GTOP_WORK)/route.log 2>&1
	$(GTOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc >> $(GTOP_WORK)/route.log 2>&1
	test ! -s $(GTOP_WORK)/reports/asap7/ulithi_svd/base/5_route_drc.rpt
	previous=5_3_fillcell; \
	for round in $(TOP_ECO_ROUNDS); do \
	    IFS=: read -r stage mode setup <<< "$$round"; \
	    $(GTOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=$$stage TOP_ECO_FROM=$$previous \
	        TOP_ECO_TO=$$stage TOP_ECO_SDC=$(GTOP_SDC)/ulithi_svd_$$mode.sdc TOP_ECO_SETUP=$$setup \
	        > $(GTOP_WORK)/$$stage.log 2>&1 || exit 1; \
	    previous=$$stage; \
	done; \
	cp $(GTOP_RESULTS)/$$previous.odb $@
	$(call gtop_reports,5_route)

gds-top-gated: $(GTOP_FINAL)/ulithi_svd.gds

$(GTOP_FINAL)/ulithi_svd.gds: $(GTOP_RESULTS)/5_route.odb $(GSLICE_HANDOFF) $(STAMPS)/gds_stable.sha256
	$(GTOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    > $(GTOP_WORK)/finish.log 2>&1
	mkdir -p $(@D)
	cp $(GTOP_RESULTS)/6_final.def $(@D)/ulithi_svd.def
	cp $(GTOP_RESULTS)/6_final.v $(@D)/ulithi_svd.v
	python3 scripts/gds_stable.py $(GTOP_RESULTS)/6_final.gds $@

# Hand-off views, from the copy's constraints without drivers, derates and
# uncertainty, as for 1.0
views-top-gated: $(GTOP_LIBS) $(GTOP_VIEWS)/ulithi_svd.lef $(GTOP_VIEWS)/ulithi_svd.v

$(GTOP_VIEWS)/ulithi_svd.sdc: $(GATED_SRC)/applied
	mkdir -p $(@D)
	( echo "# Generated by make from the patched constraints/ulithi_svd_common.sdc"; \
	  sed -E '/set_(driving_cell|timing_derate|clock_uncertainty)/d' $(GTOP_SDC)/ulithi_svd_common.sdc ) \
	    > $(@D)/ulithi_svd_common.sdc
	( echo "# Generated by make from the patched constraints/ulithi_svd_flow.sdc"; \
	  sed 's|$(GTOP_SDC)/ulithi_svd_common.sdc|$(@D)/ulithi_svd_common.sdc|' $(GTOP_SDC)/ulithi_svd_flow.sdc ) > $@
	grep -q '^source $(@D)/ulithi_svd_common.sdc' $@
	! grep -E 'set_(driving_cell|timing_derate|clock_uncertainty)' $@ $(@D)/ulithi_svd_common.sdc

# One session for each corner
$(GTOP_LIBS): $(GTOP_VIEWS)/ulithi_svd_%.lib: $(GTOP_FINAL)/ulithi_svd.gds $(GTOP_VIEWS)/ulithi_svd.sdc \
              $(call content,gtop_views,$(TOP_FLOW)/views.tcl)
	$(GTOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* \
	    TOP_VIEWS=$(GTOP_VIEWS) TOP_VIEW_SDC=$(GTOP_VIEWS)/ulithi_svd.sdc \
	    > $(GTOP_WORK)/views_$*.log 2>&1
	test -s $@

$(GTOP_VIEWS)/ulithi_svd.lef $(GTOP_VIEWS)/ulithi_svd.v: $(GTOP_VIEWS)/ulithi_svd_slow.lib
	test -s $@

# ------------------------------------------------------------------------------
# Own checks of release 1.2
# ------------------------------------------------------------------------------

.PHONY: checks-gated flat-timing-gated

# The same checks as for 1.0, on both 1.2 levels as their sign-off judged
# them, with the 1.2 RTL, bench and constraints
GSLICE_SIGNOFF := build/signoff/svd_slice_gated
GTOP_SIGNOFF   := build/signoff/ulithi_svd_gated
GATED_CHECKS   := build/checks_gated
GATED_CHECK_ARGS = CHECKS=$(GATED_CHECKS) \
                   SLICE_FINAL_V=$(GSLICE_SIGNOFF)/layout/final.v TOP_FINAL_V=$(GTOP_SIGNOFF)/layout/final.v \
                   SLICE_PLACED_V=$(GSLICE_WORK)/placed.v TOP_PLACED_V=$(GTOP_WORK)/placed.v \
                   SLICE_START_V=$(GSLICE_RESULTS)/1_2_yosys.v TOP_START_V=$(GTOP_RESULTS)/1_2_yosys.v \
                   SLICE_FINAL_SPEF=$(GSLICE_SIGNOFF)/parasitics/PROCESS.spef \
                   TOP_FINAL_SPEF=$(GTOP_SIGNOFF)/parasitics/PROCESS.spef \
                   SLICE_LEF=$(GSLICE_VIEWS)/svd_slice.lef \
                   LATENCY_BENCH_LOGS='$(GTOP_SIGNOFF)/bench/run*.log' \
                   CHECK_RTL="$$(ls $(GATED_SRC)/rtl/*.v | sort | tr '\n' ' ')" \
                   CHECK_INCLUDES="-I $(GATED_SRC)/rtl -I $(GATED_SRC)/tb" \
                   CHECK_TB=$(GATED_SRC)/tb/ulithi_svd_tb.sv CHECK_RESET_TB=$(GATED_SRC)/scripts/reset_tb.sv \
                   FLAT_SDC_DIR=$(GATED_SRC)/constraints

checks-gated: $(GATED_SRC)/applied
	$(MAKE) --no-print-directory checks $(GATED_CHECK_ARGS)

flat-timing-gated: $(GATED_SRC)/applied
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final $(GATED_CHECK_ARGS)

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Drawn by KLayout in batch mode from the merged GDS, as for 1.0
image-top-gated: doc/img/ulithi_svd_gated.png

doc/img/ulithi_svd_gated.png: $(GTOP_FINAL)/ulithi_svd.gds $(call content,gtop_image,$(TOP_FLOW)/image.py)
	mkdir -p $(@D)
	rm -f $@
	klayout -zz -rd gds=$(GTOP_FINAL)/ulithi_svd.gds -rd image=$@ \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef" \
	    -r $(TOP_FLOW)/image.py > $(GTOP_WORK)/image.log 2>&1
	test -s $@
	test $$(stat -c %s $@) -lt 307200

# ------------------------------------------------------------------------------
# Floorplan and released layouts
# ------------------------------------------------------------------------------

.PHONY: check-floorplan-gated

# Both 1.2 levels against the floorplan and scan targets, with the 1.0
# settings that their own include
check-floorplan-gated: $(GSLICE_DEF) $(GTOP_DEF)
	openroad -python -exit scripts/check_floorplan.py svd_slice --def $(GSLICE_DEF) \
	    --settings flow/svd_slice/config.mk
	openroad -python -exit scripts/check_floorplan.py ulithi_svd --def $(GTOP_DEF) \
	    --settings flow/ulithi_svd/config.mk --slice-lef $(GSLICE_VIEWS)/svd_slice.lef

# ------------------------------------------------------------------------------
# Register file clock gates
# ------------------------------------------------------------------------------

.PHONY: report-gating-gated

# Setup and hold slack at the register file gates' enables of both routed
# 1.2 levels, in every mode at both corners
GATING_SCRIPT  := flow/gating_report.tcl

define gating_report
for mode in $(3); do \
    $(1) run RUN_SCRIPT=$(GATING_SCRIPT) RUN_LOG_NAME_STEM=gating_$$mode GATING_MODE=$$mode \
        GATING_SDC_DIR=$(4) GATING_REPORT=$(CURDIR)/$(2)/gating_$$mode.txt \
        > $(2)/gating_$$mode.log 2>&1 || exit 1; \
done
( printf "%-6s %-6s %-6s %10s  %s\n" mode corner check slack_ps endpoint; \
  cat $(foreach mode,$(3),$(2)/gating_$(mode).txt) ) > $(2)/gating.txt
cat $(2)/gating.txt
endef

report-gating-gated: $(GSLICE_RESULTS)/5_route.odb $(GTOP_RESULTS)/5_route.odb
	$(call gating_report,$(GSLICE_ORFS),$(GSLICE_WORK),func mbist shift,$(GATED_SRC)/constraints)
	$(call gating_report,$(GTOP_ORFS),$(GTOP_WORK),$(TOP_MODES),$(GATED_SRC)/constraints)
