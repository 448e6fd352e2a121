# ------------------------------------------------------------------------------
# handoff.mk
# Views for chip integration, gathered with a manifest
# ------------------------------------------------------------------------------

.PHONY: handoff

HANDOFF           = build/handoff
HANDOFF_CORNERS   = slow typical fast
HANDOFF_MODES     = func mbist shift
SIGNOFF_SDC_PROCS = /opt/signoff/sdc.tcl

# Source paths of the copied constraints, from the project's root to the
# folder's: $(1) level, $(2) its views folder, $(3) its constraints folder
handoff_paths     = -e 's|^(\s*source\s+)$(3)/|\1$(1)/constraints/|' \
                    -e 's|^(\s*source\s+)$(dir $(SIGNOFF_SDC_PROCS))|\1$(1)/constraints/|' \
                    -e 's|^(\s*source\s+)$(2)/|\1$(1)/view_constraints/|'

# One level: $(1) level, $(2) final folder, $(3) views folder, $(4) its
# constraints folder, $(5) the hand-off folder of its release. The port
# budgets of every mode need the sign-off procedures that find the mean clock
# arrival, so a copy of their file stands beside the constraints.
define handoff_level
mkdir -p $(5)/$(1)/constraints $(5)/$(1)/view_constraints
cp $(2)/$(1).gds $(3)/$(1).lef $(3)/$(1).v $(5)/$(1)/
cp $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib $(3)/$(1)_$(corner).spef) $(5)/$(1)/
cp $(SIGNOFF_SDC_PROCS) $(5)/$(1)/constraints/
modes="$(foreach mode,$(HANDOFF_MODES),$(4)/$(1)_$(mode).sdc)"; \
project=$$(sed -n -E 's|^\s*source\s+($(4)/\S+).*|\1|p' $$modes $(3)/$(1).sdc | sort -u); \
view=$$(sed -n -E 's|^\s*source\s+($(3)/\S+).*|\1|p' $(3)/$(1).sdc); \
for file in $$modes $$project $(3)/$(1).sdc $$view; do \
    case $$file in $(4)/*) folder=constraints ;; *) folder=view_constraints ;; esac; \
    ( echo "# Copied by make from $$file, with source paths from the folder that holds $(1)/"; \
      sed -E $(call handoff_paths,$(1),$(3),$(4)) $$file ) > $(5)/$(1)/$$folder/$${file##*/} || exit 1; \
done
endef

# ------------------------------------------------------------------------------
# Hand-off folder
# ------------------------------------------------------------------------------

# The folder is emptied first, so the manifests list only what this run
# copied. Releases 1.1 and 1.5 change only the top, and releases 1.2, 1.3
# and 1.4 both levels, whose views stand in folders of their own beside those
# of 1.0. The typical views of 1.2 and later take the workload power that
# their sign-off measured at TT: the 1.4 slice and the 1.5 top from this
# checkout's make signoff, the released tops and slices before them from
# the figures of their release runs, committed in results/. Each 1.4 level
# and the 1.5 top also get their spare map, written from the final DEF. The
# 1.4.1 hand-off is written at commit 8b4377e.
HANDOFF_FIGURES   = results/release_$(1)/$(2)_signoff.json

handoff: gds-slice views-slice gds-top views-top gds-irq views-irq \
         gds-slice-gated views-slice-gated gds-top-gated views-top-gated \
         gds-slice-fast views-slice-fast gds-top-fast views-top-fast \
         gds-slice-spare views-slice-spare gds-top-spare views-top-spare \
         gds-top-fix views-top-fix
	rm -rf $(HANDOFF)
	$(call handoff_level,svd_slice,$(SLICE_FINAL),$(SLICE_VIEWS),constraints,$(HANDOFF))
	$(call handoff_level,ulithi_svd,$(TOP_FINAL),$(TOP_VIEWS),constraints,$(HANDOFF))
	python3 scripts/handoff_manifest.py $(HANDOFF) --levels svd_slice ulithi_svd \
	    --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)
	$(call handoff_level,ulithi_svd,$(IRQ_FINAL),$(IRQ_VIEWS),$(IRQ_SRC)/constraints,$(HANDOFF)/release_1.1)
	python3 scripts/handoff_manifest.py $(HANDOFF)/release_1.1 --levels ulithi_svd \
	    --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)
	$(call handoff_level,svd_slice,$(GSLICE_FINAL),$(GSLICE_VIEWS),$(GATED_SRC)/constraints,$(HANDOFF)/release_1.2)
	$(call handoff_level,ulithi_svd,$(GTOP_FINAL),$(GTOP_VIEWS),$(GATED_SRC)/constraints,$(HANDOFF)/release_1.2)
	python3 scripts/liberty_power.py $(HANDOFF)/release_1.2/svd_slice/svd_slice_typical.lib \
	    $(call HANDOFF_FIGURES,1.2,svd_slice)
	python3 scripts/liberty_power.py $(HANDOFF)/release_1.2/ulithi_svd/ulithi_svd_typical.lib \
	    $(call HANDOFF_FIGURES,1.2,ulithi_svd)
	python3 scripts/handoff_manifest.py $(HANDOFF)/release_1.2 --levels svd_slice ulithi_svd \
	    --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)
	$(call handoff_level,svd_slice,$(FSLICE_FINAL),$(FSLICE_VIEWS),$(FAST_SRC)/constraints,$(HANDOFF)/release_1.3)
	$(call handoff_level,ulithi_svd,$(FTOP_FINAL),$(FTOP_VIEWS),$(FAST_SRC)/constraints,$(HANDOFF)/release_1.3)
	python3 scripts/liberty_power.py $(HANDOFF)/release_1.3/svd_slice/svd_slice_typical.lib \
	    $(call HANDOFF_FIGURES,1.3,svd_slice)
	python3 scripts/liberty_power.py $(HANDOFF)/release_1.3/ulithi_svd/ulithi_svd_typical.lib \
	    $(call HANDOFF_FIGURES,1.3,ulithi_svd)
	python3 scripts/handoff_manifest.py $(HANDOFF)/release_1.3 --levels svd_slice ulithi_svd \
	    --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)
	$(call handoff_level,svd_slice,$(SSLICE_FINAL),$(SSLICE_VIEWS),$(SPARE_SRC)/constraints,$(HANDOFF)/release_1.4)
	$(call handoff_level,ulithi_svd,$(SPTOP_FINAL),$(SPTOP_VIEWS),$(SPARE_SRC)/constraints,$(HANDOFF)/release_1.4)
	python3 scripts/liberty_power.py $(HANDOFF)/release_1.4/svd_slice/svd_slice_typical.lib \
	    $(SSLICE_SIGNOFF)/report.json
	python3 scripts/liberty_power.py $(HANDOFF)/release_1.4/ulithi_svd/ulithi_svd_typical.lib \
	    $(call HANDOFF_FIGURES,1.4,ulithi_svd)
	openroad -python -exit scripts/spare_map.py svd_slice --def $(SSLICE_FINAL)/svd_slice.def \
	    --out $(HANDOFF)/release_1.4/svd_slice/svd_slice_spares.csv
	openroad -python -exit scripts/spare_map.py ulithi_svd --def $(SPTOP_FINAL)/ulithi_svd.def \
	    --slice-lef $(SSLICE_VIEWS)/svd_slice.lef --out $(HANDOFF)/release_1.4/ulithi_svd/ulithi_svd_spares.csv
	python3 scripts/handoff_manifest.py $(HANDOFF)/release_1.4 --levels svd_slice ulithi_svd \
	    --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --spare-maps
	$(call handoff_level,ulithi_svd,$(FXTOP_FINAL),$(FXTOP_VIEWS),$(FIX_SRC)/constraints,$(HANDOFF)/release_1.5)
	python3 scripts/liberty_power.py $(HANDOFF)/release_1.5/ulithi_svd/ulithi_svd_typical.lib \
	    $(FXTOP_SIGNOFF)/report.json
	openroad -python -exit scripts/spare_map.py ulithi_svd --def $(FXTOP_FINAL)/ulithi_svd.def \
	    --slice-lef $(SSLICE_VIEWS)/svd_slice.lef --out $(HANDOFF)/release_1.5/ulithi_svd/ulithi_svd_spares.csv
	python3 scripts/handoff_manifest.py $(HANDOFF)/release_1.5 --levels ulithi_svd \
	    --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --spare-maps
