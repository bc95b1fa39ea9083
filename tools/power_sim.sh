#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

workload=${1:?workload: idle, helical or peak}
netlist=${2:?routed netlist}
folder=${3:?output folder}
period=${4:?core clock period in ns}
design_file=${DESIGN_FILE:-design.json}
sram=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $folder
for file in "$netlist" "$design_file"; do
  if [ ! -f "$file" ]; then
    echo "FAIL power simulation: no file $file"
    exit 1
  fi
done

# DESIGN
# Macros and the bench's defines of the level's design file. The defines
# tell both benches which design they test and what it must report.
design_key() {
  python3 -c "import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2].split('.'):
    value = value.get(key) or []
print('\n'.join(value))" "$design_file" "$1"
}
mapfile -t macros < <(design_key macros)
mapfile -t defines < <(design_key bench.defines | sed '/^$/d; s/^/-D/')
if [ ${#macros[@]} -eq 0 ]; then
  echo "FAIL power simulation: $design_file gives no macros"
  exit 1
fi
models=()
for macro in "${macros[@]}"; do
  models+=("$sram/verilog/$macro.v")
done

# WORKLOAD
# The bench has no idle stretch of a few hundred cycles, so idle runs on
# its own top. The others run the bench with the dump module as a second top.
case $workload in
  idle)
    top=tb_power_idle
    tops=(--top tb_power_idle)
    bench=(tb/tb_power_idle.sv)
    plusargs=()
    start_line=idle_start_ns
    end_line=idle_end_ns
    kind=FIGURE
    ;;
  helical|peak)
    top=tb_batken_tpr
    tops=(--top tb_batken_tpr --top tpr_power_dump)
    bench=(tb/tb_batken_tpr.sv tb/power_dump.sv)
    plusargs=(+test=$workload)
    if [ $workload = peak ]; then
      start_line=peak_start_ns
      end_line=peak_end_ns
      kind=FIGURE
    else
      start_line=stream_start_ns
      end_line=stream_end_ns
      kind=POWER
    fi
    ;;
  *)
    echo "FAIL power simulation: unknown workload $workload"
    exit 1
    ;;
esac

# SIMULATION
vcd=$folder/$workload.vcd
log=$folder/$workload.sim.log
window=$folder/$workload.window
rm -f $vcd $window
timeout 1800 poppy sim --cache $folder/cache_$workload --threads 4 --build-threads 4 --seed 1 -nospecify \
  -DFUNCTIONAL "${defines[@]}" "${models[@]}" \
  $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v \
  "$netlist" "${bench[@]}" "${tops[@]}" "${plusargs[@]}" +period_ns=$period +vcd=$vcd > $log 2>&1
status=$?

# WINDOW
if [ $status -ne 0 ] || ! grep -qx 'BENCH PASS' $log; then
  grep -E 'ERROR|BENCH FAIL' $log | head -n 10
  echo "FAIL power simulation $workload: no BENCH PASS, simulator exit $status ($log)"
  exit 1
fi
python3 - "$log" "$vcd" "$window" "$top/dut" "$kind" "$start_line" "$end_line" <<'PY'
import os, re, sys
log, vcd, window, scope, kind, start_name, end_name = sys.argv[1:]
text = open(log).read()

def value(kind, name):
    found = re.findall(rf"^{kind} {name} (\S+)$", text, re.M)
    if len(found) != 1:
        sys.exit(f"FAIL power simulation: {len(found)} lines '{kind} {name}' in {log}")
    return float(found[0])

start = value(kind, start_name)
end = value(kind, end_name)
dump_start = value("POWER", "dump_start_ns")
dump_end = value("POWER", "dump_end_ns")
if not (0 <= dump_start <= start < end <= dump_end):
    sys.exit(f"FAIL power simulation: window {start} to {end} ns outside the dump {dump_start} to {dump_end} ns")
if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
    sys.exit(f"FAIL power simulation: no dump {vcd}")
with open(window, "w") as out:
    out.write(f"scope {scope}\nstart_ns {start:.3f}\nend_ns {end:.3f}\n")
print(f"power simulation {os.path.basename(vcd)[:-4]}: window {start:.3f} to {end:.3f} ns "
      f"({end - start:.1f} ns), dump of {os.path.getsize(vcd) / 1e6:.0f} MB")
PY
