VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 1 ;
    - u_block block + FIXED ( 10000 10000 ) N ;
END COMPONENTS
END DESIGN
