#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail

netlist=build/flow/results/1_synth.v
out=build/reset_sim
compile_timeout=1800
run_timeout=900

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --compile-timeout) compile_timeout=$2; shift 2 ;;
        --run-timeout) run_timeout=$2; shift 2 ;;
        *) echo "usage: $0 [--netlist FILE] [--out DIR] [--compile-timeout S] [--run-timeout S]"; exit 2 ;;
    esac
done

fail() {
    echo "RESET SIM FAIL: $*"
    exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on the PATH"
done
scripts=$(cd "$(dirname "$0")" && pwd)
cells=${PDK_ROOT:-/nonexistent}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$scripts/sram_standin.v" "$scripts/reset_sim_4state_tb.sv"; do
    [ -f "$file" ] || fail "$file does not exist"
done
mkdir -p "$out"
rm -f "$out/sim.vvp" "$out/run.log"

# Follow the netlist's ports for the optional first flags
header=$(awk '/^module imd_engine[ (]/ {found = 1} found {print} found && /\);/ {exit}' "$netlist")
[ -n "$header" ] || fail "$netlist has no module imd_engine"
defines=()
for port in lvl_first rec_first; do
    if grep -qw "$port" <<< "$header"; then
        defines+=("-DWITH_${port^^}")
        echo "reset_sim: $port is a port, so it is checked"
    else
        echo "reset_sim: $port is not a port of this netlist"
    fi
done

# Compile the netlist with the kit's functional cell models
# UNIT_DELAY gives every flop and latch 1 ns of clock-to-output, so that gated and
# free-running registers do not race at zero delay.
echo "reset_sim: compiling $netlist with Icarus"
start=$(date +%s)
timeout -k 10 "$compile_timeout" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 "${defines[@]}" \
    -s reset_sim_4state_tb -o "$out/sim.vvp" \
    "$scripts/reset_sim_4state_tb.sv" "$scripts/sram_standin.v" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist" > "$out/compile.log" 2>&1
status=$?
compile_seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    fail "iverilog timed out after $compile_seconds s (log $out/compile.log)"
elif [ $status -ne 0 ]; then
    tail -20 "$out/compile.log"
    fail "iverilog exited $status after $compile_seconds s (log $out/compile.log)"
fi
echo "reset_sim: compiled in $compile_seconds s"

# Run the reset sequence
echo "reset_sim: running"
start=$(date +%s)
timeout -k 10 "$run_timeout" vvp -n "$out/sim.vvp" > "$out/run.log" 2>&1 &
simulation=$!
tail -n +1 -f "$out/run.log" --pid=$simulation | grep --line-buffered '^reset_sim' &
watcher=$!
wait $simulation
status=$?
wait $watcher
run_seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    fail "vvp timed out after $run_seconds s (log $out/run.log)"
elif [ $status -ne 0 ]; then
    tail -20 "$out/run.log"
    fail "vvp exited $status after $run_seconds s (log $out/run.log)"
fi
echo "reset_sim: ran in $run_seconds s"

# Read the result line
result=$(grep '^reset_sim: RESULT ' "$out/run.log" | tail -1)
[[ $result =~ unknown_samples=([0-9]+)\ samples=([0-9]+)$ ]] || fail "no result line in $out/run.log"
unknown=${BASH_REMATCH[1]}
samples=${BASH_REMATCH[2]}
[ "$samples" -gt 0 ] || fail "no output was sampled"
outputs=$(grep '^reset_sim: .* is [xXzZ]* at ' "$out/run.log" | sed 's/^reset_sim: \([a-z_]*\) .*/\1/' | sort -u | tr '\n' ' ')

figures="compile $compile_seconds s, run $run_seconds s"
if [ "$unknown" -ne 0 ]; then
    echo "RESET SIM FAIL: $unknown unknown values of ${outputs% } at $samples sample points, $figures"
    exit 1
fi
echo "RESET SIM PASS: no unknown control output at $samples sample points, $figures"
