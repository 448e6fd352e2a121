# ------------------------------------------------------------------------------
# flow.mk
# Release 1.4 sources and slice, 1.3 with spare cells
# ------------------------------------------------------------------------------

.PHONY: spare-sources synth-slice-spare place-slice-spare cts-slice-spare route-slice-spare \
        gds-slice-spare views-slice-spare equiv-slice-spare image-slice-spare

SPARE_SRC     := build/spare/src
SPARE_PATCH   := eco/ulithi_svd_spare.patch

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The 1.4 sources are the 1.3 copy with one more patch, which adds the
# REVISION register, its tie cells and its tests. The period stays 1.000 ns.
spare-sources: $(SPARE_SRC)/applied

$(SPARE_SRC)/applied: $(FAST_SRC)/applied $(call content,spare_sources,$(SPARE_PATCH) design.json \
                      designs/svd_slice.json scripts/eco_design.py)
	rm -rf $(SPARE_SRC)
	mkdir -p $(SPARE_SRC)
	cp -r $(FAST_SRC)/rtl $(FAST_SRC)/tb $(FAST_SRC)/constraints $(FAST_SRC)/scripts $(SPARE_SRC)/
	patch -d $(SPARE_SRC) -p1 --forward --no-backup-if-mismatch < $(SPARE_PATCH)
	sed -i -E 's|$(FAST_SRC)/constraints/|$(SPARE_SRC)/constraints/|' $(SPARE_SRC)/constraints/*.sdc
	! grep -l '$(FAST_SRC)' $(SPARE_SRC)/constraints/*.sdc
	python3 scripts/eco_design.py design.json $(SPARE_SRC) flow/ulithi_svd_spare/config.mk \
	    build/spare/design.json --period 1.000
	python3 scripts/eco_design.py designs/svd_slice.json $(SPARE_SRC) flow/svd_slice_spare/config.mk \
	    build/spare/svd_slice.json --period 1.000
	touch $@

# ------------------------------------------------------------------------------
# Slice synthesis and layout
# ------------------------------------------------------------------------------

SSLICE_WORK    := build/svd_slice_spare
SSLICE_FLOW    := flow/svd_slice_spare
SSLICE_NETLIST := $(SSLICE_WORK)/synth/svd_slice.v
SSLICE_RESULTS := $(SSLICE_WORK)/results/asap7/svd_slice/base
SSLICE_DEF     := $(SSLICE_WORK)/placed.def
SSLICE_FINAL   := $(SSLICE_WORK)/final
SSLICE_VIEWS   := $(SSLICE_WORK)/views
SSLICE_LIBS    := $(foreach corner,$(SLICE_CORNERS),$(SSLICE_VIEWS)/svd_slice_$(corner).lib)
SSLICE_ORFS     = $(ORFS) DESIGN_CONFIG=$(SSLICE_FLOW)/config.mk WORK_HOME=$(SSLICE_WORK)
SSLICE_RTL      = $$(ls $(SPARE_SRC)/rtl/*.v | sort)

# Timing of one stage in every mode, with the flow's own checks
define sslice_reports
for mode in func mbist shift flow; do \
    $(SSLICE_ORFS) run RUN_SCRIPT=flow/spare_report.tcl SPARE_BASE_REPORT=$(FSLICE_FLOW)/report.tcl \
        RUN_LOG_NAME_STEM=$(1)_report_$$mode \
        SLICE_STAGE=$(1) SLICE_MODE=$$mode SLICE_REPORTS=$(SSLICE_WORK)/reports/modes \
        > $(SSLICE_WORK)/$(1)_report_$$mode.log 2>&1 || exit 1; \
done
! grep -H -E "WARNING STA-0(36[0-9]|45[0-9])|not found" $(SSLICE_WORK)/$(1)_report_*.log
endef

# The slice's RTL is that of 1.3, and synthesis takes 1.3's SLVT price, so
# the 1.4 slice netlist is the 1.3 one
synth-slice-spare: $(SSLICE_NETLIST)

$(SSLICE_NETLIST): $(STAMPS)/sslice_synth.done ;

$(STAMPS)/sslice_synth.done: $(SPARE_SRC)/applied $(call content,sslice_synth,$(SYNTH_SCRIPT) $(SSLICE_FLOW)/flow.mk)
	@mkdir -p $(dir $(SSLICE_NETLIST))
	SYNTH_SLVT_PRICE=$(FAST_SLVT_PRICE) $(SYNTH) $(SYNTH_SCRIPT) svd_slice $(SSLICE_NETLIST).new $(SPARE_SRC)/constraints/svd_slice_flow.sdc \
	    $(dir $(SSLICE_NETLIST)) $(SSLICE_RTL) > $(dir $(SSLICE_NETLIST))synth.log 2>&1
	if cmp -s $(SSLICE_NETLIST).new $(SSLICE_NETLIST); then rm -f $(SSLICE_NETLIST).new; \
	else mv -f $(SSLICE_NETLIST).new $(SSLICE_NETLIST); fi
	touch $@

# The 1.0 floorplan script sizes the outline from the netlist, and the
# stage is refused unless that gives 1.0's outline
SSLICE_OUTLINE := 56.160 123.120

place-slice-spare: $(SSLICE_DEF)

$(SSLICE_DEF): $(SSLICE_NETLIST) $(call content,sslice_place,$(SLICE_PLACE) $(SSLICE_FLOW)/config.mk $(FSLICE_FLOW)/config.mk \
              $(FSLICE_FLOW)/report.tcl $(GSLICE_FLOW)/config.mk $(GSLICE_FLOW)/floorplan.tcl flow/spares.tcl \
              flow/spare_report.tcl)
	@mkdir -p $(SSLICE_RESULTS)
	cp $(SSLICE_NETLIST) $(SSLICE_RESULTS)/1_2_yosys.v
	cp $(SPARE_SRC)/constraints/svd_slice_flow.sdc $(SSLICE_RESULTS)/1_2_yosys.sdc
	$(SSLICE_ORFS) do-1_synth do-floorplan do-place > $(SSLICE_WORK)/flow.log 2>&1
	grep -q '^die_um  *$(SSLICE_OUTLINE)$$' $(SSLICE_WORK)/reports/asap7/svd_slice/base/outline.txt || \
	    { echo "$(SSLICE_WORK): the outline differs from 1.0's $(SSLICE_OUTLINE)"; exit 1; }
	rm -f $(SSLICE_RESULTS)/3_place.odb.def $(SSLICE_RESULTS)/3_place.odb.v
	$(SSLICE_ORFS) 3_place.odb.def 3_place.odb.v >> $(SSLICE_WORK)/flow.log 2>&1
	cp $(SSLICE_RESULTS)/3_place.odb.v $(SSLICE_WORK)/placed.v
	cp $(SSLICE_RESULTS)/3_place.odb.def $@
	$(call sslice_reports,3_place)
	test -s $@

equiv-slice-spare: $(SSLICE_DEF)
	$(EQUIV) svd_slice $(SSLICE_WORK)/placed.v $(SSLICE_WORK)/equiv $(SSLICE_RTL) \
	    > $(SSLICE_WORK)/equiv.log 2>&1

# ------------------------------------------------------------------------------
# Slice back end
# ------------------------------------------------------------------------------

cts-slice-spare: $(SSLICE_RESULTS)/4_cts.odb

$(SSLICE_RESULTS)/4_cts.odb: $(SSLICE_DEF) \
    $(call content,sslice_cts,$(addprefix $(SLICE_FLOW)/,cts_setup.tcl cts.tcl clock_spread.tcl regfile_clock.tcl))
	$(SSLICE_ORFS) do-cts > $(SSLICE_WORK)/cts.log 2>&1
	$(call sslice_reports,4_cts)

route-slice-spare: $(SSLICE_RESULTS)/5_route.odb

$(SSLICE_RESULTS)/5_route.odb: $(SSLICE_RESULTS)/4_cts.odb \
    $(call content,sslice_route,$(addprefix $(SLICE_FLOW)/,route.tcl eco.tcl))
	$(SSLICE_ORFS) do-5_1_grt > $(SSLICE_WORK)/route.log 2>&1
	$(SSLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc >> $(SSLICE_WORK)/route.log 2>&1
	test ! -s $(SSLICE_WORK)/reports/asap7/svd_slice/base/5_route_drc.rpt
	$(SSLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(SSLICE_WORK)/eco.log 2>&1
	cp $(SSLICE_RESULTS)/5_4_eco.odb $@
	cp $(SSLICE_RESULTS)/5_4_eco.sdc $(SSLICE_RESULTS)/5_route.sdc
	$(call sslice_reports,5_route)

gds-slice-spare: $(SSLICE_FINAL)/svd_slice.gds

$(SSLICE_FINAL)/svd_slice.gds: $(SSLICE_RESULTS)/5_route.odb $(STAMPS)/gds_stable.sha256
	$(SSLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    > $(SSLICE_WORK)/finish.log 2>&1
	mkdir -p $(@D)
	cp $(SSLICE_RESULTS)/6_final.def $(@D)/svd_slice.def
	cp $(SSLICE_RESULTS)/6_final.v $(@D)/svd_slice.v
	python3 scripts/gds_stable.py $(SSLICE_RESULTS)/6_final.gds $@

# Hand-off views: abstract, netlist, and Liberty and SPEF for each corner,
# from the copy's constraints without drivers, derates and uncertainty, as
# for 1.0
views-slice-spare: $(SSLICE_LIBS) $(SSLICE_VIEWS)/svd_slice.lef $(SSLICE_VIEWS)/svd_slice.v

$(SSLICE_VIEWS)/svd_slice.sdc: $(SPARE_SRC)/applied
	mkdir -p $(@D)
	( echo "# Generated by make from the patched constraints/svd_slice_common.sdc"; \
	  sed -E '/set_(driving_cell|timing_derate|clock_uncertainty)/d' $(SPARE_SRC)/constraints/svd_slice_common.sdc ) \
	    > $(@D)/svd_slice_common.sdc
	( echo "# Generated by make from the patched constraints/svd_slice_flow.sdc"; \
	  sed 's|$(SPARE_SRC)/constraints/svd_slice_common.sdc|$(@D)/svd_slice_common.sdc|' \
	      $(SPARE_SRC)/constraints/svd_slice_flow.sdc ) > $@
	grep -q '^source $(@D)/svd_slice_common.sdc' $@
	! grep -E 'set_(driving_cell|timing_derate|clock_uncertainty)' $@ $(@D)/svd_slice_common.sdc

# One session for each corner
$(SSLICE_LIBS): $(SSLICE_VIEWS)/svd_slice_%.lib: $(SSLICE_FINAL)/svd_slice.gds $(SSLICE_VIEWS)/svd_slice.sdc \
                $(call content,sslice_views,$(SLICE_FLOW)/views.tcl)
	$(SSLICE_ORFS) run RUN_SCRIPT=$(SLICE_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* \
	    SLICE_VIEWS=$(SSLICE_VIEWS) SLICE_VIEW_SDC=$(SSLICE_VIEWS)/svd_slice.sdc \
	    > $(SSLICE_WORK)/views_$*.log 2>&1
	test -s $@

$(SSLICE_VIEWS)/svd_slice.lef $(SSLICE_VIEWS)/svd_slice.v: $(SSLICE_VIEWS)/svd_slice_slow.lib
	test -s $@

image-slice-spare: doc/img/svd_slice_spare.png

# Drawn by KLayout from the merged GDS, as the top is, with the spare cells
# that the final DEF places marked
doc/img/svd_slice_spare.png: $(SSLICE_FINAL)/svd_slice.gds $(call content,sslice_image,$(TOP_FLOW)/image.py)
	mkdir -p $(@D)
	rm -f $@
	klayout -zz -rd gds=$(SSLICE_FINAL)/svd_slice.gds -rd image=$@ -rd width=300 \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
	    -rd marks=$(SSLICE_FINAL)/svd_slice.def -r $(TOP_FLOW)/image.py > $(SSLICE_WORK)/image.log 2>&1
	test -s $@
	test $$(stat -c %s $@) -lt 307200
