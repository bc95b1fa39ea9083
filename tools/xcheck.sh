#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
self_test=0
if [ "$netlist" = --self-test ]; then
  self_test=1
  netlist=
fi
design_file=${DESIGN_FILE:-design.json}
build=${CHECKS_BUILD:-build/checks}/xcheck
sram=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build
if [ ! -f "$design_file" ]; then
  echo "FAIL xcheck: no design file $design_file"
  exit 1
fi
design_key() {
  python3 -c "import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; \
print('\n'.join(value) if isinstance(value, list) else value)" "$design_file" "$1"
}
top=$(design_key top)
mapfile -t macros < <(design_key macros)
if [ -z "$top" ] || [ ${#macros[@]} -eq 0 ]; then
  echo "FAIL xcheck: $design_file gives no top or no macros"
  exit 1
fi

# SOURCES
models=(-DFUNCTIONAL)
for macro in "${macros[@]}"; do
  models+=("$sram/verilog/$macro.v")
done
models+=($sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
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
  mapfile -t design < <(design_key files)
  options=()
  log=$build/rtl.log
fi

# BENCH
# The bench instantiates the two-lane top; another level's top takes its
# place in a copy
bench=tests/xcheck_tb.sv
if [ "$top" != batken_tpr ]; then
  bench=$build/xcheck_tb.sv
  sed "s/^\( *\)batken_tpr dut (/\1$top dut (/" tests/xcheck_tb.sv > $bench
  if cmp -s tests/xcheck_tb.sv $bench; then
    echo "FAIL xcheck: tests/xcheck_tb.sv has no instance of batken_tpr to put $top in"
    exit 1
  fi
fi

# SIMULATION
simulate() {
  local log=$1
  shift
  timeout 900 poppy sim --cache $build/cache --threads 4 --seed 1 "${options[@]}" "${models[@]}" \
    "$@" $bench --top xcheck_tb > $log 2>&1
  status=$?
  result=$(grep -E '^(PASS|FAIL) xcheck' $log | tail -n 1)
}

# BAD CASES
# Copies of the RTL with one reset taken out, each of which must fail for
# its own reason: bp_tvalid is a control output, and FRAME_ERR shows in STATUS
if [ $self_test -eq 1 ]; then
  failed=0
  for bad in "tpr_output_packer.sv bp_tvalid [1-9][0-9]* unknown control outputs" \
    "tpr_regs.sv frame_err [1-9][0-9]* STATUS reads wrong"; do
    read -r file register reason <<< "$bad"
    folder=$build/cases/$register
    rm -rf $folder
    mkdir -p $folder
    copies=()
    for source in "${design[@]}"; do
      if [ "$(basename $source)" = "$file" ]; then
        sed "0,/^ *$register <= 1'b0;\$/{//d}" $source > $folder/$file
        copies+=("$folder/$file")
      else
        copies+=("$source")
      fi
    done
    if [ ! -f $folder/$file ] || cmp -s $folder/$file $(dirname ${design[0]})/$file; then
      echo "FAIL xcheck self-test: no reset of $register found in $file"
      exit 1
    fi
    simulate $folder/xcheck.log "${copies[@]}"
    if [ $status -ne 0 ] && [[ $result =~ ^FAIL\ xcheck:.*\ $reason ]]; then
      echo "PASS xcheck self-test: $file without the reset of $register fails ($result)"
    else
      echo "FAIL xcheck self-test: $file without the reset of $register gave '${result:-no verdict}' ($folder/xcheck.log)"
      failed=$((failed + 1))
    fi
  done
  exit $failed
fi

simulate $log "${design[@]}"

# VERDICT
grep -E '^ERROR' $log | head -n 10
if [ $status -eq 0 ] && [[ $result == PASS* ]]; then
  echo "$result (${netlist:-RTL})"
  exit 0
fi
echo "${result:-FAIL xcheck: no verdict, simulator exit $status} (${netlist:-RTL}, $log)"
exit 1
