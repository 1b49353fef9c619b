#!/usr/bin/env bash
# Idle against rated-load standard-cell power of tench_rld at SS, from the workload run on the final netlist
set -u -o pipefail

netlist=${POWER_NETLIST:-build/tench_rld/6_final.v}
database=${POWER_ODB:-build/tench_rld/6_final.odb}
spef=${POWER_SPEF:-build/tench_rld/views/tench_rld_SS.spef}
build=${POWER_BUILD:-build/checks/power}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export POWER_ODB=$database POWER_SPEF=$spef POWER_BUILD=$build

fail() {
    echo "check_power_ratio: FAIL $*"
    exit 1
}

for file in "$netlist" "$database" "$spef" tb/tench_rld_tb.sv models/fakeram_256x64.sv models/fakeram7_128x64.sv; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$build"

# Cell models
python3 scripts/gate_models.py "$netlist" "$build" || fail "cell models could not be written"

# VCD of one window
# The bench writes no files, so a module bound into the block dumps the window and ends the run there.
cat > "$build/power_dump.sv" <<'EOF'
module tench_rld_power_dump;
  longint start_ps;
  longint end_ps;
  string dump_file;
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file) && $value$plusargs("dump_start_ps=%d", start_ps)
        && $value$plusargs("dump_end_ps=%d", end_ps)) begin
      #(start_ps * 1ps);
      $dumpfile(dump_file);
      $dumpvars(0, tench_rld_tb.dut);
      #((end_ps - start_ps) * 1ps);
      $dumpflush;
      $finish;
    end
  end
endmodule

bind tench_rld tench_rld_power_dump u_power_dump ();
EOF

# Gate-level build
# A trace depth of two keeps the VCD to the bench and the block's nets, which are mostly named with a
# leading underscore. Tracing stops Verilator 5.046 with an internal error in V3Localize on the bench's
# clock task, unless the bench's variables are public, which keeps them out of that pass.
printf '`verilator_config\npublic_flat_rw -module "tench_rld_tb" -var "*"\n' > "$build/trace.vlt"
verilator --binary --timing --trace-vcd --trace-depth 2 --trace-underscore -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tench_rld_tb -Mdir "$build/obj" -o sim "$build/trace.vlt" \
    "$build/cells.v" models/fakeram_256x64.sv models/fakeram7_128x64.sv "$build/netlist.v" tb/tench_rld_tb.sv \
    "$build/power_dump.sv" > "$build/verilator.log" 2>&1 \
    || fail "Verilator could not build the netlist, log in $build/verilator.log"

# Workload run
"$build/obj/sim" +test=workload > "$build/workload.log" 2>&1
grep -q '^BENCH PASS' "$build/workload.log" || fail "the workload does not pass on $netlist, log in $build/workload.log"
figure() {
    sed -n "s/^FIGURE $1 \([0-9]*\)$/\1/p" "$build/workload.log"
}
# Full load is the rated one, a point every 5,000 cycles, and not the workload's faster part.
rated_start=$(figure rated_start_ns)
rated_end=$(figure rated_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$rated_start" "$rated_end" "$idle_start" "$idle_end"; do
    [ -n "$value" ] || fail "the workload run printed no window, log in $build/workload.log"
done
[ "$rated_end" -gt "$rated_start" ] && [ "$idle_end" -gt "$idle_start" ] || fail "a window is empty"
echo "windows: rated load $rated_start to $rated_end ns, idle $idle_start to $idle_end ns"

# Activity of each window
"$build/obj/sim" +test=workload +dump_file="$build/rated.vcd" +dump_start_ps="${rated_start}000" \
    +dump_end_ps="${rated_end}000" > "$build/rated_sim.log" 2>&1 &
rated_run=$!
"$build/obj/sim" +test=workload +dump_file="$build/idle.vcd" +dump_start_ps="${idle_start}000" \
    +dump_end_ps="${idle_end}000" > "$build/idle_sim.log" 2>&1
idle_status=$?
wait $rated_run
rated_status=$?
[ $rated_status -eq 0 ] && [ -s "$build/rated.vcd" ] || fail "no VCD of the rated-load window, log in $build/rated_sim.log"
[ $idle_status -eq 0 ] && [ -s "$build/idle.vcd" ] || fail "no VCD of the idle window, log in $build/idle_sim.log"

# Toggles and duty of each net of the block in each window
readers=()
for window in rated idle; do
    python3 - "$build/$window.vcd" tench_rld_tb/dut "$build/${window}_activity.txt" > "$build/${window}_activity.log" 2>&1 <<'EOF' &
import sys

path, scope, output = sys.argv[1], sys.argv[2].split("/"), sys.argv[3]

names = {}
stack = []
times = []
with open(path) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and stack == scope:
            width, code, name = int(words[2]), words[3], words[4]
            if width == 1:
                bits = [name]
            else:
                high, low = (int(value) for value in words[5].strip("[]").split(":"))
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            names.setdefault(code, []).append(bits)
        elif words[0] == "$enddefinitions":
            break

    # Per code: value of each bit, time of its last change, toggles, high time
    state = {code: [None] * len(entries[0]) for code, entries in names.items()}
    since = {code: [0] * len(entries[0]) for code, entries in names.items()}
    toggles = {code: [0] * len(entries[0]) for code, entries in names.items()}
    high = {code: [0] * len(entries[0]) for code, entries in names.items()}
    now = None
    start = None

    def change(code, bits):
        values = state.get(code)
        if values is None:
            return
        bits = bits.rjust(len(values), bits[0] if bits[0] in "xz" else "0")
        for index, value in enumerate(bits):
            old = values[index]
            if old == value:
                continue
            if old == "1":
                high[code][index] += now - since[code][index]
            if old in ("0", "1") and value in ("0", "1"):
                toggles[code][index] += 1
            values[index] = value
            since[code][index] = now

    for line in stream:
        head = line[0]
        if head == "#":
            now = int(line[1:])
            if start is None:
                start = now
        elif head in "01xzXZ":
            change(line[1:].strip(), line[0].lower())
        elif head in "bB":
            bits, code = line[1:].split()
            change(code, bits.lower())

if start is None or now <= start:
    sys.exit(f"{path}: no time window")
window = now - start
with open(output, "w") as stream:
    stream.write(f"window {window}\n")
    for code, entries in names.items():
        for index in range(len(entries[0])):
            duty = high[code][index] + (now - since[code][index] if state[code][index] == "1" else 0)
            for bits in entries:
                stream.write(f"net {{{bits[index]}}} {toggles[code][index]} {duty / window:.6f}\n")
print(f"{path}: {sum(len(entries) * len(entries[0]) for entries in names.values())} nets over {window} ps")
EOF
    readers+=($!)
done
for reader in "${readers[@]}"; do
    wait "$reader" || fail "a window's VCD could not be read, logs in $build/*_activity.log"
done

# Power at SS
for window in rated idle; do
    POWER_WINDOW=$window openroad -no_init -threads 2 -exit scripts/check_power_ratio.tcl > "$build/${window}_power.log" 2>&1 \
        || fail "power of the $window window, log in $build/${window}_power.log"
    grep '^power:' "$build/${window}_power.log"
done

rated_mw=$(sed -n 's/^power: standard cells \([0-9.e+-]*\) mW.*/\1/p' "$build/rated_power.log")
idle_mw=$(sed -n 's/^power: standard cells \([0-9.e+-]*\) mW.*/\1/p' "$build/idle_power.log")
[ -n "$rated_mw" ] && [ -n "$idle_mw" ] || fail "no standard-cell power in the reports"
python3 - "$rated_mw" "$idle_mw" <<'EOF'
import sys

rated, idle = (float(value) for value in sys.argv[1:])
limit = 15.0
ratio = 100.0 * idle / rated if rated > 0 else float("inf")
verdict = "pass" if ratio <= limit else "FAIL"
print(f"check_power_ratio: {verdict}, idle {idle:.3f} mW is {ratio:.1f}% of the rated load {rated:.3f} mW, limit {limit:.0f}%")
sys.exit(0 if ratio <= limit else 1)
EOF
