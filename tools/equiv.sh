#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# equiv.sh
# Placed netlist proved equal to the RTL
# ------------------------------------------------------------------------------

set -euo pipefail

top=$1
netlist=$2
mkdir -p "$3/in"
work=$(realpath "$3")
shift 3
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM

# Slow corner cells of both Vt and the register files, as in synthesis
liberty=()
for vt in LVT SLVT; do
    for family in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                  AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                  SEQ_${vt}_SS_nldm_220123.lib; do
        liberty+=("$libraries/asap7sc7p5t_$family")
    done
done
liberty+=("$libraries/fakeregfile_128x64.lib" "$libraries/fakeregfile_64x64.lib")

# Reference from the RTL. The scan outputs exist only once the chains are
# stitched, so they leave both designs.
boxes=()
if [ "$top" != svd_slice ]; then
    boxes=(--blackbox svd_slice)
fi
library_flags=()
for library in "${liberty[@]}"; do
    library_flags+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_flags[@]}" -I rtl "${boxes[@]}" \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
perl -0pe 's/,\n\s*scan_out\);/);/; s/output (\[\d+:0\]) scan_out;/wire $1 scan_out;/' \
    "$netlist" > "$work/in/net.v"

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with the inputs one below
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${liberty[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['core_clk']"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: [TAPCELL_ASAP7_75t_L]"
    echo "threads: ${NUM_CORES:-4}"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'equiv.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
