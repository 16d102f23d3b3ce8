#!/bin/bash
# Equivalence of the fit engine before and after the write-back decode was registered a stage
# ahead of the unit output registers. Every output of fit_engine, every SRAM port and every
# clock-gate enable must match; only the decode registers themselves are left unmatched.
# --selftest gives register-file entry 20 the FMA hit of entry 21 and must fail.
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BASE=${BASE:-57dd48cbf6286edd4224465e7c98f864cf00e1f8}
WORK=$ROOT/build/equiv_write
RTL=$ROOT/rtl
mkdir -p "$WORK/old" "$WORK/new"
CHANGED="fp_fma.sv fp_mul.sv fit_regfile.sv fit_samples.sv fit_context.sv fit_sequencer.sv fit_engine.sv"
for f in $CHANGED; do
  git -C "$ROOT" show "$BASE:rtl/$f" > "$WORK/old/$f"
  cp "$RTL/$f" "$WORK/new/$f"
done
if [ "${1:-}" = "--selftest" ]; then
  sed -i 's/\(fma_reg_hit\[e\] <= .*\)== e);/\1== ((e == 20) ? 21 : e));/' "$WORK/new/fit_engine.sv"
  grep -q '(e == 20) ? 21 : e' "$WORK/new/fit_engine.sv"
fi
printf '%s\n' fma_reg_hit mul_reg_hit fma_scratch_hit mul_scratch_hit scratch_written > "$WORK/unmatched.txt"

# The SRAM wrapper and the clock gate are cut out: read data and gated clocks become free inputs,
# controls and enables outputs.
cat > "$WORK/stubs.sv" <<'STUB'
(* blackbox *)
module sram_256x32 (input logic clk, input logic enable, input logic write, input logic [7:0] addr,
                    input logic [31:0] wdata, output logic [31:0] rdata);
endmodule
(* blackbox *)
module clock_gate (input logic clk, input logic enable, input logic scan_mode, output logic gated_clk);
endmodule
STUB

COMMON=""
for f in popa_pkg.sv fit_pkg.sv fp_partial_products.sv fp_carry_save_adder.sv fp_prefix_adder.sv \
         fp_leading_zeros.sv recip_seed_table.sv fit_check.sv wind_index.sv wind_map.sv fit_operand.sv \
         fit_measure.sv; do
  COMMON="$COMMON $RTL/$f"
done
load() {
  local files=""
  for f in $CHANGED; do
    files="$files $1/$f"
  done
  echo "read_slang -D SYNTHESIS --ignore-assertions $COMMON $files $WORK/stubs.sv --top fit_engine"
  echo "proc; flatten; memory; async2sync; opt_clean -purge"
  echo "expose -evert fit_engine/t:sram_256x32 fit_engine/t:clock_gate"
}
{
  load "$WORK/old"
  echo "rename fit_engine fit_engine_old"
  echo "design -stash gold"
  load "$WORK/new"
  echo "rename fit_engine fit_engine_new"
  echo "design -copy-from gold -as fit_engine_old fit_engine_old"
  echo "equiv_make -blacklist $WORK/unmatched.txt fit_engine_old fit_engine_new equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple -seq 2"
  # A word written through a decode register lies three steps from the tag it was decoded from
  echo "equiv_simple -seq 3"
  echo "equiv_induct -seq 2"
  echo "equiv_status -assert"
} > "$WORK/equiv.ys"
yosys -q -l "$WORK/equiv.log" "$WORK/equiv.ys" > /dev/null
grep "Equivalence successfully proven" "$WORK/equiv.log"
