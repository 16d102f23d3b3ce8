#!/bin/sh
# Front-end unit bench; RTL_DIR may point at another RTL copy
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE=$ROOT/build/front
mkdir -p "$HERE"
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
OUT=${OUT:-$HERE/sim}
SRAM_MODEL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

python3 "$ROOT/tests/units/front_vectors.py" "$HERE/front_vectors.txt" > "$HERE/vectors.log" || fail "vector generation failed"

rm -rf "$OUT"
verilator --binary --timing --assert -j 2 -DFUNCTIONAL -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  -Wno-UNUSEDPARAM -Wno-BLKSEQ -Wno-PROCASSINIT \
  --x-assign unique --x-initial unique \
  --top-module front_tb -Mdir "$OUT" -o front_tb \
  "$RTL_DIR/popa_pkg.sv" "$RTL_DIR/sram_256x64.sv" \
  "$SRAM_MODEL/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$SRAM_MODEL/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$RTL_DIR/fp_prefix_adder.sv" "$RTL_DIR/secded_encode.sv" "$RTL_DIR/secded_decode.sv" \
  "$RTL_DIR/accum_bank.sv" "$RTL_DIR/accum_front.sv" "$RTL_DIR/bg_stage.sv" \
  "$ROOT/tests/units/front_tb.sv" > "$OUT.build.log" 2>&1 || { cat "$OUT.build.log"; fail "build failed"; }

# Assertion failures do not stop the run; each one is added to the failures
"$OUT/front_tb" +vectors="$HERE/front_vectors.txt" +verilator+rand+reset+2 +verilator+seed+7 \
  +verilator+error+limit+1000000 +verilator+quiet > "$OUT.log" 2>&1
SUMMARY=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$OUT.log" | tail -n 1)
ASSERTS=$(grep -c 'Assertion failed' "$OUT.log")
grep -vE '^[0-9]+ passed, [0-9]+ failed$' "$OUT.log" | grep -v 'Assertion failed' | grep -v '^-'
[ "$ASSERTS" -gt 0 ] && grep -m 5 'Assertion failed' "$OUT.log" && echo "... $ASSERTS assertion failures"
[ -n "$SUMMARY" ] || fail "simulation ended without a summary"
PASSED=${SUMMARY%% passed*}
FAILED=${SUMMARY#*passed, }
FAILED=$(( ${FAILED%% failed} + ASSERTS ))
echo "$PASSED passed, $FAILED failed"
[ "$FAILED" -eq 0 ]
