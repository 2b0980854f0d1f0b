VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txiq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2604060 1876800 ) ;
ROW ROW_0 unithd 4600 10880 N DO 5641 BY 1 STEP 460 0 ;
ROW ROW_681 unithd 4600 1863200 FS DO 5641 BY 1 STEP 460 0 ;
COMPONENTS 6 ;
    - u_ref_ram0/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 319240 1378260 ) FS ;
    - u_ref_ram1/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1062600 1378260 ) FS ;
    - u_state_ram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1805960 1397300 ) N ;
    - u_obs_ram0/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 319240 81060 ) N ;
    - u_obs_ram1/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1062600 81060 ) FS ;
    - u_weight_ram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1805960 86300 ) FS ;
END COMPONENTS
END DESIGN
