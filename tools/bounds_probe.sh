#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# --design FILE (repeated) runs every bench run of each level, the
# back-to-back bench and the BIST stop bench, with tb/bounds_probe.sv bound
# in. --cases FILE runs the bad cases listed there instead, each of which must
# fail on its own bound.
designs=()
cases=""
jobs=${BOUNDS_JOBS:-4}
while [ $# -gt 0 ]; do
  case $1 in
    --design) designs+=("$2"); shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    *) echo "FAIL bounds: unknown option $1"; exit 1 ;;
  esac
done
if [ ${#designs[@]} -eq 0 ] && [ -z "$cases" ]; then
  echo "FAIL bounds: give --design or --cases"
  exit 1
fi

build=${BUILD_ROOT:-build}/bounds
sram=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

field() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))" "$1" "$2"
}

# simulate LOG DESIGN PERIOD RUN ROOT [PLUSARGS...]: one run of the bench
# named by RUN with the probe bound in, taking the RTL from ROOT
simulate() {
  local log=$1 design_file=$2 period=$3 run=$4 root=$5
  shift 5
  local level top bench
  local -a files macros defines models runargs
  level=$(basename "$design_file" .json)
  mapfile -t files < <(field "$design_file" "'\n'.join('$root/' + f for f in d['files'])")
  mapfile -t macros < <(field "$design_file" "'\n'.join(d['macros'])")
  read -r -a defines <<< "$(field "$design_file" "' '.join('-D' + x for x in d['bench'].get('defines', []))")"
  if [ "$run" = back_to_back ]; then
    top=tb_ahb_back_to_back
    bench=tb/tb_ahb_back_to_back.sv
    runargs=()
  elif [ "$run" = bist_stop ]; then
    top=tb_bist_stop
    bench=tb/tb_bist_stop.sv
    runargs=()
  else
    top=$(field "$design_file" "d['bench']['top']")
    bench=tb/tb_batken_tpr.sv
    read -r -a runargs <<< "$run"
  fi
  models=(-DFUNCTIONAL)
  for macro in "${macros[@]}"; do
    models+=($sram/verilog/$macro.v)
  done
  models+=($sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v)
  mkdir -p "$(dirname "$log")"
  timeout 300 poppy sim --threads 1 --build-threads 1 --cache $build/cache/$level --seed 1 \
    "${models[@]}" "${defines[@]}" "${files[@]}" $bench tb/bounds_probe.sv --top $top \
    "${runargs[@]}" +period_ns=$period "$@" > "$log" 2>&1
  echo $? > "$log.status"
}

# Runs queued jobs, at most $jobs at a time
running=0
start_job() {
  if [ $running -ge $jobs ]; then
    wait -n
    running=$((running - 1))
  fi
  "$@" &
  running=$((running + 1))
}

# RUNS OF EACH LEVEL
# Every run of the design file at the core period of each grade of the
# two-lane block, or at the design file's own core period for another level
failed=0
if [ ${#designs[@]} -gt 0 ]; then
  rm -rf $build/runs
  configurations=()
  for design_file in "${designs[@]}"; do
    if [ ! -f "$design_file" ]; then
      echo "FAIL bounds: no design file $design_file"
      exit 1
    fi
    level=$(basename "$design_file" .json)
    if [ "$level" = design ]; then
      default_periods="8.68 7.5"
    else
      default_periods=$(field "$design_file" "d['clocks'][0]['period_ns']")
    fi
    read -r -a periods <<< "${BENCH_PERIODS:-$default_periods}"
    mapfile -t runs < <(field "$design_file" "'\n'.join(d['bench']['plusargs'])")
    runs+=(back_to_back bist_stop)
    for period in "${periods[@]}"; do
      configurations+=("$design_file $period")
      for run in "${runs[@]}"; do
        name=$(echo "${run#+test=}" | tr ' +=' '_._')
        start_job simulate $build/runs/${level}_$period/$name.log "$design_file" $period "$run" .
      done
    done
  done
  wait

  for configuration in "${configurations[@]}"; do
    read -r design_file period <<< "$configuration"
    level=$(basename "$design_file" .json)
    python3 - "$design_file" "$period" "$build/runs/${level}_$period" <<'PY' || failed=1
import json, os, re, sys

design_file, period, folder = sys.argv[1:4]
design = json.load(open(design_file))
top = design["top"]
runs = design["bench"]["plusargs"] + ["back_to_back", "bist_stop"]

# What each run is there to exercise, beyond the AHB transfers of every run
MEANT = {
    "back_to_back": ["back_to_back", "ahb_reset_error"],
    "bist_stop": ["start_cleared", "trst_n"],
    "+test=reset_core": ["ahb_reset_error"],
    "+test=corner_cases": ["ahb_reset_error"],
    "+test=helical": ["idle_after_last_beat"],
    "+test=peak": ["idle_after_last_beat"],
    "+test=backpressure": ["idle_after_last_beat"],
    "+test=rows": ["idle_after_last_beat"],
    "+test=framing": ["idle_after_last_beat"],
    "+test=tlast": ["idle_after_last_beat"],
    "+test=ahb": ["idle_after_last_beat"],
    "+test=mbist": ["start_cleared"],
    "+test=reset_test": ["trst_n"],
}
LINE = re.compile(r"^PROBE bound (\S+) limit (\d+) events (\d+) largest (\d+)(.*)$", re.M)
WORST = re.compile(r"^PROBE worst (\S+) (\d+) count (\d+) at (\S+) ns phase (\S+) ns ?(.*)$", re.M)
PHASES = re.compile(r"^PROBE phases (\S+) (\d+):(.*)$", re.M)
WORST_KINDS = ("ahb_transfer", "back_to_back", "ahb_reset_error", "start_cleared", "trst_n")

totals = {}
worst = {}
problems = []
for run in runs:
    name = run.removeprefix("+test=").replace(" ", "_").replace("+", ".").replace("=", "_")
    log = os.path.join(folder, name + ".log")
    try:
        text = open(log).read()
        status = int(open(log + ".status").read())
    except (OSError, ValueError):
        problems.append(f"{run}: no log")
        print(f"FAIL {top} at {period} ns {run}: no log ({log})")
        continue
    found = {}
    for bound, limit, events, largest, rest in LINE.findall(text):
        found[bound] = (int(limit), int(events), int(largest))
        for part, count, value in re.findall(r"(\w+) (\d+) largest (\d+)", rest):
            found[part] = (int(limit), int(count), int(value))
    issues = []
    if status != 0:
        issues.append(f"exit {status}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        issues.append("no BENCH PASS")
    exceeded = re.search(r"bound exceeded: (.*)$", text, re.M)
    if exceeded:
        issues.append(exceeded.group(1))
    for bound in ("ahb_transfer", "ahb_reset_error", "idle_after_last_beat", "bist_stop"):
        if bound not in found:
            issues.append(f"no line for {bound}")
    phases = {kind: (int(value), ranges.strip()) for kind, value, ranges in PHASES.findall(text)}
    for kind, value, count, at, phase, detail in WORST.findall(text):
        value = int(value)
        if phases.get(kind, (None,))[0] != value:
            issues.append(f"no phases of the largest {kind}")
        elif value > 0:
            best = worst.setdefault(kind, [value, []])
            if value > best[0]:
                best[:] = [value, []]
            if value == best[0]:
                best[1].append((run, int(count), at, phases[kind][1], detail))
    for kind in WORST_KINDS:
        if not re.search(rf"^PROBE worst {kind} ", text, re.M):
            issues.append(f"no worst case of {kind}")
    for kind in ["ahb_transfer"] + MEANT.get(run, []):
        if kind in found and found[kind][1] == 0:
            issues.append(f"no {kind} event, which this run is meant to give")
    for kind, (limit, events, largest) in found.items():
        total = totals.setdefault(kind, [limit, 0, 0])
        total[1] += events
        total[2] = max(total[2], largest)
    counts = ", ".join(f"{kind} {found[kind][1]}" + (f" (largest {found[kind][2]})" if found[kind][1] else "")
                       for kind in ("ahb_transfer", "back_to_back", "ahb_reset_error", "idle_after_last_beat",
                                    "bist_stop") if kind in found)
    if issues:
        problems.append(run)
        print(f"FAIL {top} at {period} ns {run}: {'; '.join(issues)} ({log})")
    else:
        print(f"pass {top} at {period} ns {run}: {counts}")

# One line a bound over all runs. Every bound must have been timed.
for kind in ("ahb_transfer", "back_to_back", "ahb_reset_error", "idle_after_last_beat", "bist_stop",
             "start_cleared", "trst_n"):
    limit, events, largest = totals.get(kind, (0, 0, 0))
    mark = "reaches the bound" if largest == limit else f"{limit - largest} below the bound"
    print(f"BOUNDS {top} {period} ns {kind}: limit {limit}, {events} events, largest {largest} ({mark})")
    if events == 0:
        problems.append(kind)
        print(f"FAIL {top} at {period} ns: no {kind} event in any run")
    value, cases = worst.get(kind, [0, []])
    for run, count, at, ranges, detail in cases:
        print(f"WORST {top} {period} ns {kind} {value} in {run}: {count} events at phases {ranges} ns"
              f" after core_clk, first at {at} ns ({detail})")
sys.exit(1 if problems else 0)
PY
  done
  if [ $failed -eq 0 ]; then
    echo "PASS bounds: every run of ${designs[*]} within the interface bounds"
  else
    echo "FAIL bounds: see the lines above"
  fi
fi

# BAD CASES
# Each line names a run, plusargs that tighten a bound or a patch that plants
# a delay in a copy of the RTL, and the pattern its failure must match.
if [ -n "$cases" ]; then
  if [ ! -f "$cases" ]; then
    echo "FAIL bounds cases: no case file $cases"
    exit 1
  fi
  case_dir=$(dirname "$cases")
  rm -rf $build/cases
  names=()
  while read -r name design_file run plusargs patch pattern; do
    case $name in ''|'#'*) continue ;; esac
    names+=("$name")
    root=.
    if [ "$patch" != - ]; then
      root=$build/cases/$name/rtl_copy
      mkdir -p $root
      for file in $(field "$design_file" "' '.join(d['files'])"); do
        mkdir -p $root/$(dirname $file)
        cp $file $root/$file
      done
      if ! patch --quiet -p1 -d $root < $case_dir/$patch > $build/cases/$name.patch.log 2>&1; then
        echo "could not apply $patch" > $build/cases/$name.log
        echo 1 > $build/cases/$name.log.status
        continue
      fi
    fi
    [ "$plusargs" = - ] && plusargs=""
    start_job simulate $build/cases/$name.log "$design_file" \
      "$(field "$design_file" "d['clocks'][0]['period_ns']")" "$run" $root $plusargs
  done < "$cases"
  wait

  while read -r name design_file run plusargs patch pattern; do
    case $name in ''|'#'*) continue ;; esac
    log=$build/cases/$name.log
    message=$(grep -m 1 -o 'bound exceeded: .*' $log 2>/dev/null)
    if grep -qx 'could not apply .*' $log 2>/dev/null; then
      echo "FAIL bounds cases: $name cannot run, $(cat $log)"
      failed=1
    elif [ "$(cat $log.status 2>/dev/null)" = 0 ] && grep -qx 'BENCH PASS' $log && [ -z "$message" ]; then
      echo "FAIL bounds cases: $name passed ($log)"
      failed=1
    elif [ -n "$message" ] && grep -qE "$pattern" <<< "$message"; then
      echo "PASS bounds cases: $name fails: $message"
    else
      echo "FAIL bounds cases: $name failed for another reason: ${message:-$(grep -m 1 -E 'ERROR|FATAL|error' $log)} ($log)"
      failed=1
    fi
  done < "$cases"
fi
exit $failed
