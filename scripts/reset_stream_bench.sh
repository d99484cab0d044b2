#!/usr/bin/env bash
# Core reset against a full-rate input stream, at 16 and 32 lanes.
# Usage: scripts/reset_stream_bench.sh BUILD_DIR
set -u

if [ $# -ne 1 ]; then
    echo "usage: $0 BUILD_DIR" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1" || exit 1
build=$(cd "$1" && pwd)
lanes_list="16 32"
build_seconds=1200
run_seconds=120
min_resets=8
jobs=4

# tools
for tool in verilator python3 timeout make awk; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "reset_stream: FAIL, $tool not found"
        exit 1
    fi
done

# The design's own file list, then the macro models and the bench.
if ! design_files=$(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); then
    echo "reset_stream: FAIL, no file list in design.json"
    exit 1
fi
sources=()
while read -r file; do
    sources+=("$root/$file")
done <<< "$design_files"
sources+=("$root"/rtl/macros/*.sv
          "$root/tb/hub_tb_cell_models.sv"
          "$root/tb/hub_tb_register_master.sv"
          "$root/tb/hub_tb_fetch_dma.sv"
          "$root/tb/hub_tb_reset_stream.sv")

status=0
for lanes in $lanes_list; do
    folder="$build/lanes$lanes"
    rm -rf "$folder"
    mkdir -p "$folder"

    # build
    start=$(date +%s.%N)
    timeout "$build_seconds" verilator --binary --timing --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
        --x-initial unique --x-assign unique \
        --top-module hub_tb_reset_stream -GLANES="$lanes" \
        --Mdir "$folder/obj" -o bench -j "$jobs" \
        "${sources[@]}" > "$folder/build.log" 2>&1
    built=$?
    build_time=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
    if [ $built -ne 0 ] || [ ! -x "$folder/obj/bench" ]; then
        reason="build failed"
        [ $built -eq 124 ] && reason="build timed out after $build_seconds s"
        printf 'reset_stream LANES=%s: FAIL, %s; see %s\n' "$lanes" "$reason" "$folder/build.log"
        status=1
        continue
    fi

    # run
    start=$(date +%s.%N)
    (cd "$root" && timeout "$run_seconds" "$folder/obj/bench" +verilator+seed+1) > "$folder/run.log" 2>&1
    ran=$?
    run_time=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
    last=$(grep -v '^- ' "$folder/run.log" | grep -v '^[[:space:]]*$' | tail -n 1)
    failures=$(grep -c 'BENCH FAIL' "$folder/run.log")
    resets=$(grep -c '^reset [0-9]*: fall' "$folder/run.log")
    if [ $ran -eq 124 ]; then
        verdict="FAIL, timed out after $run_seconds s"
    elif [ $ran -ne 0 ]; then
        verdict="FAIL, exit status $ran: $(grep 'BENCH FAIL' "$folder/run.log" | tail -n 1)"
    elif [ "$failures" -ne 0 ]; then
        verdict="FAIL, $failures BENCH FAIL lines, first: $(grep -m 1 'BENCH FAIL' "$folder/run.log")"
    elif [ "$last" != "BENCH PASS" ]; then
        verdict="FAIL, no BENCH PASS at the end"
    elif [ "$resets" -lt "$min_resets" ]; then
        verdict="FAIL, only $resets resets checked"
    else
        verdict="PASS"
    fi
    [ "$verdict" = "PASS" ] || status=1
    printf 'reset_stream LANES=%s: %s (%s resets checked; build %.1f s, run %.1f s; %s)\n' \
        "$lanes" "$verdict" "$resets" "$build_time" "$run_time" "$folder/run.log"
done

exit $status
