#!/usr/bin/env bash
# Runs +test=peak in poppy with tb/peak_probe.sv bound into the top, and
# compares the window that the bench finds at the ports with the one that the
# probe finds on the grants and the tile writer's pop. The probe's lag from
# grant to output beat over the window must be the bench's. With --self-test
# it also runs a copy of the bench whose grant-to-output lag is one cycle
# short, which must fail. --design FILE picks the level (design.json by
# default). Each run is made at the core period of each grade of the
# two-lane block (BENCH_PERIODS, 8.68 and 7.5 ns by default), or at the
# design file's own core period for another level.
set -uo pipefail
cd "$(dirname "$0")/.."

design_file=design.json
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --design) design_file=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "FAIL peak probe: unknown option $1"; exit 1 ;;
  esac
done
if [ ! -f "$design_file" ]; then
  echo "FAIL peak probe: no design file $design_file"
  exit 1
fi

# DESIGN FILE
level=$(basename "$design_file" .json)
build=${BUILD_ROOT:-build}/peak_probe
[ "$level" = design ] || build=$build/$level
sram=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build
field() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))" "$design_file" "$1"
}
mapfile -t design < <(field "'\n'.join(d['files'])")
mapfile -t macros < <(field "'\n'.join(d['macros'])")
read -r -a defines <<< "$(field "' '.join('-D' + x for x in d['bench'].get('defines', []))")"
top=$(field "d['bench']['top']")
if [ "$level" = design ]; then
  default_periods="8.68 7.5"
else
  default_periods=$(field "d['clocks'][0]['period_ns']")
fi
read -r -a periods <<< "${BENCH_PERIODS:-$default_periods}"
models=(-DFUNCTIONAL)
for macro in "${macros[@]}"; do
  models+=($sram/verilog/$macro.v)
done
models+=($sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v)

# compare BENCH LOG PERIOD: 0 when the bench passed, both windows agree and
# the probe's lag is the bench's
compare() {
  local bench=$1 log=$2 period=$3
  timeout 300 poppy sim --threads 2 --build-threads 2 --cache $build/cache --seed 1 "${models[@]}" "${defines[@]}" \
    "${design[@]}" $bench tb/peak_probe.sv --top $top +test=peak +period_ns=$period > $log 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' $log; then
    echo "peak run did not pass (exit $status, $log)"
    return 1
  fi
  python3 - "$log" "$bench" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
lag = re.search(r"GRANT_TO_OUTPUT_CYCLES = (\d+);", open(sys.argv[2]).read())
found = {}
for kind, name, value in re.findall(r"^(FIGURE|PROBE) (peak_start_ns|peak_end_ns|peak_cycles) (\S+)$", text, re.M):
    found[(kind, name)] = float(value)
names = ("peak_start_ns", "peak_end_ns", "peak_cycles")
missing = [f"{k} {n}" for k in ("FIGURE", "PROBE") for n in names if (k, n) not in found]
probe_lag = re.search(r"^PROBE peak_lag_cycles (-?\d+) (-?\d+) over (\d+) beats$", text, re.M)
if not probe_lag:
    missing.append("PROBE peak_lag_cycles")
if not lag:
    missing.append("GRANT_TO_OUTPUT_CYCLES in the bench")
if missing:
    print("missing lines: " + ", ".join(missing))
    sys.exit(1)
for n in names:
    print(f"{n}: bench {found[('FIGURE', n)]:g}, probe {found[('PROBE', n)]:g}")
lag_min, lag_max, beats = map(int, probe_lag.groups())
print(f"grant to beat: bench {lag.group(1)} cycles, probe {lag_min} to {lag_max} over {beats} beats")
if any(abs(found[("FIGURE", n)] - found[("PROBE", n)]) > 1e-3 for n in names):
    print("the bench's window differs from the design's")
    sys.exit(1)
if beats == 0 or lag_min != lag_max or lag_min != int(lag.group(1)):
    print("the design's lag from grant to beat is not the bench's")
    sys.exit(1)
PY
}

failed=0
for period in "${periods[@]}"; do
  if compare tb/tb_batken_tpr.sv $build/peak_$period.log $period; then
    echo "PASS peak window of $level at $period ns: the bench's window is the design's"
  else
    echo "FAIL peak window of $level at $period ns"
    failed=1
  fi
done

if [ $self_test -eq 1 ]; then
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
