#!/usr/bin/env bash
# Every testbench run on a netlist, with the cell models of scripts/gate_models.py, from three random starts and all ones
set -u -o pipefail

netlist=${GATE_NETLIST:-build/tench_rld/6_final.v}
build=${GATE_BUILD:-build/checks/gate_sim}

fail() {
    echo "gate_sim: FAIL $*"
    exit 1
}

for file in "$netlist" design.json tb/tench_rld_tb.sv models/fakeram_256x64.sv models/fakeram7_128x64.sv; do
    [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$build"
mkdir -p "$build/runs"

# Cell models
python3 scripts/gate_models.py "$netlist" "$build" || fail "no cell models for $netlist"

# Bench on the netlist
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tench_rld_tb -Mdir "$build/obj" -o sim \
    "$build/cells.v" models/fakeram_256x64.sv models/fakeram7_128x64.sv "$build/netlist.v" tb/tench_rld_tb.sv \
    > "$build/verilator.log" 2>&1 || fail "Verilator could not build the bench on $netlist, log in $build/verilator.log"

# Runs
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
    || fail "design.json lists no bench runs"
[ "${#runs[@]}" -gt 0 ] || fail "design.json lists no bench runs"
starts=("+verilator+rand+reset+1" "+verilator+rand+reset+2 +verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2"
    "+verilator+rand+reset+2 +verilator+seed+3")
names=(ones seed1 seed2 seed3)
jobs=()
logs=()
for run in "${runs[@]}"; do
    for index in "${!starts[@]}"; do
        log="$build/runs/$(echo "$run" | tr -d '+' | tr ' =' ',_').${names[$index]}.log"
        # shellcheck disable=SC2086
        timeout 300 "$build/obj/sim" $run +period_ns=1.0 ${starts[$index]} > "$log" 2>&1 &
        jobs+=($!)
        logs+=("$log")
        if [ "${#jobs[@]}" -ge 4 ]; then
            wait "${jobs[0]}"
            jobs=("${jobs[@]:1}")
        fi
    done
done
wait

failed=0
for log in "${logs[@]}"; do
    # Verilator's closing lines, which start with a dash, follow the bench's last line
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
        echo "gate_sim: $(basename "$log" .log) fails: $(grep -m 1 'BENCH FAIL\|%Error' "$log" || echo "$last")"
        failed=$((failed + 1))
    fi
done
[ "$failed" -eq 0 ] || fail "$failed of ${#logs[@]} runs on $netlist, logs in $build/runs"
echo "gate_sim: pass, ${#logs[@]} runs on $netlist"
