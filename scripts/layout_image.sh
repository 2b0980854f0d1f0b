#!/bin/sh
# usage: scripts/layout_image.sh DATABASE.odb PICTURE.png
set -e
odb=$1
png=$2
def=${png%.png}.def
echo "read_db $odb
write_def $def" | openroad -no_init -no_splash -exit > /dev/null
platform=$FLOW_HOME/platforms/sky130hd
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef
lefs="$platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef $srams/sky130_sram_2kbyte_1rw1r_32x512_8.lef $srams/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
klayout -zz -r scripts/layout_image.py -rd def=$def -rd png=$png -rd lefs="$lefs"
