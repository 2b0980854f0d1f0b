#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_r2/wrappers
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p $build

# clock and reset wrappers on the kit's cell models, four-state
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $build/wrappers_tb \
  -l $cells/primitives.v -l $cells/sky130_fd_sc_hd.v \
  $root/rtl/txiq_clock_gate.sv $root/rtl/txiq_clock_mux.sv $root/rtl/txiq_sync.sv \
  $root/rtl/txiq_reset_sync.sv $root/tests/unit/wrappers/wrappers_tb.sv
vvp -n $build/wrappers_tb

# memory wrappers on the kit's macro models
verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module sram_tb -Mdir $build/sram -j 3 \
  $macros/sky130_sram_2kbyte_1rw1r_32x512_8.v $macros/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $root/rtl/txiq_sram_512x32.sv $root/rtl/txiq_sram_256x32.sv \
  $root/tests/unit/wrappers/sram_tb.sv > $build/sram_build.log 2>&1
$build/sram/Vsram_tb | grep -v -e Reading -e Writing
