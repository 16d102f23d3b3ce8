#!/bin/bash
# The CI checks in three lanes side by side, with every step's verdict summed up on the last line
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.verdict
steps=(model units signoff_sources flow_place floorplan_check signoff_early)

# Each step leaves a verdict file, because the lanes run in subshells and cannot count for the
# main shell. A step without a verdict file at the end is counted as failed.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name started"
    if "$@" >"build/ci/$name.log" 2>&1; then
        echo pass >"build/ci/$name.verdict"
        echo "== $name pass ($((SECONDS - start)) s)"
    else
        echo fail >"build/ci/$name.verdict"
        echo "== $name FAIL ($((SECONDS - start)) s, build/ci/$name.log)"
    fi
}

signoff_verdict() {
    # signoff exits 0 on OPEN and PARTIAL too, so the verdict line is read.
    local log=$1
    shift
    signoff run "$@" | tee "$log.full"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$log.full" | grep -E -q '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Sign-off groups on the sources
# This run takes 8 cores and the flow 4, so the unit benches beside them still find free cores
# on a machine of 15.
step signoff_sources signoff_verdict build/ci/sources signoff/popa_fdp.toml -j 8 --out build/signoff/ci_sources --only lock,design,bench,coverage,mutants &

# Flow through global placement
# The floorplan check remakes the stitched database when the flow failed to write it, so the
# early run waits for it in the same lane rather than read a database half written.
(
    step flow_place make ci-flow FLOW_THREADS=4
    step floorplan_check make check-floorplan
    step signoff_early signoff_verdict build/ci/early signoff/popa_fdp.toml -j 6 --out build/signoff/ci_early --early build/flow/stitch.odb
) &

# Model and unit benches
step model make model
step units make units

wait

# Summary
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
    verdict=$(cat "build/ci/$name.verdict" 2>/dev/null)
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name ${verdict:-gave no verdict}, last lines of build/ci/$name.log"
        tail -n 30 "build/ci/$name.log" 2>/dev/null || echo "   no log"
    fi
done

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
