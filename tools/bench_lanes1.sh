#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_ROOT:-build}/bench_lanes1
sram=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build
# Every run at the core period of each grade
read -r -a periods <<< "${BENCH_PERIODS:-8.68 7.5}"

# ONE-LANE COPY OF THE TOP
# The bench instantiates the top without parameters, so a copy with the
# other default stands in for the top alone; the units are the committed ones.
# The copy reports one lane and the eight-bank organization in CONFIG.
if ! grep -q 'parameter int LANES = 2' rtl/batken_tpr.sv; then
  echo "FAIL bench_lanes1: LANES default not found in rtl/batken_tpr.sv"
  exit 1
fi
sed 's/parameter int LANES = 2/parameter int LANES = 1/' rtl/batken_tpr.sv > $build/batken_tpr.sv
mapfile -t design < <(python3 -c "import json; print('\n'.join(f for f in json.load(open('design.json'))['files'] if not f.endswith('/batken_tpr.sv')))")
mapfile -t bench < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))")
top=$(python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
# The design file's identification, with CONFIG's lane count at 1
mapfile -t defines < <(python3 -c "
import json
for item in json.load(open('design.json'))['bench'].get('defines', []):
    key, value = item.split('=', 1)
    if key == 'TPR_CONFIG':
        value = f'{(int(value, 16) & ~0xF) | 1:08X}'
    print(f'-D{key}={value}')")
grep -q -- '-DTPR_CONFIG=' <<< "${defines[*]}" || defines+=(-DTPR_CONFIG=00000001)
models=(-DFUNCTIONAL
  $sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  $sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v)

# RUNS
failed=0
passed=0
runs=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['plusargs']))")
for period in "${periods[@]}"; do
  for run in "${@:-$runs}"; do
    for test in $run; do
      log=$build/${test#+test=}_$period.log
      timeout 600 poppy sim --threads 4 --build-threads 4 --cache $build/cache --seed 1 "${models[@]}" \
        "${defines[@]}" "${design[@]}" \
        $build/batken_tpr.sv "${bench[@]}" \
        --top $top $test +period_ns=$period > $log 2>&1
      status=$?
      if [ $status -eq 0 ] && [ "$(tail -n 1 $log)" = "BENCH PASS" ]; then
        echo "pass $test at $period ns (LANES = 1)"
        passed=$((passed + 1))
      else
        echo "FAIL $test at $period ns (LANES = 1, $log)"
        failed=$((failed + 1))
      fi
    done
  done
done
echo "bench_lanes1: $passed passed, $failed failed"
[ $failed -eq 0 ]
