#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_r2/writer
mkdir -p $build
verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module writer_tb -Mdir $build -j 3 \
  $root/rtl/txiq_sync.sv $root/rtl/txiq_capture_writer.sv $root/rtl/txiq_ref_writer.sv \
  $root/rtl/txiq_obs_writer.sv $root/tests/unit/writer/writer_tb.sv > $build/build.log 2>&1
$build/Vwriter_tb "$@"
