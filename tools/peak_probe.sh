#!/usr/bin/env bash
# Runs +test=peak in poppy with tb/peak_probe.sv bound into the top, and
# compares the window that the bench finds at the ports with the one that the
# probe finds on the grants and the tile writer's pop. With --self-test it
# also runs a copy of the bench whose grant-to-output lag is one cycle short,
# which must fail. Each run is made at the core period of each grade
# (BENCH_PERIODS, 8.68 and 7.5 ns by default).
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/peak_probe
sram=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build
read -r -a periods <<< "${BENCH_PERIODS:-8.68 7.5}"
mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
top=$(python3 -c "import json; print(json.load(open('design.json'))['bench']['top'])")
models=(-DFUNCTIONAL
  $sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  $sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v)

# compare BENCH LOG PERIOD: 0 when the bench passed and both windows agree
compare() {
  local bench=$1 log=$2 period=$3
  timeout 300 poppy sim --cache $build/cache --seed 1 "${models[@]}" "${design[@]}" $bench tb/peak_probe.sv \
    --top $top +test=peak +period_ns=$period > $log 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' $log; then
    echo "peak run did not pass (exit $status, $log)"
    return 1
  fi
  python3 - "$log" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
found = {}
for kind, name, value in re.findall(r"^(FIGURE|PROBE) (peak_start_ns|peak_end_ns|peak_cycles) (\S+)$", text, re.M):
    found[(kind, name)] = float(value)
names = ("peak_start_ns", "peak_end_ns", "peak_cycles")
missing = [f"{k} {n}" for k in ("FIGURE", "PROBE") for n in names if (k, n) not in found]
if missing:
    print("missing lines: " + ", ".join(missing))
    sys.exit(1)
for n in names:
    print(f"{n}: bench {found[('FIGURE', n)]:g}, probe {found[('PROBE', n)]:g}")
if any(abs(found[("FIGURE", n)] - found[("PROBE", n)]) > 1e-3 for n in names):
    print("the bench's window differs from the design's")
    sys.exit(1)
PY
}

failed=0
for period in "${periods[@]}"; do
  if compare tb/tb_batken_tpr.sv $build/peak_$period.log $period; then
    echo "PASS peak window at $period ns: the bench's window is the design's"
  else
    echo "FAIL peak window at $period ns"
    failed=1
  fi
done

if [ "${1:-}" = "--self-test" ]; then
  sed 's/GRANT_TO_OUTPUT_CYCLES = [0-9]*;/GRANT_TO_OUTPUT_CYCLES = 10;/' tb/tb_batken_tpr.sv > $build/tb_short_lag.sv
  if cmp -s tb/tb_batken_tpr.sv $build/tb_short_lag.sv; then
    echo "FAIL self-test: the lag could not be changed in the copy"
    failed=1
  elif compare $build/tb_short_lag.sv $build/short_lag.log ${periods[0]} > $build/short_lag.out; then
    echo "FAIL self-test: a bench one cycle short of the lag was not caught"
    failed=1
  else
    echo "PASS self-test: a bench one cycle short of the lag fails ($(tail -n 1 $build/short_lag.out))"
  fi
fi
exit $failed
