VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mor_sector ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40480 21760 ) ;
ROW ROW_0 unithd 5520 5440 N DO 64 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 64 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 64 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 13600 FS DO 64 BY 1 STEP 460 0 ;
COMPONENTS 1 ;
    - first sky130_fd_sc_hd__dfxtp_1 + PLACED ( 5520 5440 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 10880 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 12240 ) N ;
    - out_valid[0] + NET out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 8160 ) N ;
END PINS
END DESIGN
