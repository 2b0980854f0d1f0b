#!/bin/sh
# smoke run of the whole top with stand-ins for the macros
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$(dirname "$0")/../../.."
OUT=build/unit_r3/top
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
STANDINS="tests/unit/top/sram_standin.sv"
mkdir -p $OUT
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module top_tb -Mdir $OUT/obj \
  tests/unit/top/top_tb.sv $STANDINS rtl/*.sv \
  -v $CELLS/primitives.v -v $CELLS/sky130_fd_sc_hd.v > $OUT/build.log 2>&1
$OUT/obj/Vtop_tb | tee $OUT/run.log
grep -q "SMOKE PASS" $OUT/run.log
