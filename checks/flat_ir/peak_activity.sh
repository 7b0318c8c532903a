#!/bin/sh
# Workload peak window activity

out=$1
cells=$2
part_netlist=$3
top_netlist=$4
vcd=$5
result=$out/activity.result

fail() {
    echo "flat_ir: activity FAIL $1"
    echo "FAIL activity $1" > "$result"
    rm -f "$vcd"
    exit 1
}

# Drop the last run's dump, so that no later step reads it
rm -f "$vcd" "$result"

# Refuse to start without the netlists and the simulator
[ -f "$part_netlist" ] && [ -f "$top_netlist" ] || fail "netlists $part_netlist or $top_netlist missing"
[ -n "$SIM" ] || fail "no simulator set (SIM)"

# Find the peak window in a first run
# The bench reports the window only at its end, so a second run dumps it.
printf '%s\n' "$cells" "$part_netlist" "$top_netlist" '-f checks/gate_bench/files.f' +test=workload +period_ns=7.518 > "$out/workload.f"
timeout "$CHECK_TIMEOUT" $SIM -f "$out/workload.f" --top mbt_tb > "$out/workload.log" 2>&1 ||
    fail "workload stopped with exit $?, see $out/workload.log"
[ "$(tail -n 1 "$out/workload.log")" = "BENCH PASS" ] || fail "workload did not pass, see $out/workload.log"
start=$(awk '$1 == "FIGURE" && $2 == "peak_start_ns" {print $3}' "$out/workload.log")
end=$(awk '$1 == "FIGURE" && $2 == "peak_end_ns" {print $3}' "$out/workload.log")
[ -n "$start" ] && [ -n "$end" ] || fail "no peak window in $out/workload.log"
echo "flat_ir: activity peak window $start ns to $end ns"

# Dump the window
printf '%s\n' checks/flat_ir/peak_dump.sv +dump_start_ns="$start" +dump_end_ns="$end" +dump_file="$out/peak_raw.vcd" >> "$out/workload.f"
timeout "$CHECK_TIMEOUT" $SIM -f "$out/workload.f" --top mbt_tb > "$out/workload_dump.log" 2>&1 ||
    fail "dumping run stopped with exit $?, see $out/workload_dump.log"
grep -q '^peak_dump: .* holds' "$out/workload_dump.log" || fail "dump failed, see $out/workload_dump.log"
grep -q "^FIGURE peak_start_ns $start\$" "$out/workload_dump.log" || fail "dumping run found another peak window"

# Shift the dump to time 0 and cut it at the window's end
# The timer takes a dump to run from time 0 to its last time, and the simulator closes it only at the end of the run.
# The shift counts in picoseconds, so a dump in another unit, or one without its $dumpoff, is refused.
grep -q '^\$timescale 1 \?ps \$end$' "$out/peak_raw.vcd" || fail "dump not in picoseconds: $(grep -m 1 timescale "$out/peak_raw.vcd")"
awk -v start="$start" -v stop="$end" '
    /^\$dumpoff/ { printf "#%d\n", (stop - start) * 1000; cut = 1; exit }
    /^#[0-9]/ { printf "#%d\n", substr($0, 2) - start * 1000; next }
    { print }
    END { exit !cut }' "$out/peak_raw.vcd" > "$vcd" || fail "dump has no \$dumpoff at the window's end"
rm "$out/peak_raw.vcd"
echo "flat_ir: activity PASS window $start ns to $end ns in $vcd"
echo "PASS activity window $start ns to $end ns" > "$result"
