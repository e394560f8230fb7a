VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mor_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2200000 2150000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 4758 BY 1 STEP 460 0 ;
COMPONENTS 12 ;
    - u_sector0 mor_sector + FIXED ( 45520 1500000 ) N ;
    - u_sector1 mor_sector + FIXED ( 45520 1110000 ) N ;
    - u_sector2 mor_sector + FIXED ( 45520 250000 ) N ;
    - u_sector3 mor_sector + FIXED ( 45520 645000 ) N ;
    - u_lookup0.u_sram_a.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 838120 1624340 ) N ;
    - u_lookup0.u_sram_b.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1363440 1624340 ) N ;
    - u_lookup1.u_sram_a.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 838120 1106840 ) N ;
    - u_lookup1.u_sram_b.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1363440 1106840 ) N ;
    - u_lookup2.u_sram_a.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 838120 589340 ) N ;
    - u_lookup2.u_sram_b.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1363440 589340 ) E ;
    - u_lookup3.u_sram_a.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 838120 71840 ) N ;
    - u_lookup3.u_sram_b.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 1363440 71840 ) N ;
END COMPONENTS
PINS 4 ;
    - sl0_data[0] + NET sl0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 2000000 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 2200000 1000000 ) N ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1000000 2150000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 100000 ) N ;
END PINS
END DESIGN
