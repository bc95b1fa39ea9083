#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# --design FILE picks the level (design.json by default)
design_file=design.json
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --design) design_file=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "FAIL macro probe: unknown option $1"; exit 1 ;;
  esac
done
if [ ! -f "$design_file" ]; then
  echo "FAIL macro probe: no design file $design_file"
  exit 1
fi

# DESIGN FILE
level=$(basename "$design_file" .json)
build=${BUILD_ROOT:-build}/macro_probe
[ "$level" = design ] || build=$build/$level
sram=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build
field() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))" "$design_file" "$1"
}
mapfile -t design < <(field "'\n'.join(d['files'])")
mapfile -t runs < <(field "'\n'.join(d['bench']['plusargs'])")
mapfile -t macros < <(field "'\n'.join(d['macros'])")
read -r -a defines <<< "$(field "' '.join('-D' + x for x in d['bench'].get('defines', []))")"
top=$(field "d['bench']['top']")

# Every run at the core period of each grade of the two-lane block, or at
# the design file's own core period for another level
if [ "$level" = design ]; then
  default_periods="8.68 7.5"
else
  default_periods=$(field "d['clocks'][0]['period_ns']")
fi
read -r -a periods <<< "${BENCH_PERIODS:-$default_periods}"

# The banks and the three tables, one probe each
banks=$(field "next((int(x.split('=')[1]) for x in d['bench'].get('defines', []) if x.startswith('TPR_BANKS=')), 8)")
export PROBES_EXPECTED=$((banks + 3))
models=(-DFUNCTIONAL)
for macro in "${macros[@]}"; do
  models+=($sram/verilog/$macro.v)
done
models+=($sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v)

# probe VARIANT PERIOD RUN FILES...: simulates one run and prints one line
# with the bench's verdict and the probe's counts; 0 when both are clean
probe() {
  local variant=$1 period=$2 run=$3
  shift 3
  local log=$build/$variant/${run#+test=}_$period.log
  mkdir -p $build/$variant
  timeout 600 poppy sim --threads 1 --build-threads 1 --cache $build/$variant/cache --seed 1 \
    "${models[@]}" "${defines[@]}" "$@" tb/tb_batken_tpr.sv tb/macro_probe.sv \
    --top $top $run +period_ns=$period > $log 2>&1
  local status=$?
  python3 - "$log" "$status" "$run" "$period" <<'PY'
import os, re, sys
log, status, run, period = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
text = open(log).read()
bench = "PASS" if re.search(r"^BENCH PASS$", text, re.M) else "FAIL"
probes = re.findall(r"^PROBE macro_pins (\S+) edges (\d+) bist_en_changes (\d+) busy_changes (\d+) "
                    r"conflicts (\d+) unknown (\d+) bad_delay (\d+) violations (\d+)$", text, re.M)
counts = [list(map(int, p[1:])) for p in probes]
changes = sum(c[1] for c in counts)
busy = sum(c[2] for c in counts)
conflicts = sum(c[3] for c in counts)
violations = sum(c[6] for c in counts)
problems = []
if status != 0:
    problems.append(f"exit {status}")
if bench != "PASS":
    problems.append("no BENCH PASS")
expected = int(os.environ["PROBES_EXPECTED"])
if len(probes) != expected:
    problems.append(f"{len(probes)} macro probes reported, {expected} expected")
if any(c[0] == 0 for c in counts):
    problems.append("a probe saw no clock edge")
if run in ("+test=mbist", "+test=reset_test") and any(c[1] == 0 for c in counts):
    problems.append("a macro saw no BIST_EN change")
if violations:
    problems.append(f"{violations} violations")
print(f"{run} at {period} ns: bench {bench}, {len(probes)} macros, {changes} BIST_EN changes, "
      f"{busy} next to an access, {conflicts} port conflicts, {violations} violations in all"
      + (f" ({'; '.join(problems)}, {log})" if problems else ""))
sys.exit(1 if problems else 0)
PY
}

failed=0
for period in "${periods[@]}"; do
  for run in "${runs[@]}"; do
    if line=$(probe real $period $run "${design[@]}"); then
      echo "pass $line"
    else
      echo "FAIL $line"
      failed=1
    fi
  done
done

# SELF-TEST
# Mutant 106 of the sign-off (105 before release 1.1) holds the BIST port B enable of the banks at 1.
# Every bench run passes on it, and both BIST runs must fail on the probe.
if [ $self_test -eq 1 ]; then
  mutant=$build/m106
  rm -rf $mutant/rtl
  mkdir -p $mutant/rtl
  cp "${design[@]}" $mutant/rtl/
  sed -i "s/^\( *\)bank_b_men <= .*;$/\1bank_b_men <= 1'b1;/" $mutant/rtl/tpr_mbist.sv
  mutated=()
  for file in "${design[@]}"; do
    mutated+=("$mutant/rtl/$(basename "$file")")
  done
  if [ "$(grep -c "bank_b_men <= 1'b1;" $mutant/rtl/tpr_mbist.sv)" -ne 2 ]; then
    echo "FAIL self-test: mutant 106 could not be applied to the copy"
    failed=1
  else
    for run in +test=mbist +test=reset_test; do
      if line=$(probe m106 ${periods[0]} $run "${mutated[@]}"); then
        echo "FAIL self-test: mutant 106 not caught by the probe in $line"
        failed=1
      elif grep -q " 0 violations in all" <<< "$line"; then
        echo "FAIL self-test: mutant 106 fails $line, but not on the probe"
        failed=1
      else
        echo "PASS self-test: mutant 106 fails $line"
      fi
    done
  fi
fi
exit $failed
