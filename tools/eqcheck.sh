#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# eqcheck.sh
# Placed netlist against the RTL, scan held off
# ------------------------------------------------------------------------------

set -euo pipefail

build=$1
columns=$2
threads=$3
wall=$4
netlist=${5:-$build/4_place/csf.v}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

work=$build/5_eqcheck
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

libs=()
for vt in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
    done
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram7_256x32.lib" "$lib_dir/fakeregfile_32x46.lib")

# Reference without the scan outputs, which the RTL ties low
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top csf -G COLUMNS="$columns" --threads "$threads" "${lib_args[@]}" \
    --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $(ls rtl/*.sv | sort)

# The netlist loses its scan outputs too, which stay as inner wires.
perl -0pe 's/,\s*scan_out\)/)/; s/^\s*scan_out,\s*\n//m; s/output \[7:0\] scan_out;/wire [7:0] scan_out;/' \
    "$netlist" > "$work/in/placed.v"
# An ECO on spare cells keeps the spares' names in the layout. EQUIV_NAMES
# lists each such instance with the name that synthesis gave its register, and
# the copy takes those names, so that the synthesis hints apply.
if [ -n "${EQUIV_NAMES:-}" ]; then
    [ -s "$EQUIV_NAMES" ] || { echo "eqcheck.sh: no names in $EQUIV_NAMES"; exit 1; }
    while IFS=$'\t' read -r from to; do
        grep -q "^ *[A-Za-z0-9_]* $from (" "$work/in/placed.v" || { echo "eqcheck.sh: no instance $from"; exit 1; }
        FROM=$from TO=$to perl -pi -e 's/^(\s*\w+\s+)\Q$ENV{FROM}\E(\s+\()/$1\\$ENV{TO} $2/' "$work/in/placed.v"
    done < "$EQUIV_NAMES"
fi
cp -r "$build/1_synth/hints" "$work/in/hints"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/placed.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'csf'"
    echo "verilog_design2_top: 'csf'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_core']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_R', 'DECAP*', 'FILLER*']"
    echo "clock_gates: as_enables"
    echo "hints: ['in/hints']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
