#!/usr/bin/env bash
# ===========================================================================
# checks.sh - the checks that every landing must pass
# ===========================================================================
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

# Each check runs to its end; its log and its result stay in build/ci.
check() {
    local name=$1
    shift
    local started=$SECONDS
    local status=0
    "$@" > "build/ci/$name.log" 2>&1 || status=$?
    echo "$status $((SECONDS - started))" > "build/ci/$name.result"
}

# Four groups side by side: the sign-off function checks, the two other
# header windows with the floor table, the extra bench's runs, and the flow
# through global placement with the checks that read its results, the
# spare cells' among them. The function checks get most of the machine's
# 15 cores, for their mutant runs.
(
    check function signoff run signoff/lag.toml -j 14 --only lock,design,bench,coverage,mutants \
        --out build/ci/function
) &
(
    check windows-24 bash tb/run_windows.sh 24
    check windows-48 bash tb/run_windows.sh 48
    check floor-table make floor-table
    check floor-table-selftest make floor-table-selftest
) &
(
    check restart-rows make restart-rows
) &
(
    check flow make ci-flow
    check spares make check-spares SPARE_DEF=build/lag/place_global/lag_top.def
    check spares-selftest make check-spares-selftest SPARE_DEF=build/lag/place_global/lag_top.def
    check equivalence make equivalence
    check early signoff run signoff/lag.toml -j 2 --early build/lag/place_global/lag_top.def --out build/ci/early
    check floorplan make check-floorplan
    check floorplan-selftest make check-floorplan-selftest
    check scan-shift make scan-shift
    check scan-shift-selftest make scan-shift-selftest
    check xcheck make xcheck
    check xcheck-selftest make xcheck-selftest
) &
wait

passed=0
failed=0
names=()
for name in function windows-24 windows-48 floor-table floor-table-selftest restart-rows flow spares spares-selftest equivalence early floorplan floorplan-selftest \
            scan-shift scan-shift-selftest xcheck xcheck-selftest; do
    if [ ! -f "build/ci/$name.result" ]; then
        failed=$((failed + 1))
        names+=("$name")
        echo "FAIL  $name  (no result)"
        continue
    fi
    read -r status seconds < "build/ci/$name.result"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name  ($seconds s)"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "FAIL  $name  ($seconds s)"
        tail -n 30 "build/ci/$name.log" | sed 's/^/      /'
    fi
done

echo
[ "$failed" -eq 0 ] || echo "failed: ${names[*]}"
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
