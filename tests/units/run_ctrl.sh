#!/bin/sh
# Usage: tests/units/run_ctrl.sh [rtl directory]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=$root/build/ctrl/tb
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL --top-module ctrl_tb -Mdir "$out/obj" -o ctrl_tb \
  "$rtl/popa_pkg.sv" "$rtl/sync_cell.sv" "$rtl/reset_sync.sv" "$rtl/clock_gate.sv" "$rtl/sram_256x64.sv" "$rtl/sram_256x32.sv" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$rtl/cmd_link.sv" "$rtl/cmd_bridge.sv" "$rtl/cfg_regs.sv" "$rtl/result_out.sv" \
  "$root/tests/units/ctrl_tb.sv" \
  > "$out/verilator.log" 2>&1 || { cat "$out/verilator.log"; exit 1; }

"$out/obj/ctrl_tb" +verilator+seed+${CTRL_SEED:-1} | tee "$out/ctrl.log"

# Four-state run in Icarus: no control output unknown from reset on
iverilog -g2012 -DFUNCTIONAL -s ctrl_xcheck_tb -o "$out/xcheck.vvp" \
  "$rtl/popa_pkg.sv" "$rtl/sync_cell.sv" "$rtl/reset_sync.sv" "$rtl/sram_256x64.sv" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$rtl/cmd_link.sv" "$rtl/cmd_bridge.sv" "$rtl/cfg_regs.sv" "$rtl/result_out.sv" \
  "$root/tests/units/ctrl_xcheck_tb.sv" > "$out/iverilog.log" 2>&1 || { cat "$out/iverilog.log"; exit 1; }
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"

for log in "$out/ctrl.log" "$out/xcheck.log"; do
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 | grep -qE '^[1-9][0-9]* passed, 0 failed$'
done
