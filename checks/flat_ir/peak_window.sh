#!/bin/sh
# Peak window contents

out=$1
sources=$2
start=$3
end=$4
result=$out/window.result

fail() {
    echo "peak_window: FAIL $1"
    echo "FAIL window $1" > "$result"
    exit 1
}

rm -f "$result"
mkdir -p "$out"

# Refuse to start without the bench's sources and the simulator
[ -f "$sources" ] || fail "source list $sources missing"
[ -n "$SIM" ] || fail "no simulator set (SIM)"

# Take the window from the workload unless one is given
if [ -z "$start" ] || [ -z "$end" ]; then
    { cat "$sources"; printf '%s\n' +test=workload +period_ns=7.518; } > "$out/workload.f"
    timeout "$CHECK_TIMEOUT" $SIM -f "$out/workload.f" --top mbt_tb > "$out/workload.log" 2>&1 ||
        fail "workload stopped with exit $?, see $out/workload.log"
    [ "$(grep -v '^- ' "$out/workload.log" | tail -n 1)" = "BENCH PASS" ] || fail "workload did not pass, see $out/workload.log"
    start=$(awk '$1 == "FIGURE" && $2 == "peak_start_ns" {print $3}' "$out/workload.log")
    end=$(awk '$1 == "FIGURE" && $2 == "peak_end_ns" {print $3}' "$out/workload.log")
    [ -n "$start" ] && [ -n "$end" ] || fail "no peak window in $out/workload.log"
fi
echo "peak_window: window $start ns to $end ns"

# Probe the window in a second run
{ cat "$sources"; printf '%s\n' checks/flat_ir/window_probe.sv +test=workload +period_ns=7.518 \
    +probe_start_ns="$start" +probe_end_ns="$end" +probe_margin_ns=3500; } > "$out/probe.f"
timeout "$CHECK_TIMEOUT" $SIM -f "$out/probe.f" --top mbt_tb > "$out/probe.log" 2>&1 ||
    fail "probing run stopped with exit $?, see $out/probe.log"
[ "$(grep -v '^- ' "$out/probe.log" | tail -n 1)" = "BENCH PASS" ] || fail "probing run did not pass, see $out/probe.log"
grep '^window_probe: \(window\|all\|monopulse\|[0-9]* AXI\|sram\)' "$out/probe.log"

# Require all three activities inside the window
periods=$(sed -n 's/^window_probe: all four .*, \([0-9]*\) whole periods with all 16 subarrays$/\1/p' "$out/probe.log")
kalman=$(sed -n 's/^window_probe: monopulse busy in [0-9]* cycles, kalman busy in \([0-9]*\) cycles.*/\1/p' "$out/probe.log")
writes=$(sed -n 's/^window_probe: \([0-9]*\) AXI writes accepted$/\1/p' "$out/probe.log")
[ -n "$periods" ] && [ -n "$kalman" ] && [ -n "$writes" ] || fail "probe report incomplete, see $out/probe.log"
missing=
[ "$periods" -gt 0 ] || missing="$missing correlation"
[ "$kalman" -gt 0 ] || missing="$missing kalman"
[ "$writes" -gt 0 ] || missing="$missing reload"
[ -z "$missing" ] || fail "window $start ns to $end ns lacks:$missing"
echo "peak_window: PASS window $start ns to $end ns, $periods periods with all 16 subarrays, kalman busy $kalman cycles, $writes AXI writes"
echo "PASS window $start ns to $end ns, $periods periods with all 16 subarrays, kalman busy $kalman cycles, $writes AXI writes" > "$result"
