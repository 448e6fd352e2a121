# ------------------------------------------------------------------------------
# sources.mk
# Release 1.4.1 sources, the base of 1.5
# ------------------------------------------------------------------------------

.PHONY: metal-sources

METAL_SRC     := build/metal/src
METAL_PATCH   := eco/ulithi_svd_metal.patch

# The 1.4.1 sources are the 1.4 copy with one more patch: the INVALID flag,
# metal revision 1, and their bench tests, which the special run also runs
metal-sources: $(METAL_SRC)/applied

$(METAL_SRC)/applied: $(SPARE_SRC)/applied $(call content,metal_sources,$(METAL_PATCH) design.json \
                      scripts/eco_design.py)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(SPARE_SRC)/rtl $(SPARE_SRC)/tb $(SPARE_SRC)/constraints $(SPARE_SRC)/scripts $(METAL_SRC)/
	patch -d $(METAL_SRC) -p1 --forward --no-backup-if-mismatch < $(METAL_PATCH)
	sed -i -E 's|$(SPARE_SRC)/constraints/|$(METAL_SRC)/constraints/|' $(METAL_SRC)/constraints/*.sdc
	! grep -l '$(SPARE_SRC)' $(METAL_SRC)/constraints/*.sdc
	python3 scripts/eco_design.py design.json $(METAL_SRC) flow/ulithi_svd_metal/config.mk \
	    build/metal/design.json --period 1.000
	touch $@
