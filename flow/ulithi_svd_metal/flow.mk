# ------------------------------------------------------------------------------
# flow.mk
# Release 1.4.1 top, a metal-only change of the 1.4 top
# ------------------------------------------------------------------------------

# The Makefile includes only sources.mk of this folder, since the 1.5 top is
# laid out anew and needs none of the metal change's stages. These rules run
# at commit 8b4377e, which signed release 1.4.1 off.

.PHONY: eco-top-metal check-revision-metal gds-top-metal views-top-metal \
        equiv-top-metal image-top-metal checks-metal flat-timing-metal results-metal \
        eco-record-metal

MTOP_WORK     := build/ulithi_svd_metal
MTOP_FLOW     := flow/ulithi_svd_metal
MTOP_RESULTS  := $(MTOP_WORK)/results/asap7/ulithi_svd/base
MTOP_FINAL    := $(MTOP_WORK)/final
MTOP_VIEWS    := $(MTOP_WORK)/views
MTOP_LIBS     := $(foreach corner,$(TOP_CORNERS),$(MTOP_VIEWS)/ulithi_svd_$(corner).lib)
MTOP_ORFS      = $(ORFS) DESIGN_CONFIG=$(MTOP_FLOW)/config.mk WORK_HOME=$(MTOP_WORK)
MTOP_RTL       = $$(ls $(METAL_SRC)/rtl/*.v | sort)
MTOP_SDC      := $(METAL_SRC)/constraints
MTOP_ECO_LIST := $(MTOP_FLOW)/eco.tsv
comma         := ,
MTOP_SIGNOFF  := build/signoff/ulithi_svd_metal

# ------------------------------------------------------------------------------
# Change on the routed 1.4 top
# ------------------------------------------------------------------------------

# One stage of the change, from database $(1) to $(2), with the rows of
# stage $(3) of the pin list and the changed nets routed on layers $(4).
# The pins are rewired in the database, the changed nets routed in a copy in
# which every other net's wires are FIXED, and the routed copy, with those
# wires back as they were, becomes the stage's database. The stage fails
# unless only its listed nets changed, on the layers $(5) alone.
define metal_stage
$(MTOP_ORFS) run RUN_SCRIPT=$(MTOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=$(2) \
    ECO_FROM=$(1) ECO_TO=$(2) ECO_LIST=$(MTOP_ECO_LIST) ECO_STAGE=$(3) > $(MTOP_WORK)/$(2).log 2>&1
python3 $(MTOP_FLOW)/eco_def.py hold $(MTOP_RESULTS)/$(2)_edit.def $(MTOP_RESULTS)/$(2).nets \
    $(MTOP_RESULTS)/$(2)_held.def >> $(MTOP_WORK)/$(2).log
$(MTOP_ORFS) run RUN_SCRIPT=$(MTOP_FLOW)/eco_route.tcl RUN_LOG_NAME_STEM=$(2)_route \
    ECO_TO=$(2) ECO_LAYERS=$(4) >> $(MTOP_WORK)/$(2).log 2>&1
python3 $(MTOP_FLOW)/eco_def.py release $(MTOP_RESULTS)/$(2)_routed.def $(MTOP_RESULTS)/$(2).nets \
    $(MTOP_RESULTS)/$(2).def >> $(MTOP_WORK)/$(2).log
$(MTOP_ORFS) run RUN_SCRIPT=$(MTOP_FLOW)/eco_merge.tcl RUN_LOG_NAME_STEM=$(2)_merge \
    ECO_TO=$(2) >> $(MTOP_WORK)/$(2).log 2>&1
python3 $(MTOP_FLOW)/eco_def.py verify $(MTOP_RESULTS)/$(1).def $(MTOP_RESULTS)/$(2).nets \
    $(MTOP_RESULTS)/$(2).def --layers $(5)
endef

# The change starts from the 1.4 top's final database, whose GDS must be the
# released one
$(MTOP_RESULTS)/7_1_start.odb: $(SPTOP_FINAL)/ulithi_svd.gds
	grep -F ' $(SPTOP_FINAL)/ulithi_svd.gds' flow/released_gds.sha256 | sha256sum -c -
	mkdir -p $(@D)
	cp $(SPTOP_RESULTS)/6_final.odb $@
	cp $(SPTOP_RESULTS)/6_final.sdc $(MTOP_RESULTS)/7_1_start.sdc
	cp $(SPTOP_FINAL)/ulithi_svd.def $(MTOP_RESULTS)/7_1_start.def

# Stage 1: metal revision bit 0 alone, on M2 and M3 with every other net held
MTOP_ECO_SCRIPTS := $(addprefix $(MTOP_FLOW)/,eco.tcl eco_route.tcl eco_merge.tcl eco_def.py config.mk)

$(MTOP_RESULTS)/7_2_revision.odb: $(MTOP_RESULTS)/7_1_start.odb $(METAL_SRC)/applied \
    $(call content,mtop_revision,$(MTOP_ECO_SCRIPTS) $(MTOP_ECO_LIST))
	$(call metal_stage,7_1_start,7_2_revision,revision,M2-M3,M1$(comma)V1$(comma)M2$(comma)V2$(comma)M3)

# Its held layers alone, against the 1.4 layout
check-revision-metal: $(MTOP_RESULTS)/7_2_revision.odb
	signoff run -j $(NUM_CORES) signoff/ulithi_svd_metal_revision.toml --only frozen \
	    --out build/signoff/ulithi_svd_metal_revision

# Stage 2: the INVALID flag on the spares, on M2 to M4 with every other net
# held
eco-top-metal: $(MTOP_RESULTS)/7_3_invalid.odb

$(MTOP_RESULTS)/7_3_invalid.odb: $(MTOP_RESULTS)/7_2_revision.odb \
    $(call content,mtop_invalid,$(MTOP_ECO_SCRIPTS) $(MTOP_ECO_LIST))
	$(call metal_stage,7_2_revision,7_3_invalid,invalid,M2-M4,M1$(comma)V1$(comma)M2$(comma)V2$(comma)M3$(comma)V3$(comma)M4)

# Fill, supply connection, final report and GDS of the stock flow, from the
# changed database as the routed one
gds-top-metal: $(MTOP_FINAL)/ulithi_svd.gds

$(MTOP_FINAL)/ulithi_svd.gds: $(MTOP_RESULTS)/7_3_invalid.odb $(SSLICE_HANDOFF) $(STAMPS)/gds_stable.sha256
	cp $(MTOP_RESULTS)/7_3_invalid.odb $(MTOP_RESULTS)/5_route.odb
	cp $(MTOP_RESULTS)/7_1_start.sdc $(MTOP_RESULTS)/5_route.sdc
	$(MTOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    > $(MTOP_WORK)/finish.log 2>&1
	mkdir -p $(@D)
	cp $(MTOP_RESULTS)/6_final.def $(@D)/ulithi_svd.def
	cp $(MTOP_RESULTS)/6_final.v $(@D)/ulithi_svd.v
	python3 scripts/gds_stable.py $(MTOP_RESULTS)/6_final.gds $@

# The netlist against the 1.4.1 RTL. The change comes from no synthesis, so
# the 1.4.1 RTL is synthesized for the proof alone: the RTL is proved equal
# to that netlist, guided by its inner stages, and that netlist to the
# layout's, and both proofs must pass.
equiv-top-metal: $(MTOP_FINAL)/ulithi_svd.gds $(STAMPS)/mtop_synth.done
	EQUIV_HINTS=$(MTOP_WORK)/synth/stages EQUIV_VIA=$(MTOP_WORK)/synth/ulithi_svd.v \
	    $(EQUIV) ulithi_svd $(MTOP_FINAL)/ulithi_svd.v $(MTOP_WORK)/equiv $(MTOP_RTL) > $(MTOP_WORK)/equiv.log 2>&1

$(STAMPS)/mtop_synth.done: $(METAL_SRC)/applied $(call content,mtop_synth,$(SYNTH_SCRIPT))
	@mkdir -p $(MTOP_WORK)/synth
	$(SYNTH) $(SYNTH_SCRIPT) ulithi_svd $(MTOP_WORK)/synth/ulithi_svd.v $(MTOP_SDC)/ulithi_svd_flow.sdc \
	    $(MTOP_WORK)/synth/ $(MTOP_RTL) > $(MTOP_WORK)/synth/synth.log 2>&1
	touch $@

# Hand-off views, from the copy's constraints without drivers, derates and
# uncertainty, as for 1.4
views-top-metal: $(MTOP_LIBS) $(MTOP_VIEWS)/ulithi_svd.lef $(MTOP_VIEWS)/ulithi_svd.v

$(MTOP_VIEWS)/ulithi_svd.sdc: $(METAL_SRC)/applied
	mkdir -p $(@D)
	( echo "# Generated by make from the patched constraints/ulithi_svd_common.sdc"; \
	  sed -E '/set_(driving_cell|timing_derate|clock_uncertainty)/d' $(MTOP_SDC)/ulithi_svd_common.sdc ) \
	    > $(@D)/ulithi_svd_common.sdc
	( echo "# Generated by make from the patched constraints/ulithi_svd_flow.sdc"; \
	  sed 's|$(MTOP_SDC)/ulithi_svd_common.sdc|$(@D)/ulithi_svd_common.sdc|' $(MTOP_SDC)/ulithi_svd_flow.sdc ) > $@
	grep -q '^source $(@D)/ulithi_svd_common.sdc' $@
	! grep -E 'set_(driving_cell|timing_derate|clock_uncertainty)' $@ $(@D)/ulithi_svd_common.sdc

# One session for each corner
$(MTOP_LIBS): $(MTOP_VIEWS)/ulithi_svd_%.lib: $(MTOP_FINAL)/ulithi_svd.gds $(MTOP_VIEWS)/ulithi_svd.sdc \
              $(call content,mtop_views,$(TOP_FLOW)/views.tcl)
	$(MTOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* \
	    TOP_VIEWS=$(MTOP_VIEWS) TOP_VIEW_SDC=$(MTOP_VIEWS)/ulithi_svd.sdc \
	    > $(MTOP_WORK)/views_$*.log 2>&1
	test -s $@

$(MTOP_VIEWS)/ulithi_svd.lef $(MTOP_VIEWS)/ulithi_svd.v: $(MTOP_VIEWS)/ulithi_svd_slow.lib
	test -s $@

# ------------------------------------------------------------------------------
# Own checks of release 1.4.1
# ------------------------------------------------------------------------------

# The checks of 1.4, on the 1.4 slice and the 1.4.1 top as their sign-off
# judged them, with the 1.4.1 RTL, bench and constraints. The placed and
# starting netlists of the top are those of 1.4, which the change keeps.
METAL_CHECKS    := build/checks_metal
METAL_CHECK_ARGS = CHECKS=$(METAL_CHECKS) \
                   SLICE_FINAL_V=$(SSLICE_SIGNOFF)/layout/final.v TOP_FINAL_V=$(MTOP_SIGNOFF)/layout/final.v \
                   SLICE_PLACED_V=$(SSLICE_WORK)/placed.v TOP_PLACED_V=$(SPTOP_WORK)/placed.v \
                   SLICE_START_V=$(SSLICE_RESULTS)/1_2_yosys.v TOP_START_V=$(SPTOP_RESULTS)/1_2_yosys.v \
                   SLICE_FINAL_SPEF=$(SSLICE_SIGNOFF)/parasitics/PROCESS.spef \
                   TOP_FINAL_SPEF=$(MTOP_SIGNOFF)/parasitics/PROCESS.spef \
                   SLICE_LEF=$(SSLICE_VIEWS)/svd_slice.lef \
                   LATENCY_BENCH_LOGS='$(MTOP_SIGNOFF)/bench/run*.log' \
                   CHECK_RTL="$$(ls $(METAL_SRC)/rtl/*.v | sort | tr '\n' ' ')" \
                   CHECK_INCLUDES="-I $(METAL_SRC)/rtl -I $(METAL_SRC)/tb" \
                   CHECK_TB=$(METAL_SRC)/tb/ulithi_svd_tb.sv CHECK_RESET_TB=$(METAL_SRC)/scripts/reset_tb.sv \
                   FLAT_SDC_DIR=$(METAL_SRC)/constraints CHECK_BIST_ARGS="--period 1.000" \
                   CHECK_SCAN_TOP_ARGS="--eco $(MTOP_ECO_LIST)"

checks-metal: $(METAL_SRC)/applied
	$(MAKE) --no-print-directory checks $(METAL_CHECK_ARGS) CHECK_TARGETS="$(CHECK_TARGETS) checks-spares-metal"

# The spare cells of the 1.4.1 top against its pin list: the spares that it
# used, every other spare still tied and open, the spares left and the
# reach of the complete clusters, and metal revision 1. Then the same check
# on bad copies of that layout, each of which it must reject, beside the
# bad copies of 1.4, and the stage comparison of the change on its own bad
# copies.
.PHONY: checks-spares-metal

checks-spares-metal:
	@mkdir -p $(CHECKS)
	status=0; \
	openroad -python -exit scripts/check_spares.py ulithi_svd --def $(MTOP_FINAL)/ulithi_svd.def \
	    --slice-lef $(SSLICE_VIEWS)/svd_slice.lef --eco $(MTOP_ECO_LIST) --metal-revision 1 || status=1; \
	SLICE_LEF=$(SSLICE_VIEWS)/svd_slice.lef ECO_LIST=$(MTOP_ECO_LIST) scripts/test_spare_checks.sh \
	    $(SSLICE_FINAL)/svd_slice.def $(SPTOP_FINAL)/ulithi_svd.def $(CHECKS)/spares_bad \
	    $(MTOP_FINAL)/ulithi_svd.def || status=1; \
	flow/ulithi_svd_metal/test_eco_def.sh $(MTOP_RESULTS)/7_2_revision.def $(MTOP_RESULTS)/7_3_invalid.nets \
	    $(MTOP_RESULTS)/7_3_invalid.def M1,V1,M2,V2,M3,V3,M4 $(CHECKS)/eco_bad || status=1; \
	exit $$status

flat-timing-metal: $(METAL_SRC)/applied
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final $(METAL_CHECK_ARGS)

# The 1.4.1 hand-off results, as make results writes those of 1.0
results-metal: $(METAL_SRC)/applied
	$(MAKE) --no-print-directory results FLAT_STAGE=final RESULTS_DIR=results/release_1.4.1 $(METAL_CHECK_ARGS)

# The ECO record: each spare used with its pins' nets before and after, the
# nets routed again and the layers changed, from the 1.4 and 1.4.1 DEF
eco-record-metal: $(MTOP_FINAL)/ulithi_svd.gds
	python3 scripts/eco_record.py $(SPTOP_FINAL)/ulithi_svd.def $(MTOP_FINAL)/ulithi_svd.def \
	    --list $(MTOP_ECO_LIST) --out $(MTOP_WORK)/eco_record

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Drawn by KLayout in batch mode from the merged GDS, as for 1.4, with the
# spares that the change used marked
image-top-metal: doc/img/ulithi_svd_metal.png

doc/img/ulithi_svd_metal.png: $(MTOP_FINAL)/ulithi_svd.gds $(call content,mtop_image,$(TOP_FLOW)/image.py $(MTOP_ECO_LIST))
	mkdir -p $(@D)
	rm -f $@
	klayout -zz -rd gds=$(MTOP_FINAL)/ulithi_svd.gds -rd image=$@ \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
	    -rd marks=$(MTOP_FINAL)/ulithi_svd.def -rd used=$(MTOP_ECO_LIST) \
	    -r $(TOP_FLOW)/image.py > $(MTOP_WORK)/image.log 2>&1
	test -s $@
	test $$(stat -c %s $@) -lt 307200
