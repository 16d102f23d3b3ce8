#!/bin/bash
# Equivalence of accum_bank before and after the first-shot zero moved ahead of sum_word
# Every output and SRAM port must match, with only sum_word left unmatched. --selftest plants a
# wrong select and must fail.
set -euo pipefail
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BASE=${BASE:-7123407}
WORK=$ROOT/build/equiv
mkdir -p "$WORK"
git -C "$ROOT" show "$BASE:rtl/accum_bank.sv" | sed 's/^module accum_bank/module accum_bank_old/' > "$WORK/old.sv"
sed 's/^module accum_bank/module accum_bank_new/' "$ROOT/rtl/accum_bank.sv" > "$WORK/new.sv"
if [ "${1:-}" = "--selftest" ]; then
  sed -i "s/sum_word <= rd_stage_first ? 48'd0/sum_word <= rd_stage_read ? 48'd0/" "$WORK/new.sv"
  grep -q "rd_stage_read ? 48'd0" "$WORK/new.sv"
fi
echo sum_word > "$WORK/unmatched.txt"

# The SRAM wrappers are cut out, so that their read data are free inputs and their controls outputs
cat > "$WORK/sram_stub.sv" <<'STUB'
(* blackbox *)
module sram_256x64 (input logic clk, input logic enable, input logic write, input logic [7:0] addr,
                    input logic [63:0] wdata, output logic [63:0] rdata);
endmodule
STUB

RTL=$ROOT/rtl
SOURCES="$RTL/popa_pkg.sv $RTL/secded_encode.sv $RTL/secded_decode.sv"
cat > "$WORK/equiv.ys" <<YS
read_slang -D SYNTHESIS $SOURCES $WORK/old.sv $WORK/sram_stub.sv --top accum_bank_old
proc; flatten; async2sync; opt_clean
expose -evert accum_bank_old/t:sram_256x64
design -stash gold
read_slang -D SYNTHESIS $SOURCES $WORK/new.sv $WORK/sram_stub.sv --top accum_bank_new
proc; flatten; async2sync; opt_clean
expose -evert accum_bank_new/t:sram_256x64
design -copy-from gold -as accum_bank_old accum_bank_old
equiv_make -blacklist $WORK/unmatched.txt accum_bank_old accum_bank_new equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
yosys -q -l "$WORK/equiv.log" "$WORK/equiv.ys" > /dev/null
grep "Equivalence successfully proven" "$WORK/equiv.log"
