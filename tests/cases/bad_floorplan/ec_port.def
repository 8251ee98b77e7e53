VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ec_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 99730 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 0 1000 ) N ;
    - g_bank\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 22000 5000 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 21000 0 ) N ;
    - u_sync.stage\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 22000 0 ) N ;
    - u_sync.stage\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 23000 0 ) N ;
    - other SDFHx1_ASAP7_75t_R + PLACED ( 24000 0 ) N ;
    - orphan SDFHx1_ASAP7_75t_R + PLACED ( 25000 0 ) N ;
    - last SDFHx1_ASAP7_75t_R + PLACED ( 26000 0 ) N ;
    - enable_inverter INVx1_ASAP7_75t_R + PLACED ( 27000 0 ) N ;
    - spare_00_sdfh_0 SDFHx1_ASAP7_75t_R + PLACED ( 28000 0 ) N ;
    - spare_00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 29000 0 ) N ;
END COMPONENTS
PINS 9 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 20000 100000 ) N ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 21000 100000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 22000 100000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 23000 100000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 24000 100000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 25000 100000 ) N ;
    - tone_valid + NET tone_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 26000 100000 ) N ;
    - ref_valid + NET ref_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M7 ( -16 -42 ) ( 16 42 ) + PLACED ( 27000 100000 ) N ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( first CLK ) ( u_sync.stage\[0\] CLK ) ( u_sync.stage\[1\] CLK ) ( other CLK ) ( orphan CLK ) + USE SIGNAL ;
    - rx_clk ( PIN rx_clk ) ( second CLK ) ( last CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( enable_inverter A ) ( second SE ) ( u_sync.stage\[0\] SE ) ( u_sync.stage\[1\] SE ) ( other SE ) ( orphan SE ) ( last SE ) ( spare_00_sdfh_0 SE ) + USE SIGNAL ;
    - enable_inverted ( enable_inverter Y ) ( first SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - first_out ( first QN ) ( second SI ) + USE SIGNAL ;
    - second_out ( second QN ) ( u_sync.stage\[0\] D ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - synchronized ( u_sync.stage\[0\] QN ) ( u_sync.stage\[1\] D ) ( other D ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( last SI ) + USE SIGNAL ;
    - last_out ( last QN ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tielo L ) ( spare_00_sdfh_0 CLK ) ( spare_00_sdfh_0 D ) ( spare_00_sdfh_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
