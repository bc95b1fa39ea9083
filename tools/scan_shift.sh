#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?netlist}
report=${2:?stitching log with the chain lengths}
design_file=${DESIGN_FILE:-design.json}
build=${CHECKS_BUILD:-build/checks}/scan_shift
sram=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build
for file in "$netlist" "$report" "$design_file"; do
  if [ ! -f "$file" ]; then
    echo "FAIL scan shift: no file $file"
    exit 1
  fi
done
design_key() {
  python3 -c "import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; \
print('\n'.join(value) if isinstance(value, list) else value)" "$design_file" "$1"
}
top=$(design_key top)
mapfile -t macros < <(design_key macros)
if [ -z "$top" ] || [ ${#macros[@]} -eq 0 ]; then
  echo "FAIL scan shift: $design_file gives no top or no macros"
  exit 1
fi

# CHAIN LENGTHS
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
  length=$(sed -n "s/^scan: chain $chain on [a-z_]*, \([0-9]*\) flops$/\1/p" "$report")
  if [ "$(echo "$length" | wc -w)" -ne 1 ]; then
    echo "FAIL scan shift: the report $report gives no single length for chain $chain"
    exit 1
  fi
  lengths+=("+length$chain=$length")
done

# BENCH
# The bench instantiates the two-lane top; another level's top takes its
# place in a copy
bench=tests/scan_shift_tb.sv
if [ "$top" != batken_tpr ]; then
  bench=$build/scan_shift_tb.sv
  sed "s/^\( *\)batken_tpr dut (/\1$top dut (/" tests/scan_shift_tb.sv > $bench
  if cmp -s tests/scan_shift_tb.sv $bench; then
    echo "FAIL scan shift: tests/scan_shift_tb.sv has no instance of batken_tpr to put $top in"
    exit 1
  fi
fi

# SIMULATION
# The cells' own specify delays stay in: without them a flop behind a deeper
# gated clock tree takes its neighbour's new bit in the same step.
models=()
for macro in "${macros[@]}"; do
  models+=("$sram/verilog/$macro.v")
done
log=$build/scan_shift.log
timeout 900 poppy sim --cache $build/cache --threads 4 --seed 1 -DFUNCTIONAL "${models[@]}" \
  $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v \
  "$netlist" $bench --top scan_shift_tb "${lengths[@]}" > $log 2>&1
status=$?

# VERDICT
grep -E '^chain [0-9]|^ERROR' $log | head -n 20
result=$(grep -E '^(PASS|FAIL) scan shift' $log | tail -n 1)
if [ $status -eq 0 ] && [[ $result == PASS* ]]; then
  echo "$result ($netlist)"
  exit 0
fi
echo "${result:-FAIL scan shift: no verdict, simulator exit $status} ($netlist, $log)"
exit 1
