# ------------------------------------------------------------------------------
# checks.mk
# Checks of the targets that sign-off does not measure
# ------------------------------------------------------------------------------

.PHONY: checks checks-bad checks-scan checks-reset checks-latency checks-readpath \
        checks-vt checks-bist flat-timing results

CHECKS          ?= build/checks
CHECK_JOBS      ?= 3
CHECK_SIM_JOBS  ?= 1
CHECK_SEED      ?= 1
SIM_RUN         ?= tools/sim_run.sh
CHECK_RTL       ?= $(sort $(wildcard rtl/*.v))
CHECK_INCLUDES  ?= -I rtl
CHECK_TB        ?= tb/ulithi_svd_tb.sv
CHECK_RESET_TB  ?= scripts/reset_tb.sv
CHECK_BIST_ARGS ?=
CHECK_SCAN_TOP_ARGS ?=
FLAT_SDC_DIR    ?= constraints
MACRO_MODELS    := tb/models/fakeregfile_128x64.v tb/models/fakeregfile_64x64.v
CELL_MODELS     := $(CHECKS)/cells/asap7_cells.v

# Netlists: the final ones that sign-off judged, else the placed ones
SLICE_FINAL_V   ?= build/signoff/svd_slice/layout/final.v
TOP_FINAL_V     ?= build/signoff/ulithi_svd/layout/final.v
SLICE_PLACED_V  ?= build/svd_slice/placed.v
TOP_PLACED_V    ?= build/ulithi_svd/placed.v
SLICE_CHECK_V   ?= $(if $(wildcard $(SLICE_FINAL_V)),$(SLICE_FINAL_V),$(SLICE_PLACED_V))
TOP_CHECK_V     ?= $(if $(wildcard $(TOP_FINAL_V)),$(TOP_FINAL_V),$(TOP_PLACED_V))

# The netlists that the layout started from, which tell its own cells apart
SLICE_START_V   ?= build/svd_slice/results/asap7/svd_slice/base/1_2_yosys.v
TOP_START_V     ?= build/ulithi_svd/results/asap7/ulithi_svd/base/1_2_yosys.v

# Every check runs, and the target fails if any does
CHECK_TARGETS   := checks-scan checks-reset checks-latency checks-readpath checks-vt checks-bist
CHECK_MAKEFILE  := $(firstword $(MAKEFILE_LIST))

checks:
	@mkdir -p $(CHECKS)
	@status=0; \
	for target in $(CHECK_TARGETS); do \
	    if $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) $$target > $(CHECKS)/$$target.log 2>&1; then \
	        echo "PASS  $$target"; \
	    else \
	        echo "FAIL  $$target  ($(CHECKS)/$$target.log)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

$(CELL_MODELS): scripts/kit_cells.py
	python3 scripts/kit_cells.py --clock-to-q-ns 0.01 $@

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

checks-scan: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan
	rm -f $(CHECKS)/scan/*/result.json
	status=0; \
	python3 scripts/check_scan.py run svd_slice $(SLICE_CHECK_V) --work $(CHECKS)/scan/svd_slice \
	    --sim $(SIM_RUN) --seed $(CHECK_SEED) --model $(CELL_MODELS) --model tb/models/fakeregfile_128x64.v \
	    || status=1; \
	python3 scripts/check_scan.py run ulithi_svd $(TOP_CHECK_V) --work $(CHECKS)/scan/ulithi_svd \
	    --sim $(SIM_RUN) --seed $(CHECK_SEED) --block $(SLICE_CHECK_V) --model $(CELL_MODELS) \
	    $(addprefix --model ,$(MACRO_MODELS)) $(CHECK_SCAN_TOP_ARGS) || status=1; \
	python3 scripts/check_scan.py summary $(CHECKS)/scan/svd_slice/result.json \
	    $(CHECKS)/scan/ulithi_svd/result.json \
	    --results $(CHECKS)/scan_results.txt || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

checks-reset: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/reset
	$(SIM_RUN) reset_tb $(CHECK_SEED) $(CHECK_INCLUDES) $(CHECK_RESET_TB) $(CHECK_RTL) $(MACRO_MODELS) \
	    $(CELL_MODELS) > $(CHECKS)/reset/sim.log 2>&1 || { tail -n 20 $(CHECKS)/reset/sim.log; exit 1; }
	grep '^RESET' $(CHECKS)/reset/sim.log
	grep -q '^RESET PASS$$' $(CHECKS)/reset/sim.log

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

LATENCY_BENCH_LOGS ?= build/signoff/ulithi_svd*/bench/run*.log

checks-latency:
	@mkdir -p $(CHECKS)
	python3 scripts/check_latency.py $(SLICE_CHECK_V) \
	    --bench-log '$(LATENCY_BENCH_LOGS)' | tee $(CHECKS)/latency.txt

checks-readpath:
	@mkdir -p $(CHECKS)
	status=0; \
	python3 scripts/check_readpath.py $(SLICE_CHECK_V) --top svd_slice --synth $(SLICE_START_V) \
	    || status=1; \
	python3 scripts/check_readpath.py $(TOP_CHECK_V) --top ulithi_svd --synth $(TOP_START_V) \
	    --block $(SLICE_CHECK_V) || status=1; \
	exit $$status

checks-vt:
	python3 scripts/check_vt.py svd_slice=$(SLICE_CHECK_V) ulithi_svd=$(TOP_CHECK_V)

# ------------------------------------------------------------------------------
# Memory BIST
# ------------------------------------------------------------------------------

# A simulator run takes close to two cores, so the 98 runs go one at a time

checks-bist: $(CELL_MODELS)
	python3 scripts/check_bist.py --work $(CHECKS)/bist --sim $(SIM_RUN) --seed $(CHECK_SEED) $(CHECK_BIST_ARGS) \
	    --jobs $(CHECK_SIM_JOBS) --results $(CHECKS)/bist_results.txt -- \
	    $(CHECK_INCLUDES) $(CHECK_TB) $(CHECK_RTL) $(MACRO_MODELS) $(CELL_MODELS)

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# FLAT_STAGE=final reads sign-off's netlists and extracted parasitics with
# propagated clocks. FLAT_STAGE=placed reads the placed netlists with
# parasitics estimated from the placed layouts and ideal clocks.
FLAT_STAGE      ?= final
FLAT_WORK       := $(CHECKS)/flat/$(FLAT_STAGE)
SLICE_LEF       ?= build/svd_slice/views/svd_slice.lef
TOP_FINAL_SPEF  ?= build/signoff/ulithi_svd/parasitics/PROCESS.spef
SLICE_FINAL_SPEF ?= build/signoff/svd_slice/parasitics/PROCESS.spef
TOP_PLACED_DEF  ?= build/ulithi_svd/placed.def
SLICE_PLACED_DEF ?= build/svd_slice/placed.def

ifeq ($(FLAT_STAGE),placed)
FLAT_INPUTS     := --top-netlist $(TOP_PLACED_V) --slice-netlist $(SLICE_PLACED_V) \
                   --top-def $(TOP_PLACED_DEF) --slice-def $(SLICE_PLACED_DEF) --slice-lef $(SLICE_LEF) \
                   --top-spef $(FLAT_WORK)/ulithi_svd.spef --slice-spef $(FLAT_WORK)/svd_slice.spef
else
FLAT_INPUTS     := --top-netlist $(TOP_FINAL_V) --slice-netlist $(SLICE_FINAL_V) --propagated \
                   --top-spef $(TOP_FINAL_SPEF) \
                   --slice-spef $(SLICE_FINAL_SPEF)
endif

flat-timing:
	@mkdir -p $(FLAT_WORK)
	python3 scripts/flat_timing.py --stage $(FLAT_STAGE) $(FLAT_INPUTS) --sdc-dir $(FLAT_SDC_DIR) --work $(FLAT_WORK) \
	    --jobs $(CHECK_JOBS) --results $(CHECKS)/flat_timing_$(FLAT_STAGE).txt

# ------------------------------------------------------------------------------
# Hand-off results
# ------------------------------------------------------------------------------

# The scan shift and BIST simulations and the flat timing of the final
# netlists, as committed in results/ for chip integration. Each file names
# the script that wrote it; this target only copies them.
# Each file then starts with the run and commit that made it, so the target
# needs the run's number, as in make results RESULTS_RUN=21.
# RESULTS_DIR is results/ for 1.0 and results/release_1.3/ for 1.3.
RESULTS_DIR ?= results

results: checks flat-timing
	test -n "$(RESULTS_RUN)"
	mkdir -p $(RESULTS_DIR)
	commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!results' || echo +modified); \
	for pair in scan_results.txt:scan_shift.txt bist_results.txt:bist.txt flat_timing_final.txt:flat_timing.txt; do \
	    ( echo "Run $(RESULTS_RUN) at commit $$commit"; echo; cat $(CHECKS)/$${pair%%:*} ) > $(RESULTS_DIR)/$${pair##*:} || exit 1; \
	done

# ------------------------------------------------------------------------------
# Bad inputs, each of which its check must reject
# ------------------------------------------------------------------------------

BAD             := tests/cases/checks_bad

define rejects
if $(2) > $(CHECKS)/bad/$(1).log 2>&1; then \
    echo "FAIL  $(1) passed its bad input"; status=1; \
elif grep -q -- '$(3)' $(CHECKS)/bad/$(1).log; then \
    echo "PASS  $(1) rejected its bad input"; \
else \
    echo "FAIL  $(1) failed without '$(3)' ($(CHECKS)/bad/$(1).log)"; status=1; \
fi;
endef

checks-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/bad
	@status=0; \
	$(call rejects,scan,python3 scripts/check_scan.py run svd_slice $(BAD)/scan_slice.v \
	    --work $(CHECKS)/bad/scan --sim $(SIM_RUN) --model $(CELL_MODELS),scan_out never repeats scan_in) \
	$(call rejects,reset,$(SIM_RUN) reset_tb $(CHECK_SEED) -I rtl scripts/reset_tb.sv \
	    $(BAD)/reset_top.v,RESET FAIL at) \
	$(call rejects,latency,python3 scripts/check_latency.py $(BAD)/latency_slice.v,FAIL read_to_write) \
	$(call rejects,readpath,python3 scripts/check_readpath.py $(BAD)/readpath_slice.v --top svd_slice \
	    --synth $(BAD)/readpath_slice.v,FAIL read_path) \
	$(call rejects,vt,python3 scripts/check_vt.py svd_slice=$(BAD)/vt_slice.v,FAIL slvt_share) \
	$(call rejects,bist,python3 scripts/check_bist.py --logs $(BAD)/bist_slow.log,FAIL bist_slow) \
	$(call rejects,flat,python3 scripts/flat_timing.py --stage final --top-netlist $(SLICE_PLACED_V) \
	    --slice-netlist $(SLICE_PLACED_V) --top-spef $(BAD)/absent.spef --slice-spef $(BAD)/absent.spef \
	    --work $(CHECKS)/bad/flat --results $(CHECKS)/bad/flat_timing.txt,ERROR missing) \
	exit $$status
