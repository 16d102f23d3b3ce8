#!/bin/bash
# Usage: tests/scan/run_scan.sh NETLIST [--selftest]   (NETLIST is a flow database .odb or a Verilog netlist)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
out=$root/build/scan
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
started=$SECONDS

fail() {
  echo "scan: $*"
  echo "0 passed, 1 failed"
  exit 1
}

input=""
selftest=0
for argument in "$@"; do
  case "$argument" in
    --selftest) selftest=1 ;;
    -*) fail "unknown option $argument" ;;
    *) input=$argument ;;
  esac
done
[ -n "$input" ] || fail "no netlist given"
[ -f "$input" ] || fail "$input not found"
input=$(cd "$(dirname "$input")" && pwd)/$(basename "$input")
[ $selftest -eq 1 ] && out=$out/selftest
rm -rf "$out/obj" "$out/netlist.v" "$out/broken.v" "$out/lengths.txt" "$out/scan.log"
mkdir -p "$out"
for tool in openroad yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Netlist
if [[ "$input" == *.odb ]]; then
  SCAN_DATABASE=$input SCAN_NETLIST=$out/netlist.v timeout 600 openroad -no_init -exit "$here/write_netlist.tcl" \
    > "$out/openroad.log" 2>&1 || fail "openroad could not write the netlist (see $out/openroad.log)"
  netlist=$out/netlist.v
else
  netlist=$input
fi
[ -s "$netlist" ] || fail "empty netlist"

# Cell models
# read_liberty gives every combinational cell and the flops but leaves the clock gates out,
# which come from clock_gate_cells.v.
timeout 300 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  > "$out/yosys.log" 2>&1 || fail "yosys could not read the Liberty (see $out/yosys.log)"
models=("$out/cells.v" "$here/clock_gate_cells.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v")

# Self-test copy with one chain broken
if [ $selftest -eq 1 ]; then
  timeout 300 python3 "$here/scan_chains.py" "$netlist" --models "${models[@]}" --break-chain 3 --broken "$out/broken.v" \
    || fail "no self-test netlist"
  netlist=$out/broken.v
fi

# Chains
timeout 300 python3 "$here/scan_chains.py" "$netlist" --models "${models[@]}" --lengths "$out/lengths.txt" | tee "$out/trace.log"
[ -s "$out/lengths.txt" ] || fail "chain tracing did not finish"
coverage=$(grep -E '^coverage: (PASS|FAIL)' "$out/trace.log")
[ -n "$coverage" ] || fail "no coverage verdict from the tracing"
traced=$SECONDS

# Shift simulation
timeout 900 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
  --top-module scan_tb -Mdir "$out/obj" -o scan_sim \
  "${models[@]}" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$netlist" "$here/scan_tb.sv" \
  > "$out/verilator.log" 2>&1 || fail "verilator failed (see $out/verilator.log)"
built=$SECONDS
timeout 300 "$out/obj/scan_sim" $(cat "$out/lengths.txt") > "$out/scan.log" 2>&1
status=$?
grep -E '^chain [0-9]+: ' "$out/scan.log"
[ $status -eq 0 ] || fail "simulation ended with status $status"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/scan.log" | tail -n 1)
[ -n "$summary" ] || fail "no summary line from the simulation"
passed=$(echo "$summary" | cut -d' ' -f1)
failed=$(echo "$summary" | cut -d' ' -f3)
if [[ "$coverage" == "coverage: PASS"* ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

echo "times: netlist and tracing $((traced - started)) s, build $((built - traced)) s, shift $((SECONDS - built)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 9 ]
