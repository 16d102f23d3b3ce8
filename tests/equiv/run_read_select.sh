#!/bin/bash
# Equivalence of the fit engine before and after the register-file read selects were duplicated
# per byte lane. Every output of fit_engine, every SRAM port and every clock-gate enable must
# match; only the select registers themselves are left unmatched. --selftest makes the top byte
# lane read the neighbouring entry and must fail.
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BASE=${BASE:-8467c13}
NEW=${NEW:-f21eaa3}
WORK=$ROOT/build/equiv_select
rm -rf "$WORK/old" "$WORK/new"
mkdir -p "$WORK/old" "$WORK/new"

# Both sides come whole from their commits, since later RTL changed the ports between the units
for f in $(git -C "$ROOT" ls-tree --name-only "$NEW" rtl/ | grep '\.sv$'); do
  git -C "$ROOT" show "$BASE:$f" > "$WORK/old/$(basename "$f")"
  git -C "$ROOT" show "$NEW:$f" > "$WORK/new/$(basename "$f")"
done
if [ "${1:-}" = "--selftest" ]; then
  sed -i 's/& entry\[e\]\[8\*l +: 8\]/\& entry[e ^ (l \/ 3)][8*l +: 8]/' "$WORK/new/fit_regfile.sv"
  grep -q 'entry\[e ^ (l / 3)\]' "$WORK/new/fit_regfile.sv"
fi
printf '%s\n' u_seq.read_select read_select u_regfile.read_select > "$WORK/unmatched.txt"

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
         fp_leading_zeros.sv recip_seed_table.sv fp_fma.sv fp_mul.sv fit_samples.sv fit_check.sv \
         wind_index.sv wind_map.sv fit_operand.sv fit_context.sv fit_measure.sv; do
  COMMON="$COMMON $f"
done
load() {
  echo "read_slang -D SYNTHESIS --ignore-assertions ${COMMON// / $1/} $1/fit_regfile.sv $1/fit_sequencer.sv $1/fit_engine.sv $WORK/stubs.sv --top fit_engine"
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
  echo "equiv_induct -seq 2"
  echo "equiv_status -assert"
} > "$WORK/equiv.ys"
yosys -q -l "$WORK/equiv.log" "$WORK/equiv.ys" > /dev/null
grep "Equivalence successfully proven" "$WORK/equiv.log"
