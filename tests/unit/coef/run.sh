#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_r2/coef
mkdir -p $build
verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module coef_tb -Mdir $build -j 3 \
  $root/rtl/txiq_sync.sv $root/rtl/txiq_coef_sender.sv $root/rtl/txiq_coef_receiver.sv \
  $root/tests/unit/coef/coef_tb.sv > $build/build.log 2>&1
$build/Vcoef_tb "$@"
