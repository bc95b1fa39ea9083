#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
build=build/checks/xcheck
sram=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

# SOURCES
models=(-DFUNCTIONAL
  $sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  $sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v)
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "FAIL xcheck: no netlist $netlist"
    exit 1
  fi
  design=("$netlist")
  options=(-nospecify)
  log=$build/netlist.log
else
  mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
  options=()
  log=$build/rtl.log
fi

# SIMULATION
timeout 900 poppy sim --cache $build/cache --threads 4 --seed 1 "${options[@]}" "${models[@]}" \
  "${design[@]}" tests/xcheck_tb.sv --top xcheck_tb > $log 2>&1
status=$?

# VERDICT
result=$(grep -E '^(PASS|FAIL) xcheck' $log | tail -n 1)
grep -E '^ERROR' $log | head -n 10
if [ $status -eq 0 ] && [[ $result == PASS* ]]; then
  echo "$result (${netlist:-RTL})"
  exit 0
fi
echo "${result:-FAIL xcheck: no verdict, simulator exit $status} (${netlist:-RTL}, $log)"
exit 1
