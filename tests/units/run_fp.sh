#!/bin/sh
# Usage: tests/units/run_fp.sh [rtl directory]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=$root/build/fp
count=${FP_VECTORS:-200000}

mkdir -p "$out"
python3 "$root/tests/units/fp_vectors.py" --out "$out" --count "$count"

verilator --binary --timing -j 2 -Wno-fatal --top-module fp_units_tb -Mdir "$out/obj" -o fp_units_tb \
  "$rtl/fp_carry_save_adder.sv" "$rtl/fp_partial_products.sv" "$rtl/fp_prefix_adder.sv" "$rtl/fp_leading_zeros.sv" \
  "$rtl/recip_seed_table.sv" "$rtl/fp_fma.sv" "$rtl/fp_mul.sv" "$root/tests/units/fp_units_tb.sv" \
  > "$out/verilator.log" 2>&1 || { cat "$out/verilator.log"; exit 1; }

"$out/obj/fp_units_tb" +vectors="$out" | tee "$out/fp_units.log"

# Every vector of both units must have passed.
expected=$((2 * count))
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/fp_units.log" | tail -n 1 | grep -qx "$expected passed, 0 failed"
