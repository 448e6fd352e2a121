# ------------------------------------------------------------------------------
# flow.mk
# Release 1.1 top, a functional ECO on the routed 1.0 top
# ------------------------------------------------------------------------------

.PHONY: irq-sources synth-irq route-irq gds-irq views-irq equiv-irq

IRQ_WORK      := build/ulithi_svd_irq
IRQ_SRC       := $(IRQ_WORK)/src
IRQ_PATCH     := eco/ulithi_svd_irq.patch
IRQ_REGISTERS := eco/ulithi_svd_irq.registers
IRQ_FLOW      := flow/ulithi_svd_irq
IRQ_RESULTS   := $(IRQ_WORK)/results/asap7/ulithi_svd/base
IRQ_FINAL     := $(IRQ_WORK)/final
IRQ_VIEWS     := $(IRQ_WORK)/views
IRQ_NETLIST   := $(IRQ_WORK)/synth/ulithi_svd.v
IRQ_EDITS     := $(IRQ_WORK)/eco/edits.tsv
IRQ_LIBS      := $(foreach corner,$(TOP_CORNERS),$(IRQ_VIEWS)/ulithi_svd_$(corner).lib)
IRQ_ORFS       = $(ORFS) DESIGN_CONFIG=$(IRQ_FLOW)/config.mk WORK_HOME=$(IRQ_WORK)

# Every file that the patch may touch, copied as it stands in 1.0
IRQ_COPIED    := $(RTL_FILES) $(RTL_HEADERS) $(sort $(wildcard tb/*.sv tb/models/*.v)) \
                 $(sort $(wildcard constraints/*.sdc)) scripts/reset_tb.sv

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The 1.0 sources stay untouched. The patch is applied to a copy, whose
# constraints then source each other inside the copy, and the design
# description is moved onto it.
irq-sources: $(IRQ_SRC)/applied

$(IRQ_SRC)/applied: $(call content,irq_sources,$(IRQ_COPIED) $(IRQ_PATCH) design.json scripts/eco_design.py)
	rm -rf $(IRQ_SRC)
	mkdir -p $(IRQ_SRC)
	cp --parents $(IRQ_COPIED) $(IRQ_SRC)/
	patch -d $(IRQ_SRC) -p1 --forward --no-backup-if-mismatch < $(IRQ_PATCH)
	sed -i -E 's|^(\s*source\s+)constraints/|\1$(IRQ_SRC)/constraints/|' $(IRQ_SRC)/constraints/*.sdc
	python3 scripts/eco_design.py design.json $(IRQ_SRC) $(IRQ_FLOW)/config.mk $(IRQ_WORK)/design.json
	touch $@

synth-irq: $(IRQ_NETLIST)

# A netlist that comes out the same keeps its date, as for 1.0
$(IRQ_NETLIST): $(STAMPS)/irq_synth.done ;

$(STAMPS)/irq_synth.done: $(IRQ_SRC)/applied $(call content,irq_synth,$(SYNTH_SCRIPT))
	@mkdir -p $(dir $(IRQ_NETLIST))
	$(SYNTH) $(SYNTH_SCRIPT) ulithi_svd $(IRQ_NETLIST).new $(IRQ_SRC)/constraints/ulithi_svd_flow.sdc \
	    $(dir $(IRQ_NETLIST)) $$(ls $(IRQ_SRC)/rtl/*.v | sort) > $(dir $(IRQ_NETLIST))synth.log 2>&1
	if cmp -s $(IRQ_NETLIST).new $(IRQ_NETLIST); then rm -f $(IRQ_NETLIST).new; \
	else mv -f $(IRQ_NETLIST).new $(IRQ_NETLIST); fi
	touch $@

# ------------------------------------------------------------------------------
# ECO on the routed 1.0 top
# ------------------------------------------------------------------------------

# The registers that are new or whose logic the patch changes, with their
# fan-in cones, from the two synthesized netlists
$(IRQ_EDITS): $(IRQ_NETLIST) $(TOP_NETLIST) $(SLICE_VIEWS)/svd_slice.lef \
    $(call content,irq_cones,$(IRQ_REGISTERS) scripts/eco_cones.py scripts/netlist.py)
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py $(IRQ_NETLIST) $(TOP_NETLIST) $(IRQ_REGISTERS) $@ \
	    --slice-lef $(SLICE_VIEWS)/svd_slice.lef

# The cones are built into the final 1.0 database, then hold is repaired in
# each mode's own constraints with every 1.0 cell held. The result takes the
# place of the flow's routed database before fill.
IRQ_ROUNDS    := 5_2_irq_func:func 5_3_irq_mbist:mbist 5_4_irq_shift:shift

route-irq: $(IRQ_RESULTS)/5_2_route.odb

$(IRQ_RESULTS)/5_2_route.odb: $(TOP_FINAL)/ulithi_svd.gds $(IRQ_EDITS) \
    $(call content,irq_route,$(addprefix $(IRQ_FLOW)/,config.mk eco.tcl repair.tcl))
	rm -rf $(IRQ_WORK)/results $(IRQ_WORK)/logs $(IRQ_WORK)/reports $(IRQ_WORK)/objects
	@mkdir -p $(IRQ_RESULTS)
	$(IRQ_ORFS) run RUN_SCRIPT=$(IRQ_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_1_eco_irq \
	    IRQ_START_ODB=$(CURDIR)/$(TOP_RESULTS)/6_final.odb IRQ_EDITS=$(CURDIR)/$(IRQ_EDITS) \
	    > $(IRQ_WORK)/eco.log 2>&1
	previous=5_1_eco_irq; \
	for round in $(IRQ_ROUNDS); do \
	    IFS=: read -r stage mode <<< "$$round"; \
	    $(IRQ_ORFS) run RUN_SCRIPT=$(IRQ_FLOW)/repair.tcl RUN_LOG_NAME_STEM=$$stage IRQ_FROM=$$previous \
	        IRQ_TO=$$stage IRQ_SDC=$(IRQ_SRC)/constraints/ulithi_svd_$$mode.sdc \
	        > $(IRQ_WORK)/$$stage.log 2>&1 || exit 1; \
	    previous=$$stage; \
	done; \
	cp $(IRQ_RESULTS)/$$previous.odb $@
	cp $(IRQ_SRC)/constraints/ulithi_svd_flow.sdc $(IRQ_RESULTS)/5_1_grt.sdc

# Fill, final database, DEF and GDS without write times, as for 1.0. The
# outline and grid are those of 1.0, so the 1.1 sign-off must feed the grid
# from the same bump table.
gds-irq: $(IRQ_FINAL)/ulithi_svd.gds

$(IRQ_FINAL)/ulithi_svd.gds: $(IRQ_RESULTS)/5_2_route.odb $(SLICE_HANDOFF) $(STAMPS)/gds_stable.sha256
	diff <(awk '/^\[power\]/ {table = 1} table' signoff/ulithi_svd.toml) \
	     <(awk '/^\[power\]/ {table = 1} table' signoff/ulithi_svd_irq.toml) > /dev/null || \
	    { echo "signoff/ulithi_svd_irq.toml: the [power] table differs from 1.0's"; exit 1; }
	$(IRQ_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc \
	    do-6_report do-gds > $(IRQ_WORK)/finish.log 2>&1
	mkdir -p $(@D)
	cp $(IRQ_RESULTS)/6_final.def $(@D)/ulithi_svd.def
	cp $(IRQ_RESULTS)/6_final.v $(@D)/ulithi_svd.v
	python3 scripts/gds_stable.py $(IRQ_RESULTS)/6_final.gds $@

# ------------------------------------------------------------------------------
# Hand-off views and proof
# ------------------------------------------------------------------------------

views-irq: $(IRQ_LIBS) $(IRQ_VIEWS)/ulithi_svd.lef $(IRQ_VIEWS)/ulithi_svd.v

$(IRQ_VIEWS)/ulithi_svd.sdc: $(IRQ_SRC)/applied
	mkdir -p $(@D)
	( echo "# Generated by make from the patched constraints/ulithi_svd_common.sdc"; \
	  sed -E '/set_(driving_cell|timing_derate|clock_uncertainty)/d' $(IRQ_SRC)/constraints/ulithi_svd_common.sdc ) \
	    > $(@D)/ulithi_svd_common.sdc
	( echo "# Generated by make from the patched constraints/ulithi_svd_flow.sdc"; \
	  sed 's|$(IRQ_SRC)/constraints/ulithi_svd_common.sdc|$(@D)/ulithi_svd_common.sdc|' \
	      $(IRQ_SRC)/constraints/ulithi_svd_flow.sdc ) > $@
	grep -q '^source $(@D)/ulithi_svd_common.sdc' $@
	! grep -E 'set_(driving_cell|timing_derate|clock_uncertainty)' $@ $(@D)/ulithi_svd_common.sdc

# One session for each corner
$(IRQ_LIBS): $(IRQ_VIEWS)/ulithi_svd_%.lib: $(IRQ_FINAL)/ulithi_svd.gds $(IRQ_VIEWS)/ulithi_svd.sdc \
             $(call content,irq_views,$(TOP_FLOW)/views.tcl)
	$(IRQ_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$* CORNERS=$* \
	    TOP_VIEWS=$(IRQ_VIEWS) TOP_VIEW_SDC=$(IRQ_VIEWS)/ulithi_svd.sdc \
	    > $(IRQ_WORK)/views_$*.log 2>&1
	test -s $@

$(IRQ_VIEWS)/ulithi_svd.lef $(IRQ_VIEWS)/ulithi_svd.v: $(IRQ_VIEWS)/ulithi_svd_slow.lib
	test -s $@

# The ECO's netlist against the patched RTL, with the slices as black boxes,
# guided by the inner stages of the patched RTL's synthesis
equiv-irq: $(IRQ_FINAL)/ulithi_svd.gds
	EQUIV_HINTS=$(IRQ_WORK)/synth/stages $(EQUIV) ulithi_svd $(IRQ_FINAL)/ulithi_svd.v $(IRQ_WORK)/equiv \
	    $$(ls $(IRQ_SRC)/rtl/*.v | sort) > $(IRQ_WORK)/equiv.log 2>&1

# ------------------------------------------------------------------------------
# Own checks of the 1.1 top
# ------------------------------------------------------------------------------

.PHONY: checks-irq flat-timing-irq

# The same checks as for 1.0, on the netlist and parasitics that the 1.1
# sign-off judged, with the patched RTL, bench and constraints
IRQ_SIGNOFF   := build/signoff/ulithi_svd_irq
IRQ_CHECKS    := build/checks_irq
IRQ_CHECK_ARGS = CHECKS=$(IRQ_CHECKS) TOP_FINAL_V=$(IRQ_SIGNOFF)/layout/final.v \
                 TOP_FINAL_SPEF=$(IRQ_SIGNOFF)/parasitics/PROCESS.spef \
                 CHECK_RTL="$$(ls $(IRQ_SRC)/rtl/*.v | sort | tr '\n' ' ')" \
                 CHECK_INCLUDES="-I $(IRQ_SRC)/rtl -I $(IRQ_SRC)/tb" \
                 CHECK_TB=$(IRQ_SRC)/tb/ulithi_svd_tb.sv CHECK_RESET_TB=$(IRQ_SRC)/scripts/reset_tb.sv \
                 FLAT_SDC_DIR=$(IRQ_SRC)/constraints

checks-irq: $(IRQ_SRC)/applied
	$(MAKE) --no-print-directory checks $(IRQ_CHECK_ARGS)

flat-timing-irq: $(IRQ_SRC)/applied
	$(MAKE) --no-print-directory flat-timing FLAT_STAGE=final $(IRQ_CHECK_ARGS)

# ------------------------------------------------------------------------------
# Picture of the ECO
# ------------------------------------------------------------------------------

.PHONY: image-irq

# The new and the 1.0 cells around the interrupt logic, drawn by KLayout in
# batch mode from both final DEF files
image-irq: doc/img/ulithi_svd_irq_eco.png

doc/img/ulithi_svd_irq_eco.png: $(IRQ_FINAL)/ulithi_svd.gds $(call content,irq_image,$(IRQ_FLOW)/image.py)
	mkdir -p $(@D)
	rm -f $@
	klayout -zz -rd before=$(TOP_FINAL)/ulithi_svd.def -rd after=$(IRQ_FINAL)/ulithi_svd.def -rd image=$@ \
	    -rd lefs="$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef) $(SLICE_VIEWS)/svd_slice.lef" \
	    -r $(IRQ_FLOW)/image.py > $(IRQ_WORK)/image.log 2>&1
	test -s $@
	test $$(stat -c %s $@) -lt 307200
