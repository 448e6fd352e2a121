# ------------------------------------------------------------------------------
# flow.mk
# Release 1.2 sources and slice, gated register file clocks
# ------------------------------------------------------------------------------

.PHONY: gated-sources synth-slice-gated place-slice-gated cts-slice-gated route-slice-gated \
        gds-slice-gated views-slice-gated equiv-slice-gated image-slice-gated

GATED_SRC     := build/gated/src
GATED_PATCH   := eco/ulithi_svd_gated.patch

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The 1.2 sources are the 1.1 copy with one more patch. Both design
# descriptions are moved onto the copy, whose constraints source each other
# inside it.
gated-sources: $(GATED_SRC)/applied

$(GATED_SRC)/applied: $(IRQ_SRC)/applied $(call content,gated_sources,$(GATED_PATCH) design.json \
                      designs/svd_slice.json scripts/eco_design.py)
	rm -rf $(GATED_SRC)
	mkdir -p $(GATED_SRC)
	cp -r $(IRQ_SRC)/rtl $(IRQ_SRC)/tb $(IRQ_SRC)/constraints $(IRQ_SRC)/scripts $(GATED_SRC)/
	patch -d $(GATED_SRC) -p1 --forward --no-backup-if-mismatch < $(GATED_PATCH)
	sed -i -E 's|$(IRQ_SRC)/constraints/|$(GATED_SRC)/constraints/|' $(GATED_SRC)/constraints/*.sdc
	! grep -l '$(IRQ_SRC)' $(GATED_SRC)/constraints/*.sdc
	python3 scripts/eco_design.py design.json $(GATED_SRC) flow/ulithi_svd_gated/config.mk \
	    build/gated/design.json
	python3 scripts/eco_design.py designs/svd_slice.json $(GATED_SRC) flow/svd_slice_gated/config.mk \
	    build/gated/svd_slice.json
	touch $@

# ------------------------------------------------------------------------------
# Slice synthesis and layout
# ------------------------------------------------------------------------------

GSLICE_WORK    := build/svd_slice_gated
GSLICE_FLOW    := flow/svd_slice_gated
GSLICE_NETLIST := $(GSLICE_WORK)/synth/svd_slice.v
GSLICE_RESULTS := $(GSLICE_WORK)/results/asap7/svd_slice/base
GSLICE_DEF     := $(GSLICE_WORK)/placed.def
GSLICE_FINAL   := $(GSLICE_WORK)/final
GSLICE_VIEWS   := $(GSLICE_WORK)/views
GSLICE_LIBS    := $(foreach corner,$(SLICE_CORNERS),$(GSLICE_VIEWS)/svd_slice_$(corner).lib)
GSLICE_ORFS     = $(ORFS) DESIGN_CONFIG=$(GSLICE_FLOW)/config.mk WORK_HOME=$(GSLICE_WORK)
GSLICE_RTL      = $$(ls $(GATED_SRC)/rtl/*.v | sort)

# Timing of one stage in every mode, with the flow's own checks
define gslice_reports
for mode in func mbist shift flow; do \
    $(GSLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/report.tcl RUN_LOG_NAME_STEM=$(1)_report_$$mode \
        SLICE_STAGE=$(1) SLICE_MODE=$$mode SLICE_REPORTS=$(GSLICE_WORK)/reports/modes \
        > $(GSLICE_WORK)/$(1)_report_$$mode.log 2>&1 || exit 1; \
done
! grep -H -E "WARNING STA-0(36[0-9]|45[0-9])|not found" $(GSLICE_WORK)/$(1)_report_*.log
endef

synth-slice-gated: $(GSLICE_NETLIST)

$(GSLICE_NETLIST): $(STAMPS)/gslice_synth.done ;

$(STAMPS)/gslice_synth.done: $(GATED_SRC)/applied $(call content,gslice_synth,$(SYNTH_SCRIPT) $(SLICE_SDC))
	@mkdir -p $(dir $(GSLICE_NETLIST))
	$(SYNTH) $(SYNTH_SCRIPT) svd_slice $(GSLICE_NETLIST).new constraints/svd_slice_flow.sdc \
	    $(dir $(GSLICE_NETLIST)) $(GSLICE_RTL) > $(dir $(GSLICE_NETLIST))synth.log 2>&1
	if cmp -s $(GSLICE_NETLIST).new $(GSLICE_NETLIST); then rm -f $(GSLICE_NETLIST).new; \
	else mv -f $(GSLICE_NETLIST).new $(GSLICE_NETLIST); fi
	touch $@

# The 1.0 floorplan script sizes the outline from the netlist, and the
# stage is refused unless that gives 1.0's outline
GSLICE_OUTLINE := 56.160 123.120

place-slice-gated: $(GSLICE_DEF)

$(GSLICE_DEF): $(GSLICE_NETLIST) $(call content,gslice_place,$(SLICE_SDC) $(SLICE_PLACE) $(GSLICE_FLOW)/config.mk \
              $(GSLICE_FLOW)/floorplan.tcl)
	@mkdir -p $(GSLICE_RESULTS)
	cp $(GSLICE_NETLIST) $(GSLICE_RESULTS)/1_2_yosys.v
	cp constraints/svd_slice_flow.sdc $(GSLICE_RESULTS)/1_2_yosys.sdc
	$(GSLICE_ORFS) do-1_synth do-floorplan do-place > $(GSLICE_WORK)/flow.log 2>&1
	grep -q '^die_um  *$(GSLICE_OUTLINE)$$' $(GSLICE_WORK)/reports/asap7/svd_slice/base/outline.txt || \
	    { echo "$(GSLICE_WORK): the outline differs from 1.0's $(GSLICE_OUTLINE)"; exit 1; }
	rm -f $(GSLICE_RESULTS)/3_place.odb.def $(GSLICE_RESULTS)/3_place.odb.v
	$(GSLICE_ORFS) 3_place.odb.def 3_place.odb.v >> $(GSLICE_WORK)/flow.log 2>&1
	cp $(GSLICE_RESULTS)/3_place.odb.v $(GSLICE_WORK)/placed.v
	cp $(GSLICE_RESULTS)/3_place.odb.def $@
	$(call gslice_reports,3_place)
	test -s $@

equiv-slice-gated: $(GSLICE_DEF)
	$(EQUIV) svd_slice $(GSLICE_WORK)/placed.v $(GSLICE_WORK)/equiv $(GSLICE_RTL) \
	    > $(GSLICE_WORK)/equiv.log 2>&1

# ------------------------------------------------------------------------------
# Slice back end
# ------------------------------------------------------------------------------

cts-slice-gated: $(GSLICE_RESULTS)/4_cts.odb

$(GSLICE_RESULTS)/4_cts.odb: $(GSLICE_DEF) \
    $(call content,gslice_cts,$(addprefix $(SLICE_FLOW)/,cts_setup.tcl cts.tcl clock_spread.tcl regfile_clock.tcl))
	$(GSLICE_ORFS) do-cts > $(GSLICE_WORK)/cts.log 2>&1
	$(call gslice_reports,4_cts)

route-slice-gated: $(GSLICE_RESULTS)/5_route.odb

$(GSLICE_RESULTS)/5_route.odb: $(GSLICE_RESULTS)/4_cts.odb \
    $(call content,gslice_route,$(addprefix $(SLICE_FLOW)/,route.tcl eco.tcl))
	$(GSLICE_ORFS) do-5_1_grt > $(GSLICE_WORK)/route.log 2>&1
	$(GSLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc >> $(GSLICE_WORK)/route.log 2>&1
	test ! -s $(GSLICE_WORK)/reports/asap7/svd_slice/base/5_route_drc.rpt
	$(GSLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(GSLICE_WORK)/eco.log 2>&1
	cp $(GSLICE_RESULTS)/5_4_eco.odb $@
	cp $(GSLICE_RESULTS)/5_4_eco.sdc $(GSLICE_RESULTS)/5_route.sdc
	$(call gslice_reports,5_route)

gds-slice-gated: $(GSLICE_FINAL)/svd_slice.gds

$(GSLICE_FINAL)/svd_slice.gds: $(GSLICE_RESULTS)/5_route.odb $(STAMPS)/gds_stable.sha256
	$(GSLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    > $(GSLICE_WORK)/finish.log 2>&1
	mkdir -p $(@D)
	cp $(GSLICE_RESULTS)/6_final.def $(@D)/svd_slice.def
	cp $(GSLICE_RESULTS)/6_final.v $(@D)/svd_slice.v
	python3 scripts/gds_stable.py $(GSLICE_RESULTS)/6_final.gds $@

# Hand-off views: abstract, netlist, and Liberty and SPEF for each corner,
# from the copy's constraints without drivers, derates and uncertainty, as
# for 1.0
views-slice-gated: $(GSLICE_LIBS) $(GSLICE_VIEWS)/svd_slice.lef $(GSLICE_VIEWS)/svd_slice.v

$(GSLICE_VIEWS)/svd_slice.sdc: $(GATED_SRC)/applied
	mkdir -p $(@D)
	( echo "# Generated by make from the patched constraints/svd_slice_common.sdc"; \
	  sed -E '/set_(driving_cell|timing_derate|clock_uncertainty)/d' $(GATED_SRC)/constraints/svd_slice_common.sdc ) \
	    > $(@D)/svd_slice_common.sdc
	( echo "# Generated by make from the patched constraints/svd_slice_flow.sdc"; \
	  sed 's|$(GATED_SRC)/constraints/svd_slice_common.sdc|$(@D)/svd_slice_common.sdc|' \
	      $(GATED_SRC)/constraints/svd_slice_flow.sdc ) > $@
	grep -q '^source $(@D)/svd_slice_common.sdc' $@
	! grep -E 'set_(driving_cell|timing_derate|clock_uncertainty)' $@ $(@D)/svd_slice_common.sdc

# One session for each corner
$(GSLICE_LIBS): $(GSLICE_VIEWS)/svd_slice_%.lib: $(GSLICE_FINAL)/svd_slice.gds $(GSLICE_VIEWS)/svd_slice.sdc \
                $(call content,gslice_views,$(SLICE_FLOW)/views.tcl)
	$(GSLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* \
	    SLICE_VIEWS=$(GSLICE_VIEWS) SLICE_VIEW_SDC=$(GSLICE_VIEWS)/svd_slice.sdc \
	    > $(GSLICE_WORK)/views_$*.log 2>&1
	test -s $@

$(GSLICE_VIEWS)/svd_slice.lef $(GSLICE_VIEWS)/svd_slice.v: $(GSLICE_VIEWS)/svd_slice_slow.lib
	test -s $@

image-slice-gated: doc/img/svd_slice_gated.png

doc/img/svd_slice_gated.png: $(GSLICE_FINAL)/svd_slice.gds $(call content,gslice_image,$(SLICE_FLOW)/image.tcl)
	mkdir -p $(@D)
	rm -f $@
	QT_QPA_PLATFORM=offscreen SLICE_DEF=$(GSLICE_FINAL)/svd_slice.def SLICE_IMAGE=$(CURDIR)/$@ \
	    openroad -no_init -exit $(SLICE_FLOW)/image.tcl > $(GSLICE_WORK)/image.log 2>&1
	test -s $@
