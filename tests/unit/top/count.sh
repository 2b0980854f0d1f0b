#!/bin/sh
# cell count of one module (parameters as -G NAME=VALUE), mapped to sky130_fd_sc_hd at ss
cd "$(dirname "$0")/../../.."
LIB=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
OUT=build/unit_r3/count
TOP=$1
NAME=$2
shift 2
mkdir -p $OUT
yosys -q -l $OUT/$NAME.log -p "
read_liberty -lib $LIB
read_slang $* rtl/*.sv --top $TOP
synth -top $TOP -flatten
dfflibmap -liberty $LIB
abc -liberty $LIB
opt_clean
stat -liberty $LIB
" > /dev/null 2>&1
printf "%-28s %s\n" $NAME "$(grep -E '^ +[0-9]+ +[0-9.E+]+ cells$' $OUT/$NAME.log | tail -1 | awk '{print $1}')"
