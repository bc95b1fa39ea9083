#!/usr/bin/env bash
# Runs +test=mbist in poppy once for each macro with tb/bist_fault.sv planting
# a stuck read data bit in it (on port A and on port B of every bank), and
# requires the bench to pass while it expects that macro's fail bit alone.
# One more run with a fault in bank 0 sweeps a core reset over the capture of
# MBIST_STATUS after the failing run.
# With --self-test it also plants a fault that the bench is not told of, and
# one in another macro than it expects, which must both fail. --design FILE
# picks the level (design.json by default), at its own core period.
set -uo pipefail
cd "$(dirname "$0")/.."

design_file=design.json
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --design) design_file=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "FAIL bist faults: unknown option $1"; exit 1 ;;
  esac
done
if [ ! -f "$design_file" ]; then
  echo "FAIL bist faults: no design file $design_file"
  exit 1
fi

# DESIGN FILE
level=$(basename "$design_file" .json)
build=${BUILD_ROOT:-build}/bist_faults/$level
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
period=$(field "d['clocks'][0]['period_ns']")
banks=$(field "next((int(x.split('=')[1]) for x in d['bench'].get('defines', []) if x.startswith('TPR_BANKS=')), 8)")
models=(-DFUNCTIONAL)
for macro in "${macros[@]}"; do
  models+=($sram/verilog/$macro.v)
done
models+=($sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v)

# MACROS IN MBIST_STATUS ORDER
instances=()
for ((bank = 0; bank < banks; bank++)); do
  instances+=(u_bank_$bank)
done
instances+=(u_table_even u_table_odd u_coef_table)

# plant NAME INSTANCE PORT [PLUSARGS...]: 0 when the bench passed with the
# fault held in that macro for at least one edge
plant() {
  local name=$1 instance=$2 port=$3
  shift 3
  local log=$build/$name.log
  timeout 300 poppy sim --threads 1 --build-threads 2 --cache $build/cache --seed 1 "${models[@]}" "${defines[@]}" \
    "${design[@]}" tb/tb_batken_tpr.sv tb/bist_fault.sv --top $top +test=mbist \
    +bist_fault_at=$instance +bist_fault_port=$port "$@" +period_ns=$period > $log 2>&1
  local status=$?
  local planted
  planted=$(grep -c "^FAULT planted at $top.dut.$instance.u_bist_fault port $port .* held for [1-9]" $log)
  if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' $log || grep -q 'BENCH FAIL' $log || [ "$planted" -ne 1 ]; then
    echo "$instance port $port: exit $status, $(grep -m 1 -E 'ERROR|BENCH FAIL' $log || echo 'no fault planted') ($log)"
    return 1
  fi
  echo "$instance port $port: $(grep -m 1 '^BIST expects' $log), $(grep -c ': fail$' $log) fail line"
}

failed=0
for index in "${!instances[@]}"; do
  ports=(A)
  [ $index -lt $banks ] && ports=(A B)
  for port in "${ports[@]}"; do
    if line=$(plant ${instances[$index]}_$port ${instances[$index]} $port +bist_fault=$index); then
      echo "pass $line"
    else
      echo "FAIL $line"
      failed=1
    fi
  done
done

# CORE RESET BEFORE THE STATUS CAPTURE
if line=$(plant status_reset u_bank_0 A +bist_fault=0 +bist_reset_sweep); then
  echo "pass status reset sweep, $(grep -m 1 '^MBIST_STATUS with core_rst_n' $build/status_reset.log)"
else
  echo "FAIL status reset sweep: $line"
  failed=1
fi

# SELF-TEST
if [ $self_test -eq 1 ]; then
  if line=$(plant unexpected u_bank_0 B); then
    echo "FAIL self-test: a fault the bench was not told of passed ($line)"
    failed=1
  else
    echo "PASS self-test: a fault the bench was not told of fails ($line)"
  fi
  if line=$(plant misplaced u_table_even A +bist_fault=$((banks + 1))); then
    echo "FAIL self-test: a fault in another macro than expected passed ($line)"
    failed=1
  else
    echo "PASS self-test: a fault in another macro than expected fails ($line)"
  fi
fi
exit $failed
