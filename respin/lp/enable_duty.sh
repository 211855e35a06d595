#!/bin/sh
# ----------------------------------------------------------------------------
# enable_duty.sh - build and run the load-count monitor
# ----------------------------------------------------------------------------
# usage: enable_duty.sh SOURCES WORK FROM_NS TO_NS [plusargs]
set -e

sources=$1
work=$2
from_ns=$3
to_ns=$4
shift 4

here=$(cd "$(dirname "$0")" && pwd)
kit=${KIT_REF:-/opt/pdk/ihp-sg13g2/libs.ref}
rtl=$(python3 -c "import json, sys; print(' '.join('$sources/' + f for f in json.load(open('$sources/design.json'))['files']))")
bench=$(python3 -c "import json, sys; print(' '.join('$sources/' + f for f in json.load(open('$sources/design.json'))['bench']['files']))")

# Build
mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique \
    --top-module sesia_vec_tb -Mdir "$work/obj" -o vsim -j 4 --build-jobs 4 \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$here/cells.sv" \
    $rtl $bench "$here/enable_duty.sv" > "$work/build.log" 2>&1

# Run from the source tree, where the bench finds its cases
cd "$sources"
"$work/obj/vsim" +cases="$sources/tests/cases/" +duty_from_ns="$from_ns" +duty_to_ns="$to_ns" "$@" > "$work/run.log" 2>&1
grep -v '^- ' "$work/run.log" | grep '^DUTY\|^FIGURE\|^BENCH'
