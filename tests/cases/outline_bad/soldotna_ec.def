VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN soldotna_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 354240 270000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_port0 ec_port + FIXED ( 2160 10800 ) N ;
    - u_port1 ec_port + FIXED ( 90720 10800 ) N ;
    - u_port2 ec_port + FIXED ( 190640 10800 ) N ;
    - u_port3 ec_port + FIXED ( 279200 10800 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
