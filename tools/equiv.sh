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

# The top keeps the slices as black boxes and has three clocks, whose
# crossings the checker leaves to sign-off's crossing check
boxes=()
clocks="'core_clk'"
rules=()
constants="scan_en: 0"
if [ "$top" != svd_slice ]; then
    boxes=(--blackbox svd_slice)
    clocks="'core_clk', 'apb_clk', 'test_clk'"
    rules=("control_rule: off")
    constants="scan_en: 0, test_mode: 0"
fi

# Reference from the RTL. The scan outputs exist only once the chains are
# stitched, so they leave both designs.
include=$(dirname "$1")
library_flags=()
for library in "${liberty[@]}"; do
    library_flags+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_flags[@]}" -I "$include" "${boxes[@]}" \
    --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
no_scan_out() {
    perl -0pe "s/(module $top\\s*\\([^;]*?),\\s*scan_out\\b/\\1/; s/output (\\[\\d+:0\\]) scan_out;/wire \\1 scan_out;/" "$1"
}
no_scan_out "$netlist" > "$work/in/net.v"

# Synthesis's inner stages of the same RTL, where EQUIV_HINTS names them,
# guide the search; the top needs them to finish
hints=()
if [ -n "${EQUIV_HINTS:-}" ]; then
    rm -rf "$work/in/stages"
    cp -r "$EQUIV_HINTS" "$work/in/stages"
    hints=("hints: ['in/stages']")
fi

# One job: $1 its folder, $2 and $3 the golden and candidate inputs, $4 the
# golden's cell form, then any further lines. The checker refuses links and
# inputs in its own folder, so each job runs in a real folder with its
# inputs one below.
write_job() {
    local folder=$1 golden=$2 candidate=$3 coarse=$4
    shift 4
    mkdir -p "$folder"
    {
        echo "input_paths:"
        echo "  - ['$golden', 'in/ref.v.boxes']"
        echo "  - ['$candidate', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(printf "'%s', " "${liberty[@]}" | sed 's/, $//')]"
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: $coarse"
        echo "clock: [$clocks]"
        for rule in "${rules[@]}"; do
            echo "$rule"
        done
        echo "constants: {$constants}"
        for line in "$@"; do
            echo "$line"
        done
        echo "ignored_cells: [TAPCELL_ASAP7_75t_L]"
        echo "threads: ${NUM_CORES:-4}"
        echo "budget_wall_s: 1800"
        echo "report_json: 'report.json'"
        echo "log_file: 'equiv.log'"
    } > "$folder/job.yaml"
}

# A metal-only ECO's netlist comes from no synthesis, and the checker finds
# no relation between it and the RTL, even with the hints (INCONCLUSIVE).
# EQUIV_VIA then names a synthesis of the same RTL: the RTL is proved equal
# to it with the hints, and it to the netlist, register for register, and
# both proofs must pass.
if [ -n "${EQUIV_VIA:-}" ]; then
    no_scan_out "$EQUIV_VIA" > "$work/in/via.v"
    write_job "$work" in/ref.v in/via.v true "${hints[@]}"
    mkdir -p "$work/netlist/in"
    cp "$work/in/ref.v.boxes" "$work/in/via.v" "$work/in/net.v" "$work/netlist/in/"
    write_job "$work/netlist" in/via.v in/net.v false
    cd "$work"
    eqcheck --config job.yaml
    cd "$work/netlist"
    exec eqcheck --config job.yaml
fi

write_job "$work" in/ref.v in/net.v true "${hints[@]}"

cd "$work"
eqcheck --config job.yaml
