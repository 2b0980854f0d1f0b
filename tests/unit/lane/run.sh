#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_r2/lane
mkdir -p $build
verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module lane_tb -Mdir $build -j 3 \
  $root/rtl/txiq_lane.sv $root/tests/unit/lane/lane_tb.sv > $build/build.log 2>&1
$build/Vlane_tb "$@"
