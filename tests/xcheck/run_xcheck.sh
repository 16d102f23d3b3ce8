#!/bin/bash
# Usage: tests/xcheck/run_xcheck.sh [--selftest]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/xcheck
out=$root/build/xcheck
rtl=$root/rtl
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell

fail() {
  echo "xcheck: $*"
  echo "0 passed, 1 failed"
  exit 1
}

case "${1:-}" in
  "") ;;
  --selftest) out=$out/selftest ;;
  *) fail "unknown option $1" ;;
esac
rm -rf "$out"
mkdir -p "$out"
for tool in iverilog vvp yosys python3 patch; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Patched copy for the self-test
if [ "$out" != "$root/build/xcheck" ]; then
  cp -r "$root/rtl" "$out/rtl"
  patch -s -p1 -d "$out" < "$here/selftest.patch" > "$out/patch.log" 2>&1 || fail "selftest.patch does not apply: $(cat "$out/patch.log")"
  rtl=$out/rtl
  echo "self-test: $(head -n 1 "$here/selftest.patch")"
fi

# Source list
# Icarus rejects the fit engine's sources (named assignment patterns in fit_context, array slices on
# fit_sequencer ports), so the fit engine is elaborated by yosys into plain Verilog and the files
# that only it uses are left out. Every other module is simulated from its own source.
python3 - "$root/design.json" "$rtl" > "$out/files.txt" <<'EOF' || fail "no source list"
import json, os, re, sys
design = json.load(open(sys.argv[1]))
files = [os.path.join(sys.argv[2], os.path.basename(path)) for path in design["files"]]
bodies = {}
owner = {}
for path in files:
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
        bodies[name] = body
        owner[name] = path
used = set()
pending = [design["top"]]
while pending:
    name = pending.pop()
    if name in used or name == "fit_engine":
        continue
    used.add(name)
    pending += [child for child in bodies if re.search(r"\b%s\s*(#|\w+\s*\()" % child, bodies[name])]
for path in files:
    names = [name for name, file in owner.items() if file == path]
    if not names or any(name in used for name in names):
        print(path)
EOF
grep -q "popa_fdp.sv$" "$out/files.txt" || fail "source list has no popa_fdp.sv"

contexts=$(grep -oE 'parameter int NUM_CONTEXTS = [0-9]+' "$rtl/popa_fdp.sv" | grep -oE '[0-9]+$')
[ -n "$contexts" ] || fail "no NUM_CONTEXTS default in popa_fdp.sv"
design_files=$(python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], os.path.basename(path)) for path in json.load(open(sys.argv[1]))["files"]))' "$root/design.json" "$rtl")
yosys -q -l "$out/yosys.log" -p "read_liberty -lib $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib; \
  read_slang --top fit_engine -G NUM_CONTEXTS=$contexts $design_files; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/fit_engine_elaborated.v" \
  > /dev/null 2>&1 || fail "yosys could not elaborate fit_engine (see $out/yosys.log)"
sed -i "0,/^  input clk;/s//  parameter NUM_CONTEXTS = $contexts;\n  input clk;/" "$out/fit_engine_elaborated.v"
grep -q "parameter NUM_CONTEXTS" "$out/fit_engine_elaborated.v" || fail "no parameter in the elaborated fit_engine"

# Compile
# Known Icarus notes are dropped: sensitivity to whole vectors in always_comb, and specify paths
# of the kit's cell models. Any other note stops the check.
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
  $(cat "$out/files.txt") "$out/fit_engine_elaborated.v" \
  "$sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v" \
  "$here/xcheck_tb.sv" > "$out/iverilog.log" 2>&1
status=$?
grep -vE 'constant selects in always_\* processes are not fully supported|ifnone with an edge-sensitive path is not supported' \
  "$out/iverilog.log" > "$out/iverilog_notes.log"
if [ $status -ne 0 ] || [ -s "$out/iverilog_notes.log" ]; then
  head -n 20 "$out/iverilog_notes.log"
  fail "iverilog failed (see $out/iverilog.log)"
fi

# Simulate
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1
status=$?
grep -vE '^[0-9]+ passed, [0-9]+ failed$|\$finish called' "$out/xcheck.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/xcheck.log" | tail -n 1)
[ -n "$summary" ] || fail "no summary line from the testbench"
echo "$summary"
echo "$summary" | grep -qE '^[1-9][0-9]* passed, 0 failed$'
