#!/bin/bash
# ----------------------------------------------------------------------------
# enable_duty.sh - build and run the load, gate and access counts
# ----------------------------------------------------------------------------
# usage: enable_duty.sh SOURCES WORK FROM_NS TO_NS [plusargs]
#
# SIM_COMMAND, SIM_LIBRARY, SIM_DEFINE and SIM_UNTIMED are the project's
# simulator templates (tools/sim.mk), which run the kit's cell and SRAM
# models.  Without SIM_COMMAND the open simulator runs instead, with the
# functional models of cells.sv, because the kit's cell models stall the
# bench there.  DUTY_SRAM names another macro of the kit and DUTY_PROBES
# another counting module, for a derivative with another store.
set -e -o pipefail

sources=$(cd "$1" && pwd)
mkdir -p "$2"
work=$(cd "$2" && pwd)
from_ns=$3
to_ns=$4
shift 4

here=$(cd "$(dirname "$0")" && pwd)
kit=${KIT_REF:-/opt/pdk/ihp-sg13g2/libs.ref}
sram=${DUTY_SRAM:-RM_IHPSG13_1P_512x64_c2_bm_bist}
probes=$(realpath "${DUTY_PROBES:-$here/enable_duty.sv}")
sram_models="$kit/sg13g2_sram/verilog/$sram.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
sources_list=$(python3 -c "
import json
design = json.load(open('$sources/design.json'))
print('\n'.join('$sources/' + name for name in design['files'] + design['bench']['files']))")
plusargs="+cases=$sources/tests/cases/ +duty_from_ns=$from_ns +duty_to_ns=$to_ns $*"
rm -f "$work/run.log"

# Build and run
if [ -n "$SIM_COMMAND" ]; then
    {
        echo "$sources_list"
        echo "$probes"
        for model in $sram_models $cell_models; do
            echo "${SIM_LIBRARY//\{file\}/$model}"
        done
    } > "$work/files.f"
    options="${SIM_DEFINE//\{name\}/FUNCTIONAL} $SIM_UNTIMED $plusargs"
    command=${SIM_COMMAND//\{files\}/$work/files.f}
    command=${command//\{top\}/sesia_vec_tb}
    command=${command//\{seed\}/${SEED:-1}}
    command=${command//\{options\}/$options}
    cd "$sources"
    echo "# $command" > "$work/run.log"
    $command >> "$work/run.log" 2>&1
else
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique \
        --top-module sesia_vec_tb -Mdir "$work/obj" -o vsim -j 4 --build-jobs 4 \
        $sram_models "$here/cells.sv" $sources_list "$probes" > "$work/build.log" 2>&1
    cd "$sources"
    "$work/obj/vsim" $plusargs > "$work/run.log" 2>&1
fi

grep '^DUTY\|^FIGURE\|^BENCH' "$work/run.log"
grep -q '^BENCH PASS' "$work/run.log"
