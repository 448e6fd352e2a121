#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_bd_ram_order.sh
# Runs the bd_ram write-order bench on one source tree
# ------------------------------------------------------------------------------

# Run as tests/unit/run_bd_ram_order.sh RTL_DIR OUT_DIR [SEED], from the
# project's root. RTL_DIR is rtl (1.0 and 1.1) or a patched copy's rtl
# (1.2 and 1.3), whose wrapper has scan_en and clock gates. Passes only on
# the bench's own BENCH PASS line.
set -uo pipefail

rtl=$1
out=$2
seed=${3:-1}
mkdir -p "$out"

defines=()
if grep -q "scan_en" "$rtl/bd_ram.v"; then
    defines+=(+define+BD_RAM_SCAN_EN)
fi

files=(tests/unit/tb_bd_ram_order.sv "$rtl/bd_ram.v" "$rtl/mem_collar.v" "$rtl/sram_2p_64x64.v"
       tb/models/fakeregfile_64x64.v tb/unit/chase/kit_cells.v tests/unit/icg_cells.v)

log="$out/bd_ram_order.log"
tools/sim_run.sh tb_bd_ram_order "$seed" "${defines[@]}" "${files[@]}" > "$log" 2>&1
status=$?
grep -E "bd_ram write order|not released|sees a read|never reached|Error|error" "$log" | head -n 12
if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    echo "PASS bd_ram write order ($rtl, seed $seed)"
    exit 0
fi
echo "FAIL bd_ram write order ($rtl, seed $seed, exit $status, $log)"
exit 1
