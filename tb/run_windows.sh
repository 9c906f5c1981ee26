#!/bin/bash
# ===========================================================================
# run_windows.sh - workload throughput at other header windows
# ===========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

# windows to try, 24 and 48 bytes unless given
windows="${*:-24 48}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
status=0

for window in $windows; do
    work="build/tb/windows/$window"
    rm -rf "$work"
    mkdir -p "$work"

    # The bench may not override parameters, so the copy gets another default.
    cp -r rtl "$work/rtl"
    sed -i -E "s/(parameter[[:space:]]+HDR_WINDOW_BYTES[[:space:]]*=[[:space:]]*)[0-9]+/\1$window/" "$work/rtl/lag_top.v"
    if ! grep -Eq "HDR_WINDOW_BYTES[[:space:]]*=[[:space:]]*$window\b" "$work/rtl/lag_top.v"; then
        echo "window $window: HDR_WINDOW_BYTES not found in rtl/lag_top.v"
        status=1
        continue
    fi
    read -r -a rtl_files <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
    read -r -a bench_files <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")"

    # build
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-INITIALDLY -DFUNCTIONAL \
            --x-initial unique --x-assign unique -O1 -j 8 --output-split 20000 --output-split-cfuncs 2000 \
            -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$work/obj" --top-module lag_tb -o bench -Itb \
            "${models[@]}" "${rtl_files[@]/#/$work/}" "${bench_files[@]}" > "$work/build.log" 2>&1; then
        echo "window $window: build failed, see $work/build.log"
        grep -m 3 "%Error" "$work/build.log" || true
        status=1
        continue
    fi

    # workload run, with any plusargs in RUN_ARGS (such as the bench's +inject=slow)
    "$work/obj/bench" +test=workload ${RUN_ARGS:-} +period_ns=8.333 > "$work/run.log" 2>&1 || true
    grep -E "^(FIGURE|ERROR)" "$work/run.log" | sed "s/^/window $window: /"
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/run.log" | tail -n 1 || true)
    echo "window $window: ${verdict:-no verdict}"
    [ "$verdict" = "BENCH PASS" ] || status=1
    for figure in tx_bits_per_car_cycle rx_bits_per_car_cycle; do
        value=$(awk -v name="$figure" '$1 == "FIGURE" && $2 == name { value = $3 } END { print value }' "$work/run.log")
        if [ -z "$value" ] || ! awk -v v="$value" 'BEGIN { exit !(v >= 128) }'; then
            echo "window $window: $figure ${value:-missing}, below 128"
            status=1
        fi
    done
done

exit $status
