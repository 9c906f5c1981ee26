#!/usr/bin/env bash
# ===========================================================================
# checks.sh - the checks that every landing must pass
# ===========================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
names=()

# Each check runs to its end; its log stays in build/ci.
check() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "FAIL  $name  ($((SECONDS - started)) s)"
        tail -n 30 "build/ci/$name.log" | sed 's/^/      /'
    fi
}

check function   signoff run signoff/lag.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/function
check flow       make ci-flow
check equivalence make equivalence
check early      signoff run signoff/lag.toml -j 4 --early build/lag/place_global/lag_top.def --out build/ci/early
check floorplan  make check-floorplan
check floorplan-selftest make check-floorplan-selftest
check scan-shift make scan-shift
check scan-shift-selftest make scan-shift-selftest
check xcheck     make xcheck
check xcheck-selftest make xcheck-selftest
check windows    bash tb/run_windows.sh

echo
[ "$failed" -eq 0 ] || echo "failed: ${names[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
