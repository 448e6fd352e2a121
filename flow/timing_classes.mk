# ------------------------------------------------------------------------------
# timing_classes.mk
# Endpoint slack by path class on signed-off layouts
# ------------------------------------------------------------------------------

.PHONY: report-classes-gated report-classes-fast report-classes-spare report-classes-fix

CLASSES_SCRIPT     := flow/timing_classes.tcl
CLASSES_REPORT     := scripts/timing_classes.py
CLASSES_LEVELS     := svd_slice ulithi_svd
CLASSES_MODES      := func mbist shift
CLASSES_CORNERS    := SS FF
CLASSES_NLDM       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CLASSES_LEF_DIR    := $(FLOW_HOME)/platforms/asap7/lef
CLASSES_CELL_LEFS  := $(addprefix $(CLASSES_LEF_DIR)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                      asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                      asap7sc7p5t_28_SRAM_1x_220121a.lef)

# Release 1.2 layouts, timed by default with the 1.3 constraints
CLASSES_GATED_SDC  := $(FAST_SRC)/constraints
CLASSES_GATED_OUT  := build/timing_classes/gated

# Release 1.3 layouts, once they are signed off
CLASSES_FAST_SDC   := $(FAST_SRC)/constraints
CLASSES_FAST_OUT   := build/timing_classes/fast

# Release 1.4 layouts, once they are signed off
CLASSES_SPARE_SDC  := $(SPARE_SRC)/constraints
CLASSES_SPARE_OUT  := build/timing_classes/spare

# The 1.4 slice and the 1.5 top, once they are signed off
CLASSES_FIX_SDC    := $(FIX_SRC)/constraints
CLASSES_FIX_OUT    := build/timing_classes/fix

# ------------------------------------------------------------------------------
# Inputs of one run
# ------------------------------------------------------------------------------

# The kit's cells at corner $(1), with the sequential libraries as sign-off
# folder $(2) patched them
classes_cells = $(foreach vt,RVT LVT SLVT, \
                    $(CLASSES_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(CLASSES_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(CLASSES_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(2)/liberty$(abspath $(CLASSES_NLDM))/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                    $(CLASSES_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# Liberty of level $(1) at corner $(2), from sign-off folder $(3) and slice
# views $(4). The top takes each slice by its view of the corner's role.
classes_liberty = $(call classes_cells,$(2),$(3)) \
                  $(if $(filter ulithi_svd,$(1)),$(CLASSES_NLDM)/fakeregfile_64x64.lib) \
                  $(CLASSES_NLDM)/fakeregfile_128x64.lib \
                  $(if $(filter ulithi_svd,$(1)),$(4)/svd_slice_$(if $(filter SS,$(2)),slow,fast).lib)

classes_lef = $(CLASSES_CELL_LEFS) \
              $(if $(filter ulithi_svd,$(1)),$(CLASSES_LEF_DIR)/fakeregfile_64x64.lef) \
              $(CLASSES_LEF_DIR)/fakeregfile_128x64.lef \
              $(if $(filter ulithi_svd,$(1)),$(2)/svd_slice.lef)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# One session: output folder $(1), level $(2), mode $(3), corner $(4),
# the level's sign-off folder $(5), slice views $(6) and SDC folder $(7)
define classes_run
$(1)/$(2)/$(3)/$(4)/endpoints.tsv: $(CLASSES_SCRIPT) $(5)/layout/final.v $(5)/parasitics/$(4).spef \
                                   $(7)/$(2)_$(3).sdc
	@mkdir -p $$(@D)
	rm -f $$@ $$(@D)/summary.txt $$(@D)/macro_reads.tsv
	CLASSES_DESIGN=$(2) CLASSES_MODE=$(3) CLASSES_CORNER=$(4) CLASSES_OUT=$$(@D) \
	CLASSES_NETLIST=$(5)/layout/final.v CLASSES_SPEF=$(5)/parasitics/$(4).spef CLASSES_SDC=$(7)/$(2)_$(3).sdc \
	CLASSES_LEF="$(strip $(call classes_lef,$(2),$(6)))" \
	CLASSES_LIBERTY="$(strip $(call classes_liberty,$(2),$(4),$(5),$(6)))" \
	    openroad -no_init -no_splash -threads 1 -exit $(CLASSES_SCRIPT) > $$(@D)/timing.log 2>&1
	! grep -H -E "WARNING STA-0(36[0-9]|45[0-9])|not found" $$(@D)/timing.log
	test -s $$@
	test -s $$(@D)/summary.txt
	test -s $$(@D)/macro_reads.tsv
endef

# Every level, mode and corner of one variant, then the classes: target
# $(1), output folder $(2), slice and top sign-off folders $(3) and $(4),
# slice views $(5) and SDC folder $(6)
define classes_variant
$(foreach mode,$(CLASSES_MODES),$(foreach corner,$(CLASSES_CORNERS), \
    $(eval $(call classes_run,$(2),svd_slice,$(mode),$(corner),$(3),$(5),$(6))) \
    $(eval $(call classes_run,$(2),ulithi_svd,$(mode),$(corner),$(4),$(5),$(6)))))

$(1): $(foreach level,$(CLASSES_LEVELS),$(foreach mode,$(CLASSES_MODES),$(foreach corner,$(CLASSES_CORNERS), \
          $(2)/$(level)/$(mode)/$(corner)/endpoints.tsv))) $(CLASSES_REPORT)
	python3 $(CLASSES_REPORT) $(2) --levels $(CLASSES_LEVELS) --modes $(CLASSES_MODES) \
	    --corners $(CLASSES_CORNERS) --report $(2)/classes.txt --table $(2)/classes.tsv
endef

$(eval $(call classes_variant,report-classes-gated,$(CLASSES_GATED_OUT),$(GSLICE_SIGNOFF),$(GTOP_SIGNOFF),$(GSLICE_VIEWS),$(CLASSES_GATED_SDC)))
$(eval $(call classes_variant,report-classes-fast,$(CLASSES_FAST_OUT),$(FSLICE_SIGNOFF),$(FTOP_SIGNOFF),$(FSLICE_VIEWS),$(CLASSES_FAST_SDC)))
$(eval $(call classes_variant,report-classes-spare,$(CLASSES_SPARE_OUT),$(SSLICE_SIGNOFF),$(SPTOP_SIGNOFF),$(SSLICE_VIEWS),$(CLASSES_SPARE_SDC)))
$(eval $(call classes_variant,report-classes-fix,$(CLASSES_FIX_OUT),$(SSLICE_SIGNOFF),$(FXTOP_SIGNOFF),$(SSLICE_VIEWS),$(CLASSES_FIX_SDC)))
