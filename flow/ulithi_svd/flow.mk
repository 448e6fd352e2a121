# ------------------------------------------------------------------------------
# flow.mk
# Top targets beside synth-top and place-top
# ------------------------------------------------------------------------------

.PHONY: report-top check-floorplan

# The top places the slice from its abstract and timing views, and sign-off
# of the placed top reads the typical view too. A clean checkout builds the
# slice's hand-off first, so CI can place the top from nothing.
SLICE_HANDOFF := $(SLICE_VIEWS)/svd_slice.lef $(SLICE_LIBS) $(SLICE_FINAL)/svd_slice.gds
TOP_FLOW_DEPS += $(SLICE_HANDOFF)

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

# ------------------------------------------------------------------------------
# Top back end
# ------------------------------------------------------------------------------

.PHONY: cts-top route-top gds-top views-top image-top

TOP_FLOW      := flow/ulithi_svd
TOP_FINAL     := $(TOP_WORK)/final
TOP_VIEWS     := $(TOP_WORK)/views
TOP_CORNERS   := slow fast typical
TOP_LIBS      := $(foreach corner,$(TOP_CORNERS),$(TOP_VIEWS)/ulithi_svd_$(corner).lib)

# Timing of one stage in every mode, with the flow's own checks
define top_reports
for mode in $(TOP_MODES); do \
    $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report.tcl RUN_LOG_NAME_STEM=$(1)_report_$$mode \
        TOP_STAGE=$(1) TOP_MODE=$$mode TOP_REPORTS=$(TOP_REPORTS) \
        > $(TOP_WORK)/$(1)_report_$$mode.log 2>&1 || exit 1; \
done
! grep -H -E "WARNING STA-0(36[0-9]|45[0-9])|not found" $(TOP_WORK)/$(1)_report_*.log
cat $(foreach mode,$(TOP_MODES),$(TOP_REPORTS)/$(1)/$(mode)/summary.txt)
endef

# Clock tree, with the register file hung on the register tree, the repair
# against the tree and the bounds on skew and on the slices' balance
cts-top: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_DEF) \
    $(call content,top_cts,$(addprefix $(TOP_FLOW)/,cts_setup.tcl cts.tcl clock_balance.tcl) \
                $(SLICE_FLOW)/regfile_clock.tcl)
	$(TOP_ORFS) do-cts > $(TOP_WORK)/cts.log 2>&1
	$(call top_reports,4_cts)

# Global route must end without overflow, or the router stops. The routed
# design then takes the last repair on extracted wires in scripted ECO rounds,
# one a mode in sign-off's own constraints: setup and hold in func, hold in
# mbist and shift. The last round's result stands in for the flow's routed
# database, whose constraints stay the flow's.
route-top: $(TOP_RESULTS)/5_route.odb

TOP_ECO_ROUNDS := 5_4_eco_func:func:1 5_5_eco_mbist:mbist:0 5_6_eco_shift:shift:0

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb \
    $(call content,top_route,$(TOP_FLOW)/route.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/layer_rc.tcl)
	$(TOP_ORFS) do-5_1_grt > $(TOP_WORK)/route.log 2>&1
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc >> $(TOP_WORK)/route.log 2>&1
	test ! -s $(TOP_WORK)/reports/asap7/ulithi_svd/base/5_route_drc.rpt
	previous=5_3_fillcell; \
	for round in $(TOP_ECO_ROUNDS); do \
	    IFS=: read -r stage mode setup <<< "$$round"; \
	    $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=$$stage TOP_ECO_FROM=$$previous \
	        TOP_ECO_TO=$$stage TOP_ECO_SDC=constraints/ulithi_svd_$$mode.sdc TOP_ECO_SETUP=$$setup \
	        > $(TOP_WORK)/$$stage.log 2>&1 || exit 1; \
	    previous=$$stage; \
	done; \
	cp $(TOP_RESULTS)/$$previous.odb $@
	$(call top_reports,5_route)

# Final database, DEF and GDS with the slices' cells merged in, which sign-off
# reads from final/. The GDS leaves without its write times, as the slice's.
gds-top: $(TOP_FINAL)/ulithi_svd.gds

$(TOP_FINAL)/ulithi_svd.gds: $(TOP_RESULTS)/5_route.odb $(SLICE_HANDOFF) $(STAMPS)/gds_stable.sha256
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    > $(TOP_WORK)/finish.log 2>&1
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $(@D)/ulithi_svd.def
	cp $(TOP_RESULTS)/6_final.v $(@D)/ulithi_svd.v
	python3 scripts/gds_stable.py $(TOP_RESULTS)/6_final.gds $@

# Hand-off views: abstract, netlist, and Liberty and SPEF for each corner. The
# views' constraints leave out port drivers, derates and uncertainty, which
# the level above applies to every arc.
views-top: $(TOP_LIBS) $(TOP_VIEWS)/ulithi_svd.lef $(TOP_VIEWS)/ulithi_svd.v

$(TOP_VIEWS)/ulithi_svd.sdc: $(call content,top_view_sdc,$(TOP_SDC))
	mkdir -p $(@D)
	( echo "# Generated by make from constraints/ulithi_svd_common.sdc"; \
	  sed -E '/set_(driving_cell|timing_derate|clock_uncertainty)/d' constraints/ulithi_svd_common.sdc ) \
	    > $(@D)/ulithi_svd_common.sdc
	( echo "# Generated by make from constraints/ulithi_svd_flow.sdc"; \
	  sed 's|constraints/ulithi_svd_common.sdc|$(@D)/ulithi_svd_common.sdc|' constraints/ulithi_svd_flow.sdc ) > $@
	grep -q '^source $(@D)/ulithi_svd_common.sdc' $@
	! grep -E 'set_(driving_cell|timing_derate|clock_uncertainty)' $@ $(@D)/ulithi_svd_common.sdc

# One session for each corner
$(TOP_LIBS): $(TOP_VIEWS)/ulithi_svd_%.lib: $(TOP_FINAL)/ulithi_svd.gds $(TOP_VIEWS)/ulithi_svd.sdc \
             $(call content,top_views,$(TOP_FLOW)/views.tcl)
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* \
	    TOP_VIEWS=$(TOP_VIEWS) TOP_VIEW_SDC=$(TOP_VIEWS)/ulithi_svd.sdc \
	    > $(TOP_WORK)/views_$*.log 2>&1
	test -s $@

$(TOP_VIEWS)/ulithi_svd.lef $(TOP_VIEWS)/ulithi_svd.v: $(TOP_VIEWS)/ulithi_svd_slow.lib
	test -s $@

# Layout picture for the documents, drawn by KLayout in batch mode from the
# merged GDS
image-top: doc/img/ulithi_svd.png

doc/img/ulithi_svd.png: $(TOP_FINAL)/ulithi_svd.gds $(call content,top_image,$(TOP_FLOW)/image.py)
	mkdir -p $(@D)
	rm -f $@
	klayout -zz -rd gds=$(TOP_FINAL)/ulithi_svd.gds -rd image=$@ \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef" \
	    -r $(TOP_FLOW)/image.py > $(TOP_WORK)/image.log 2>&1
	test -s $@
	test $$(stat -c %s $@) -lt 307200
