#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# --design FILE picks the level (design.json by default), --workload the
# run (peak by default, helical or idle), --period a core period other than
# the design file's, --folder where the traces go, and --case DIR judges a
# trace folder made by hand in place of a simulation
design_file=design.json
workload=peak
period=
folder=
case_folder=
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --design) design_file=$2; shift 2 ;;
    --workload) workload=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --folder) folder=$2; shift 2 ;;
    --case) case_folder=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    *) echo "FAIL macro access: unknown option $1"; exit 1 ;;
  esac
done
if [ ! -f "$design_file" ]; then
  echo "FAIL macro access: no design file $design_file"
  exit 1
fi
case $workload in
  peak|helical|idle) ;;
  *) echo "FAIL macro access: unknown workload $workload"; exit 1 ;;
esac

# DESIGN FILE
level=$(basename "$design_file" .json)
sram=${SRAM_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
field() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(eval(sys.argv[2]))" "$design_file" "$1"
}
mapfile -t design < <(field "'\n'.join(d['files'])")
mapfile -t macros < <(field "'\n'.join(d['macros'])")
read -r -a defines <<< "$(field "' '.join('-D' + x for x in d['bench'].get('defines', []))")"
top=$(field "d['bench']['top']")
design_period=$(field "d['clocks'][0]['period_ns']")
period=${period:-$design_period}

# The peak window at the design file's own period keeps the level's folder,
# which the records name; other runs get one below it
build=${BUILD_ROOT:-build}/macro_access/$level
if [ "$workload" != peak ] || [ "$period" != "$design_period" ]; then
  build=$build/${workload}_$period
fi
build=${folder:-$build}
banks=$(field "next((int(x.split('=')[1]) for x in d['bench'].get('defines', []) if x.startswith('TPR_BANKS=')), 8)")
models=(-DFUNCTIONAL)
for macro in "${macros[@]}"; do
  models+=($sram/verilog/$macro.v)
done
models+=($sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  -v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v)

# judge FOLDER LOG: counts, energies and the verdict of one trace folder
judge() {
  python3 - "$1" "$2" "$sram/lib" "$banks" "$period" "$workload" "$design_file" <<'PY'
import glob, os, re, sys

folder, log, lib_dir, banks, period = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), float(sys.argv[5])
workload, design_file = sys.argv[6], sys.argv[7]
lanes = 1 if banks == 4 else 2

# Figures of the derivative's power estimate. Its channel table is about
# 8 mW for a read a cycle at 115.2 MHz, and it has none for the coefficient
# table.
ESTIMATE_PJ = {
    "RM_IHPSG13_2P_512x32_c2_bm_bist": {"read": 36.0, "write": 42.3},
    "RM_IHPSG13_2P_512x16_c2_bm_bist": {"read": 19.6, "write": 23.5},
    "RM_IHPSG13_1P_512x64_c2_bm_bist": {"read": 8.0e3 / 115.2, "write": None},
    "RM_IHPSG13_1P_64x64_c2_bm_bist": {"read": None, "write": None},
}


def fail(message):
    print(f"FAIL macro access: {message}")
    sys.exit(1)


# WHEN EXPRESSIONS
# A Liberty condition as a tree of ("pin", name), ("not", a), ("and", a, b)
# and ("or", a, b)
def parse_when(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = term()
        while peek() == "|":
            take()
            node = ("or", node, term())
        return node

    def term():
        node = factor()
        while peek() == "&":
            take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(text)
            return node
        if not re.fullmatch(r"[A-Za-z_]\w*", token):
            raise ValueError(text)
        return ("pin", token)

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def holds(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return not holds(tree[1], values)
    if kind == "and":
        return holds(tree[1], values) and holds(tree[2], values)
    return holds(tree[1], values) or holds(tree[2], values)


# Probability of a condition with every pin taken as independent of the
# others, each at its own share of time high
def independent(tree, duty):
    kind = tree[0]
    if kind == "pin":
        return duty[tree[1]]
    if kind == "not":
        return 1.0 - independent(tree[1], duty)
    if kind == "and":
        return independent(tree[1], duty) * independent(tree[2], duty)
    return 1.0 - (1.0 - independent(tree[1], duty)) * (1.0 - independent(tree[2], duty))


# LIBERTY
def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces")


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    pins = {}
    for header in re.finditer(r"\bpin\s*\(\s*([^)\s]+)\s*\)\s*\{", text):
        body = group_body(text, header.end() - 1)
        name = header.group(1)
        base = re.sub(r"\[.*\]$", "", name)
        groups = []
        for power in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", body):
            power_body = group_body(body, power.end() - 1)
            if re.search(r"\b(related_pin|related_pg_pin)\b", power_body):
                raise ValueError(f"{name}: an internal power group with a related pin")
            when = re.search(r'\bwhen\s*:\s*"([^"]*)"', power_body)
            energy = {}
            for edge in ("rise", "fall"):
                table = re.search(rf'\b{edge}_power\s*\(\s*"?(\w+)"?\s*\)\s*\{{\s*values\s*\(\s*"?([-\d.eE+]+)"?\s*\)', power_body)
                if not table or table.group(1) != "scalar":
                    raise ValueError(f"{name}: {edge} power is not a scalar")
                energy[edge] = float(table.group(2))
            groups.append({"when": parse_when(when.group(1)) if when else None,
                           "text": when.group(1) if when else "", **energy})
        if groups:
            if base in pins:
                raise ValueError(f"{base}: internal power given twice")
            pins[base] = groups
    return pins


# LOG
# The window lines of each workload, as the power figures take them
WINDOW_LINES = {
    "peak": ("FIGURE peak_start_ns", "FIGURE peak_end_ns", "FIGURE peak_cycles"),
    "helical": ("POWER stream_start_ns", "POWER stream_end_ns", None),
    "idle": ("FIGURE idle_start_ns", "FIGURE idle_end_ns", "FIGURE idle_cycles"),
}
if not os.path.isfile(log):
    fail(f"no log {log}")
text = open(log).read()
if not re.search(r"^BENCH PASS$", text, re.M):
    fail(f"the {workload} run did not pass ({log})")
window = []
for line in WINDOW_LINES[workload]:
    if line is None:
        window.append(None)
        continue
    found = re.findall(rf"^{line} (\S+)$", text, re.M)
    if len(found) != 1:
        fail(f"{len(found)} lines '{line}' in {log}")
    window.append(float(found[0]))
start, end = window[0], window[1]

# Both edges of the window count, so it holds one edge more than periods.
# The peak run counts its edges, and the idle run its periods.
cycles = round((end - start) / period) + 1
if abs((end - start) / period - (cycles - 1)) > 1e-3:
    fail(f"window {start} to {end} ns is no whole number of {period:g} ns periods")
bench_cycles = {"peak": window[2], "idle": None if window[2] is None else window[2] + 1, "helical": None}[workload]
if bench_cycles is not None and int(bench_cycles) != cycles:
    fail(f"window {start} to {end} ns holds {cycles} edges at {period:g} ns, the bench counts {int(bench_cycles)}")

# TRACES
traces = sorted(glob.glob(os.path.join(folder, "*.trace")))
if len(traces) != banks + 3:
    fail(f"{len(traces)} macro traces in {folder}, {banks + 3} expected")
liberty = {}
results = []
for path in traces:
    lines = open(path).read().splitlines()
    head = re.match(r"# macro (\S+) instance (\S+)$", lines[0]) if lines else None
    if not head or not lines[1].startswith("# time_ns "):
        fail(f"{path} has no header")
    macro, instance = head.groups()
    instance = re.sub(r"\.u_access_probe$", "", instance)
    instance = re.sub(r"^[^.]+\.dut\.", "", instance)
    names = lines[1][2:].split()
    if macro not in liberty:
        lib = os.path.join(lib_dir, f"{macro}_typ_1p20V_25C.lib")
        if not os.path.isfile(lib):
            fail(f"no typical Liberty {lib}")
        try:
            liberty[macro] = read_liberty(lib)
        except ValueError as error:
            fail(f"cannot read {lib}: {error}")
    pins = liberty[macro]
    ports = sorted({name[0] for name in names[1:]})

    # Edges of the window, each pin as an integer. Address and data bits
    # that were never written are unknown in the simulation, and are held
    # at their last known value (0 at first), so they toggle nowhere.
    edges = []
    last = {name: 0 for name in names[1:]}
    held = 0
    for number, line in enumerate(lines[2:], 3):
        values = line.split()
        if len(values) != len(names):
            fail(f"{path}:{number} has {len(values)} fields, {len(names)} expected")
        time = float(values[0])
        unknown = {name for name, value in zip(names[1:], values[1:]) if re.search(r"[xXzZ]", value)}
        if not start - 1e-3 <= time <= end + 1e-3:
            if time < start:
                last.update({name: int(value, 16) for name, value in zip(names[1:], values[1:]) if name not in unknown})
            continue
        if any(not re.search(r"_(ADDR|DIN)$", name) for name in unknown):
            fail(f"{path}:{number} has an unknown enable in the window")
        held += bool(unknown)
        edge = {name: last[name] if name in unknown else int(value, 16) for name, value in zip(names[1:], values[1:])}
        last = edge
        edges.append(edge)
    if len(edges) != cycles:
        fail(f"{instance}: {len(edges)} edges in the window, {cycles} expected")
    widths = {name: max(1, max(edge[name] for edge in edges).bit_length()) for name in names[1:]}

    # Accesses as the datasheet's operation table names them
    counts = {}
    for port in ports:
        for kind in ("read", "write", "write_through", "none"):
            counts[f"{port}_{kind}"] = 0
        for edge in edges:
            bist = edge[f"{port}_BIST_EN"]
            prefix = f"{port}_BIST_" if bist else f"{port}_"
            if edge[prefix + "MEN"]:
                write, read = edge[prefix + "WEN"], edge[prefix + "REN"]
                kind = "write_through" if write and read else "write" if write else "read" if read else "none"
                counts[f"{port}_{kind}"] += 1
    # Energy a cycle: joint states edge by edge, and with independent pins
    joint = 0.0
    weighted = 0.0
    clock_joint = 0.0
    clock_weighted = 0.0
    duty = {name: sum(1 for edge in edges if edge[name] & 1) / len(edges)
            for name in names[1:] if widths[name] == 1}
    for pin, groups in pins.items():
        if pin.endswith("CLK"):
            port = pin[0]
            if port not in ports:
                continue
            for edge in edges:
                values = {name: bool(edge[name]) for name in duty}
                joint_edge = sum(g["rise"] + g["fall"] for g in groups if g["when"] is None or holds(g["when"], values))
                joint += joint_edge
                clock_joint += joint_edge
            for g in groups:
                share = 1.0 if g["when"] is None else independent(g["when"], duty)
                weighted += (g["rise"] + g["fall"]) * share * len(edges)
                clock_weighted += (g["rise"] + g["fall"]) * share * len(edges)
            continue
        if pin not in names:
            continue
        toggles = 0
        for previous, edge in zip(edges, edges[1:]):
            values = {name: bool(edge[name]) for name in duty}
            changed = previous[pin] ^ edge[pin]
            if not changed:
                continue
            rises = bin(changed & edge[pin]).count("1")
            falls = bin(changed & previous[pin]).count("1")
            toggles += rises + falls
            for g in groups:
                if g["when"] is None or holds(g["when"], values):
                    joint += rises * g["rise"] + falls * g["fall"]
        for g in groups:
            share = 1.0 if g["when"] is None else independent(g["when"], duty)
            weighted += toggles * (g["rise"] + g["fall"]) / 2 * share
    estimate = None
    figures = ESTIMATE_PJ.get(macro, {})
    reads = sum(counts[f"{p}_read"] for p in ports)
    writes = sum(counts[f"{p}_write"] for p in ports)
    if (not reads or figures.get("read")) and (not writes or figures.get("write")):
        estimate = reads * (figures.get("read") or 0.0) + writes * (figures.get("write") or 0.0)
    results.append({"instance": instance, "macro": macro, "counts": counts, "ports": ports, "held": held,
                    "joint": joint / cycles, "weighted": weighted / cycles,
                    "clock_joint": clock_joint / cycles, "clock_weighted": clock_weighted / cycles,
                    "estimate": None if estimate is None else estimate / cycles, "duty": duty})

# REPORT
# Power is the energy of the window's edges over as many periods
mhz = 1e3 / period
print(f"design {design_file}, {workload} window")
print(f"window {start:.3f} to {end:.3f} ns, {cycles} edges at {period:g} ns, {lanes} lane(s), {banks} banks")
print("Accesses a cycle at the macro pins, enable duty of each port, and energy a cycle in pJ: the clock")
print("pins by joint state and with independent pins, the other inputs, and the estimate's figures; the")
print("power in mW that the independent pins leave out of the joint states")
print(f"{'instance':20s} {'reads':>6s} {'writes':>6s} {'enable duty':>13s} {'clk joint':>9s} {'clk indep':>9s} "
      f"{'inputs':>6s} {'estimate':>8s} {'left out':>8s}")
for r in results:
    c = r["counts"]
    reads = sum(c[f"{p}_read"] for p in r["ports"]) / cycles
    writes = sum(c[f"{p}_write"] for p in r["ports"]) / cycles
    duty = " ".join(f"{p} {r['duty'][p + '_MEN']:.3f}" for p in r["ports"])
    estimate = f"{r['estimate']:8.2f}" if r["estimate"] is not None else f"{'-':>8s}"
    r["left_out_mw"] = round((r["joint"] - r["weighted"]) * mhz * 1e-3, 4) + 0.0
    print(f"{r['instance'].split('.')[-1]:20s} {reads:6.3f} {writes:6.3f} {duty:>13s} {r['clock_joint']:9.2f} "
          f"{r['clock_weighted']:9.2f} {r['joint'] - r['clock_joint']:6.2f} {estimate} {r['left_out_mw']:8.4f}")
    if r["held"]:
        print(f"  {r['held']} edges with unknown address or data bits, held at their last known value")
    for p in r["ports"]:
        if c[p + "_write_through"] or c[p + "_none"]:
            print(f"  port {p}: {c[p + '_write_through']} write-through and {c[p + '_none']} enabled edges without an operation")


def total(kind, select=lambda r: True):
    return sum(r[kind] for r in results if select(r) and r[kind] is not None) * mhz * 1e-3


bank = lambda r: "_2P_" in r["macro"]
table = lambda r: "_512x64_" in r["macro"]
coefficient = lambda r: "_64x64_" in r["macro"]
print(f"{'mW':20s} {'banks':>8s} {'tables':>8s} {'coef':>8s} {'macros':>8s}")
for kind, label in (("joint", "Liberty, joint"), ("weighted", "Liberty, indep"), ("estimate", "estimate")):
    print(f"{label:20s} " + " ".join(f"{total(kind, select):8.2f}" for select in (bank, table, coefficient, lambda r: True)))
for kind, label in (("joint", "counts x Liberty, joint states"), ("weighted", "Liberty, pins independent"),
                    ("estimate", "counts x estimate's figures")):
    print(f"FIGURE macro_power_mw {kind} {total(kind):.2f} {label}")

# What the sign-off adds to each instance of a macro is the mean of its
# instances, since one figure serves them all
for r in results:
    print(f"FIGURE macro_left_out_mw {r['instance']} {r['macro']} {r['left_out_mw']:.4f}")
for macro in sorted({r["macro"] for r in results}):
    shares = [r["left_out_mw"] for r in results if r["macro"] == macro]
    print(f"FIGURE macro_mw {macro} {round(sum(shares) / len(shares), 4) + 0.0:.4f} over {len(shares)} instances "
          f"at {period:g} ns")

# CHECK
# Every ray of the peak window reads rows r and r+1 of both views, four
# bank words, and the stream writes one beat into the banks of one view
if workload != "peak":
    print(f"PASS macro access: {cycles} edges of the {workload} window at every macro, every enable known")
    sys.exit(0)
bank_reads = sum(r["counts"]["B_read"] for r in results if bank(r))
bank_writes = sum(r["counts"]["A_write"] for r in results if bank(r))
table_reads = sum(r["counts"]["A_read"] for r in results if table(r))
rays = lanes * cycles
print(f"bank words read a ray {bank_reads / rays:.3f}, bank words written a cycle {bank_writes / cycles:.3f}, "
      f"channel table reads a ray {table_reads / rays:.3f}")
problems = []
if bank_reads != 4 * rays:
    problems.append(f"{bank_reads} bank reads for {rays} rays, 4 a ray expected")
if bank_writes != banks // 2 * cycles:
    problems.append(f"{bank_writes} bank writes in {cycles} cycles, {banks // 2} a cycle expected")
if table_reads != rays:
    problems.append(f"{table_reads} channel table reads for {rays} rays, one a ray expected")
if problems:
    fail("; ".join(problems))
print("PASS macro access: every ray of the peak window reads four bank words")
PY
}

failed=0
if [ -n "$case_folder" ]; then
  judge $case_folder $case_folder/peak.log || failed=1
else
  # SIMULATION
  # BENCH_FILE runs another copy of the bench, such as a committed one. The
  # helical window comes from the power dump module, which needs a dump
  # file, and idle runs on its own top as in the power figures.
  bench=${BENCH_FILE:-tb/tb_batken_tpr.sv}
  case $workload in
    peak) run=(--top $top +test=peak $bench) ;;
    helical) run=(--top $top --top tpr_power_dump +test=helical +vcd=$build/helical.vcd $bench tb/power_dump.sv) ;;
    idle) run=(--top tb_power_idle tb/tb_power_idle.sv) ;;
  esac
  rm -rf $build/trace
  mkdir -p $build/trace
  log=$build/$workload.log
  timeout 1200 poppy sim --threads 4 --build-threads 4 --cache $build/cache --seed 1 "${models[@]}" "${defines[@]}" \
    "${design[@]}" tb/macro_access_probe.sv "${run[@]}" +period_ns=$period +access_trace=$build/trace > $log 2>&1
  status=$?
  rm -f $build/helical.vcd
  if [ $status -ne 0 ]; then
    echo "FAIL macro access: the simulator ended with $status ($log)"
    failed=1
  else
    judge $build/trace $log || failed=1
  fi
fi

# SELF-TEST
# The bad case reads three bank words in one edge of its window
if [ $self_test -eq 1 ]; then
  bad=tests/cases/macro_access
  if out=$(SRAM_DIR=$sram tools/macro_access.sh --design design_1l.json --case $bad 2>&1); then
    echo "FAIL self-test: the case in $bad passed"
    failed=1
  elif grep -q '^FAIL macro access: .*bank reads for .* rays, 4 a ray expected' <<< "$out"; then
    echo "PASS self-test: $(grep '^FAIL' <<< "$out")"
  else
    echo "FAIL self-test: the case in $bad failed for another reason: $(tail -n 1 <<< "$out")"
    failed=1
  fi
fi
exit $failed
