VERSION 5.8 ;
DESIGN ec_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 79920 159840 ) ;
COMPONENTS 7 ;
    - gate_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - gate_1 NOR2xp33_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - gate_2 AO21x1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - gate_3 INVx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - register_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
END COMPONENTS
END DESIGN
