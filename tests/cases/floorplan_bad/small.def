VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40480 21760 ) ;
COMPONENTS 3 ;
    - first sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 5520 5440 ) N ;
    - second sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 5520 8160 ) FS ;
    - tie sky130_fd_sc_hd__conb_1 + PLACED ( 36800 5440 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 10880 ) N ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 12240 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 13600 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 14960 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 8160 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 40480 10880 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER met4 ( -800 0 ) ( 800 21760 ) + FIXED ( 20240 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER met5 ( 0 -800 ) ( 40480 800 ) + FIXED ( 0 10880 ) N ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - in ( PIN in ) ( first D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SCE ) ( second SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - mid ( first Q ) ( second D ) ( first SCD ) + USE SIGNAL ;
    - out ( PIN out ) ( second Q ) ( second SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( tie LO ) + USE SIGNAL ;
END NETS
END DESIGN
