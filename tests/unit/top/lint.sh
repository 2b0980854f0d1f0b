#!/bin/sh
# lint of every rtl/ file under the top, with the kit's cell models and the macro stand-ins
set -e
cd "$(dirname "$0")/../../.."
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
STANDINS="tests/unit/top/sram_standin.sv"
verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top-module txiq "$@" \
  rtl/*.sv $STANDINS -v $CELLS/primitives.v -v $CELLS/sky130_fd_sc_hd.v 2>&1 | grep -v standin | grep "^%" || true
