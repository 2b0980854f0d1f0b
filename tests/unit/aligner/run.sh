#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_aligner
mkdir -p $build
python3 $root/tests/unit/aligner/vectors.py $build/vectors
verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module aligner_tb -Mdir $build/obj -j 2 \
  $root/rtl/txiq_aligner.sv $root/tests/unit/aligner/aligner_tb.sv > $build/build.log 2>&1 || { tail -30 $build/build.log; exit 1; }
cd $root
$build/obj/Valigner_tb +vectors=$build/vectors "$@" > $build/run.log
cat $build/run.log
grep -q "^BENCH PASS$" $build/run.log && ! grep -q "BENCH FAIL\|BENCH ERROR" $build/run.log
