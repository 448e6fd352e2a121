# ------------------------------------------------------------------------------
# flow.mk
# Release 1.3 sources and slice, the 1 GHz grade of release 1.2
# ------------------------------------------------------------------------------

.PHONY: fast-sources synth-slice-fast place-slice-fast cts-slice-fast route-slice-fast \
        gds-slice-fast views-slice-fast equiv-slice-fast image-slice-fast

FAST_SRC     := build/fast/src
FAST_PATCH   := eco/ulithi_svd_fast.patch

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The 1.3 sources are the 1.2 copy with one more patch, which sets the period
# of 1.000 ns and the slice's port budgets for it. Both design descriptions
# are moved onto the copy, with the period in every bench run.
fast-sources: $(FAST_SRC)/applied

$(FAST_SRC)/applied: $(GATED_SRC)/applied $(call content,fast_sources,$(FAST_PATCH) design.json \
                     designs/svd_slice.json scripts/eco_design.py)
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(GATED_SRC)/rtl $(GATED_SRC)/tb $(GATED_SRC)/constraints $(GATED_SRC)/scripts $(FAST_SRC)/
	patch -d $(FAST_SRC) -p1 --forward --no-backup-if-mismatch < $(FAST_PATCH)
	sed -i -E 's|$(GATED_SRC)/constraints/|$(FAST_SRC)/constraints/|' $(FAST_SRC)/constraints/*.sdc
	! grep -l '$(GATED_SRC)' $(FAST_SRC)/constraints/*.sdc
	python3 scripts/eco_design.py design.json $(FAST_SRC) flow/ulithi_svd_fast/config.mk \
	    build/fast/design.json --period 1.000
	python3 scripts/eco_design.py designs/svd_slice.json $(FAST_SRC) flow/svd_slice_fast/config.mk \
	    build/fast/svd_slice.json --period 1.000
	touch $@

# ------------------------------------------------------------------------------
# Slice synthesis and layout
# ------------------------------------------------------------------------------

FSLICE_WORK    := build/svd_slice_fast
FSLICE_FLOW    := flow/svd_slice_fast
FSLICE_NETLIST := $(FSLICE_WORK)/synth/svd_slice.v
FSLICE_RESULTS := $(FSLICE_WORK)/results/asap7/svd_slice/base
FSLICE_DEF     := $(FSLICE_WORK)/placed.def
FSLICE_FINAL   := $(FSLICE_WORK)/final
FSLICE_VIEWS   := $(FSLICE_WORK)/views
FSLICE_LIBS    := $(foreach corner,$(SLICE_CORNERS),$(FSLICE_VIEWS)/svd_slice_$(corner).lib)
FSLICE_ORFS     = $(ORFS) DESIGN_CONFIG=$(FSLICE_FLOW)/config.mk WORK_HOME=$(FSLICE_WORK)
FSLICE_RTL      = $$(ls $(FAST_SRC)/rtl/*.v | sort)

# Timing of one stage in every mode, with the flow's own checks
define fslice_reports
for mode in func mbist shift flow; do \
    $(FSLICE_ORFS) run RUN_SCRIPT=$(FSLICE_FLOW)/report.tcl RUN_LOG_NAME_STEM=$(1)_report_$$mode \
        SLICE_STAGE=$(1) SLICE_MODE=$$mode SLICE_REPORTS=$(FSLICE_WORK)/reports/modes \
        > $(FSLICE_WORK)/$(1)_report_$$mode.log 2>&1 || exit 1; \
done
! grep -H -E "WARNING STA-0(36[0-9]|45[0-9])|not found" $(FSLICE_WORK)/$(1)_report_*.log
endef

# Synthesis prices SLVT at a quarter of 1.2's figure, so that the slice
# meets 1.000 ns without upsizing and keeps its starting utilization within
# the floorplan check's 53% +- 0.5 points (0.4 gave 53.50%, 0.1 gives
# 53.40%). It gains no setup slack by it. The top
# has no such bound and keeps 1.2's price, since 0.1 gave it 427 more cells
# and 6.1% SLVT for no setup at the route stage (15 against 16 ps).
FAST_SLVT_PRICE := 0.1

synth-slice-fast: $(FSLICE_NETLIST)

$(FSLICE_NETLIST): $(STAMPS)/fslice_synth.done ;

$(STAMPS)/fslice_synth.done: $(FAST_SRC)/applied $(call content,fslice_synth,$(SYNTH_SCRIPT) $(FSLICE_FLOW)/flow.mk)
	@mkdir -p $(dir $(FSLICE_NETLIST))
	SYNTH_SLVT_PRICE=$(FAST_SLVT_PRICE) $(SYNTH) $(SYNTH_SCRIPT) svd_slice $(FSLICE_NETLIST).new $(FAST_SRC)/constraints/svd_slice_flow.sdc \
	    $(dir $(FSLICE_NETLIST)) $(FSLICE_RTL) > $(dir $(FSLICE_NETLIST))synth.log 2>&1
	if cmp -s $(FSLICE_NETLIST).new $(FSLICE_NETLIST); then rm -f $(FSLICE_NETLIST).new; \
	else mv -f $(FSLICE_NETLIST).new $(FSLICE_NETLIST); fi
	touch $@

# The 1.0 floorplan script sizes the outline from the netlist, and the
# stage is refused unless that gives 1.0's outline
FSLICE_OUTLINE := 56.160 123.120

place-slice-fast: $(FSLICE_DEF)

$(FSLICE_DEF): $(FSLICE_NETLIST) $(call content,fslice_place,$(SLICE_PLACE) $(FSLICE_FLOW)/config.mk \
              $(FSLICE_FLOW)/report.tcl $(GSLICE_FLOW)/config.mk $(GSLICE_FLOW)/floorplan.tcl)
	@mkdir -p $(FSLICE_RESULTS)
	cp $(FSLICE_NETLIST) $(FSLICE_RESULTS)/1_2_yosys.v
	cp $(FAST_SRC)/constraints/svd_slice_flow.sdc $(FSLICE_RESULTS)/1_2_yosys.sdc
	$(FSLICE_ORFS) do-1_synth do-floorplan do-place > $(FSLICE_WORK)/flow.log 2>&1
	grep -q '^die_um  *$(FSLICE_OUTLINE)$$' $(FSLICE_WORK)/reports/asap7/svd_slice/base/outline.txt || \
	    { echo "$(FSLICE_WORK): the outline differs from 1.0's $(FSLICE_OUTLINE)"; exit 1; }
	rm -f $(FSLICE_RESULTS)/3_place.odb.def $(FSLICE_RESULTS)/3_place.odb.v
	$(FSLICE_ORFS) 3_place.odb.def 3_place.odb.v >> $(FSLICE_WORK)/flow.log 2>&1
	cp $(FSLICE_RESULTS)/3_place.odb.v $(FSLICE_WORK)/placed.v
	cp $(FSLICE_RESULTS)/3_place.odb.def $@
	$(call fslice_reports,3_place)
	test -s $@

equiv-slice-fast: $(FSLICE_DEF)
	$(EQUIV) svd_slice $(FSLICE_WORK)/placed.v $(FSLICE_WORK)/equiv $(FSLICE_RTL) \
	    > $(FSLICE_WORK)/equiv.log 2>&1

# ------------------------------------------------------------------------------
# Slice back end
# ------------------------------------------------------------------------------

cts-slice-fast: $(FSLICE_RESULTS)/4_cts.odb

$(FSLICE_RESULTS)/4_cts.odb: $(FSLICE_DEF) \
    $(call content,fslice_cts,$(addprefix $(SLICE_FLOW)/,cts_setup.tcl cts.tcl clock_spread.tcl regfile_clock.tcl))
	$(FSLICE_ORFS) do-cts > $(FSLICE_WORK)/cts.log 2>&1
	$(call fslice_reports,4_cts)

route-slice-fast: $(FSLICE_RESULTS)/5_route.odb

$(FSLICE_RESULTS)/5_route.odb: $(FSLICE_RESULTS)/4_cts.odb \
    $(call content,fslice_route,$(addprefix $(SLICE_FLOW)/,route.tcl eco.tcl))
	$(FSLICE_ORFS) do-5_1_grt > $(FSLICE_WORK)/route.log 2>&1
	$(FSLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc >> $(FSLICE_WORK)/route.log 2>&1
	test ! -s $(FSLICE_WORK)/reports/asap7/svd_slice/base/5_route_drc.rpt
	$(FSLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(FSLICE_WORK)/eco.log 2>&1
	cp $(FSLICE_RESULTS)/5_4_eco.odb $@
	cp $(FSLICE_RESULTS)/5_4_eco.sdc $(FSLICE_RESULTS)/5_route.sdc
	$(call fslice_reports,5_route)

gds-slice-fast: $(FSLICE_FINAL)/svd_slice.gds

$(FSLICE_FINAL)/svd_slice.gds: $(FSLICE_RESULTS)/5_route.odb $(STAMPS)/gds_stable.sha256
	$(FSLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    > $(FSLICE_WORK)/finish.log 2>&1
	mkdir -p $(@D)
	cp $(FSLICE_RESULTS)/6_final.def $(@D)/svd_slice.def
	cp $(FSLICE_RESULTS)/6_final.v $(@D)/svd_slice.v
	python3 scripts/gds_stable.py $(FSLICE_RESULTS)/6_final.gds $@

# Hand-off views: abstract, netlist, and Liberty and SPEF for each corner,
# from the copy's constraints without drivers, derates and uncertainty, as
# for 1.0
views-slice-fast: $(FSLICE_LIBS) $(FSLICE_VIEWS)/svd_slice.lef $(FSLICE_VIEWS)/svd_slice.v

$(FSLICE_VIEWS)/svd_slice.sdc: $(FAST_SRC)/applied
	mkdir -p $(@D)
	( echo "# Generated by make from the patched constraints/svd_slice_common.sdc"; \
	  sed -E '/set_(driving_cell|timing_derate|clock_uncertainty)/d' $(FAST_SRC)/constraints/svd_slice_common.sdc ) \
	    > $(@D)/svd_slice_common.sdc
	( echo "# Generated by make from the patched constraints/svd_slice_flow.sdc"; \
	  sed 's|$(FAST_SRC)/constraints/svd_slice_common.sdc|$(@D)/svd_slice_common.sdc|' \
	      $(FAST_SRC)/constraints/svd_slice_flow.sdc ) > $@
	grep -q '^source $(@D)/svd_slice_common.sdc' $@
	! grep -E 'set_(driving_cell|timing_derate|clock_uncertainty)' $@ $(@D)/svd_slice_common.sdc

# One session for each corner
$(FSLICE_LIBS): $(FSLICE_VIEWS)/svd_slice_%.lib: $(FSLICE_FINAL)/svd_slice.gds $(FSLICE_VIEWS)/svd_slice.sdc \
                $(call content,fslice_views,$(SLICE_FLOW)/views.tcl)
	$(FSLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* \
	    SLICE_VIEWS=$(FSLICE_VIEWS) SLICE_VIEW_SDC=$(FSLICE_VIEWS)/svd_slice.sdc \
	    > $(FSLICE_WORK)/views_$*.log 2>&1
	test -s $@

$(FSLICE_VIEWS)/svd_slice.lef $(FSLICE_VIEWS)/svd_slice.v: $(FSLICE_VIEWS)/svd_slice_slow.lib
	test -s $@

image-slice-fast: doc/img/svd_slice_fast.png

doc/img/svd_slice_fast.png: $(FSLICE_FINAL)/svd_slice.gds $(call content,fslice_image,$(SLICE_FLOW)/image.tcl)
	mkdir -p $(@D)
	rm -f $@
	QT_QPA_PLATFORM=offscreen SLICE_DEF=$(FSLICE_FINAL)/svd_slice.def SLICE_IMAGE=$(CURDIR)/$@ \
	    openroad -no_init -exit $(SLICE_FLOW)/image.tcl > $(FSLICE_WORK)/image.log 2>&1
	test -s $@
