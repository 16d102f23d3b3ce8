#!/bin/bash
# The CI checks in order; each one's verdict is counted, and the last line sums them up.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name"
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL (build/ci/$name.log)"
        tail -n 30 "build/ci/$name.log"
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

step model make model
step units make units
step signoff_sources signoff_verdict build/ci/sources signoff/popa_fdp.toml -j 8 --out build/signoff/ci_sources --only lock,design,bench,coverage,mutants
step flow_place make ci-flow
step signoff_early signoff_verdict build/ci/early signoff/popa_fdp.toml -j 8 --out build/signoff/ci_early --early build/flow/stitch.odb
step floorplan_check make check-floorplan

echo "${failures[*]:+failed steps: ${failures[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
