VERSION 5.8 ;
DESIGN soldotna_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 354240 270000 ) ;
COMPONENTS 8 ;
    - u_port0 ec_port + FIXED ( 2160 10800 ) N ;
    - u_port1 ec_port + FIXED ( 90720 10800 ) N ;
    - u_port2 ec_port + FIXED ( 179280 10800 ) N ;
    - u_port3 ec_port + FIXED ( 267840 10800 ) N ;
    - gate_0 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 200000 ) N ;
    - gate_1 INVx1_ASAP7_75t + PLACED ( 1620 200000 ) N ;
    - register_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 200000 ) N ;
END COMPONENTS
END DESIGN
