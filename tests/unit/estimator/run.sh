#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
taps=${IMAGE_TAPS:-2}
if [ "$taps" = 2 ]; then
  build=${BUILD:-$root/build/unit_estimator}
else
  build=${BUILD:-$root/build/unit_estimator$taps}
fi
mkdir -p $build
python3 $root/tests/unit/estimator/vectors.py $build/vectors $taps
verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module estimator_tb -GIMAGE_TAPS=$taps -Mdir $build/obj -j 2 \
  $root/rtl/txiq_multiplier.sv $root/rtl/txiq_complex_mac.sv $root/rtl/txiq_reciprocal.sv \
  $root/rtl/txiq_clock_gate.sv $root/rtl/txiq_sram_256x32.sv $root/rtl/txiq_estimator.sv \
  $root/tests/bench_models/sky130_fd_sc_hd__sdlclkp_4.v $root/tests/bench_models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $root/tests/unit/estimator/estimator_tb.sv > $build/build.log 2>&1 || { tail -30 $build/build.log; exit 1; }
cd $root
$build/obj/Vestimator_tb +vectors=$build/vectors "$@" > $build/run.log
cat $build/run.log
grep -q "^BENCH PASS$" $build/run.log && ! grep -q "BENCH FAIL\|BENCH ERROR" $build/run.log
