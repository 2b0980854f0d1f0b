VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN square_core ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 36800 49000 ) ;
ROW ROW_0 unithd 4600 10880 N DO 60 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 4600 13600 FS DO 60 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 4600 16320 N DO 60 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 4600 19040 FS DO 60 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 4600 21760 N DO 60 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 4600 24480 FS DO 60 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 4600 27200 N DO 60 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 4600 29920 FS DO 60 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 4600 32640 N DO 60 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 4600 35360 FS DO 60 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
- flop_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 4600 10880 ) N ;
- flop_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 4600 13600 ) FS ;
- gate_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 20240 10880 ) N ;
- tap_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 27600 10880 ) N ;
END COMPONENTS
END DESIGN
