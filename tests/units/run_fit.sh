#!/bin/sh
# Usage: tests/units/run_fit.sh [rtl directory]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=$root/build/fit/tb
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$out"
python3 "$root/tests/units/fit_vectors.py" --out "$out/cases" > "$out/vectors.log"

for n in 1 2 3; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -DFUNCTIONAL --top-module fit_engine_tb \
    -GNUM_CONTEXTS=$n -Mdir "$out/obj$n" -o fit_engine_tb \
    "$rtl/popa_pkg.sv" "$rtl/fit_pkg.sv" "$rtl/clock_gate.sv" "$rtl/sram_256x32.sv" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$rtl/fp_partial_products.sv" "$rtl/fp_carry_save_adder.sv" "$rtl/fp_prefix_adder.sv" "$rtl/fp_leading_zeros.sv" \
    "$rtl/recip_seed_table.sv" "$rtl/fp_fma.sv" "$rtl/fp_mul.sv" \
    "$rtl/fit_regfile.sv" "$rtl/fit_samples.sv" "$rtl/fit_check.sv" "$rtl/wind_index.sv" "$rtl/wind_map.sv" \
    "$rtl/fit_operand.sv" "$rtl/fit_context.sv" "$rtl/fit_measure.sv" "$rtl/fit_sequencer.sv" "$rtl/fit_engine.sv" \
    "$root/tests/units/fit_engine_tb.sv" > "$out/verilator$n.log" 2>&1 || { cat "$out/verilator$n.log"; exit 1; }
done

passed=0
failed=0
for n in 1 2 3; do
  for case in "$out"/cases/*/; do
    name=$(basename "$case")
    log="$out/$name.$n.log"
    "$out/obj$n/fit_engine_tb" +case="$case" > "$log" 2>&1 || true
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
    if [ -z "$line" ]; then
      echo "$name at $n contexts: no result line"
      failed=$((failed + 1))
      continue
    fi
    echo "$name at $n contexts: $line $(grep '^FIGURE' "$log" || true)"
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
