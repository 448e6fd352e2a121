#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_unit.sh
# Runs one unit bench of tests/unit on one source tree
# ------------------------------------------------------------------------------

# Run as tests/unit/run_unit.sh BENCH RTL_DIR OUT_DIR [SEED], from the
# project's root, where BENCH is bd_ram_order or sram_write_edge. RTL_DIR is
# rtl (1.0 and 1.1) or a patched copy's rtl (1.2 and 1.3), whose wrappers
# gate the macro clocks and have a test enable (GATED_SOURCES). Passes only
# on the bench's own BENCH PASS line.
set -uo pipefail

bench=$1
rtl=$2
out=$3
seed=${4:-1}
mkdir -p "$out"

case $bench in
    bd_ram_order)
        files=("$rtl/bd_ram.v" "$rtl/mem_collar.v" "$rtl/sram_2p_64x64.v" tb/models/fakeregfile_64x64.v) ;;
    sram_write_edge)
        files=("$rtl/sram_2p_128x64.v" "$rtl/sram_2p_64x64.v" tb/models/fakeregfile_128x64.v
               tb/models/fakeregfile_64x64.v) ;;
    *)
        echo "FAIL unknown unit bench $bench"
        exit 1 ;;
esac

defines=()
if grep -q "test_en" "$rtl/sram_2p_64x64.v"; then
    defines+=(+define+GATED_SOURCES)
    files+=(tb/unit/chase/kit_cells.v tests/unit/icg_cells.v)
fi

log="$out/$bench.log"
tools/sim_run.sh "tb_$bench" "$seed" "${defines[@]}" "tests/unit/tb_$bench.sv" "${files[@]}" > "$log" 2>&1
status=$?
grep -E "^[a-z_ ]+: [0-9]+ cycles|^[0-9]+: |ERROR|Error" "$log" | head -n 12
if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    echo "PASS $bench ($rtl, seed $seed)"
    exit 0
fi
echo "FAIL $bench ($rtl, seed $seed, exit $status, $log)"
exit 1
