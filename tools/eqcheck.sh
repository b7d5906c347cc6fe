#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eqcheck.sh  Equivalence of a netlist with the RTL
# ----------------------------------------------------------------------------

# Usage: tools/eqcheck.sh NETLIST STAGES SOURCES WORK TOP TAIL_DEPTH "CLOCKS"

set -euo pipefail

netlist=$1
stages=$2
sources=$3
work=$4
top=$5
tail_depth=$6
clocks=$(echo $7 | sed 's/ \+/, /g')

: "${SYNTH:=gatesyn}"
: "${EQUIV:=eqcheck}"
: "${THREADS:=4}"
: "${EQCHECK_WALL_S:=3600}"

# ============================================================================
# Job folder
# ============================================================================

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level down.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
pads=$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
macros=()
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
  macros+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# ============================================================================
# Reference
# ============================================================================

# SRAMs have no function in their Liberty, so both designs keep them as boxes
# that are compared at their pins.
parameters=()
if [ "$top" = askim_chip ]; then
  parameters=(-G "TAIL_DEPTH=$tail_depth")
fi
libraries=()
for library in "$cells" "$pads" "${macros[@]}"; do
  libraries+=(--lib "$library")
done
"$SYNTH" ref --top "$top" "${libraries[@]}" \
  "${parameters[@]}" --findings "$work/in/reference.findings" --threads "$THREADS" \
  -o "$work/in/reference.v" $(grep -v '^\s*$' "$sources") >"$work/reference.log" 2>&1 \
  || { tail -n 20 "$work/reference.log"; exit 5; }

# The pad Liberty has no function, so a pad would be a box whose output is
# free, and the held scan_en would not reach the scan flip-flops. The check
# reads this plain Liberty of the pads and bond pads in its place.
cat >"$work/in/pads.lib" <<EOF
library (askim_pads) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  cell (sg13g2_IOPadIn) {
    pin (pad) { direction : input; }
    pin (p2c) { direction : output; function : "pad"; }
  }
  cell (sg13g2_IOPadOut16mA) {
    pin (c2p) { direction : input; }
    pin (pad) { direction : output; function : "c2p"; }
  }
  cell (bondpad_70x70) {
    pin (pad) { direction : input; }
  }
  cell (sg13g2_IOPadVdd) { }
  cell (sg13g2_IOPadVss) { }
  cell (sg13g2_IOPadIOVdd) { }
  cell (sg13g2_IOPadIOVss) { }
}
EOF

# Pad fillers and corners of a layout netlist have no Liberty and no pins.
physical=$( (grep -oE '^\s*(sg13g2_Filler[0-9]+|sg13g2_Corner)\s' "$work/in/netlist.v" || true) \
  | tr -d ' ' | sort -u | paste -sd, - | sed 's/,/, /g')

# ============================================================================
# Job
# ============================================================================

# Functional mode only: the test clock muxes and the scan enables are held
# off. With asynchronous clocks the pulse rule is off, so crossings and
# glitches are left to the crossing and timing checks.
constants="{}"
if [ "$top" = askim_chip ]; then
  constants="{test_mode: 0, scan_en: 0}"
fi

cat >"$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', 'in/pads.lib', '${macros[0]}', '${macros[1]}']
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
constants: $constants
control_rule: off
ignored_cells: [$physical]
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQCHECK_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# ============================================================================
# Check
# ============================================================================

cd "$work"
status=0
"$EQUIV" --config job.yaml || status=$?
case $status in
  0) echo "eqcheck: equivalent" ;;
  1) echo "eqcheck: NOT equivalent (see $work/report.json)" ;;
  2) echo "eqcheck: no answer within the budget (see $work/eqcheck.log)" ;;
  *) echo "eqcheck: could not run, exit $status (see $work/eqcheck.log)" ;;
esac
exit $status
