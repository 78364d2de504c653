VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7776 1620 ) ;
ROW ROW_0 core 540 540 N DO 124 BY 1 STEP 54 0 ;
ROW ROW_1 core 540 810 FS DO 124 BY 1 STEP 54 0 ;
COMPONENTS 25 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 540 810 ) FS ;
    - u_gate/u_cell ICGx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - edge_valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 2268 540 ) N ;
    - stage_valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 3618 540 ) N ;
    - count_reg[0] SDFHx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - count_reg[1] SDFHx1_ASAP7_75t_R + PLACED ( 2430 810 ) FS ;
    - g101 INVx1_ASAP7_75t_R + PLACED ( 5022 540 ) N ;
    - g102 BUFx2_ASAP7_75t_R + PLACED ( 5292 810 ) FS ;
    - spare_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 5238 540 ) N ;
    - spare_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 5562 540 ) N ;
    - spare_gate ICGx1_ASAP7_75t_R + PLACED ( 5886 540 ) N ;
    - spare_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 6210 540 ) N ;
    - spare_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 6534 540 ) N ;
    - spare_nand_0 NAND2xp33_ASAP7_75t_R + PLACED ( 6858 540 ) N ;
    - spare_nand_1 NAND2xp33_ASAP7_75t_R + PLACED ( 3780 810 ) FS ;
    - spare_nor_0 NOR2xp33_ASAP7_75t_R + PLACED ( 4104 810 ) FS ;
    - spare_nor_1 NOR2xp33_ASAP7_75t_R + PLACED ( 4428 810 ) FS ;
    - spare_inv_0 INVx1_ASAP7_75t_R + PLACED ( 4752 810 ) FS ;
    - spare_inv_1 INVx1_ASAP7_75t_R + PLACED ( 5076 810 ) FS ;
    - spare_aoi AOI22xp33_ASAP7_75t_R + PLACED ( 5400 810 ) FS ;
    - spare_oai OAI22xp33_ASAP7_75t_R + PLACED ( 5724 810 ) FS ;
    - spare_xor XOR2xp5_ASAP7_75t_R + PLACED ( 6048 810 ) FS ;
    - spare_buf BUFx2_ASAP7_75t_R + PLACED ( 6372 810 ) FS ;
    - spare_clkbuf_0 BUFx2_ASAP7_75t_R + PLACED ( 6696 810 ) FS ;
END COMPONENTS
PINS 11 ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 576 0 ) N ;
    - in_data + NET in_data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 1224 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 1872 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 2520 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 3888 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 4536 0 ) N ;
    - cost + NET cost + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 5184 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 5832 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 6480 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -3000 -40 ) ( 3000 40 )
        + PLACED ( 3888 1080 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -3000 -40 ) ( 3000 40 )
        + PLACED ( 3888 540 ) N ;
END PINS
NETS 17 ;
    - clk ( PIN clk ) ( u_gate/u_cell CLK ) ( spare_clkbuf_0 A ) + USE SIGNAL ;
    - clk_gated ( u_gate/u_cell GCLK ) ( edge_valid_reg CLK ) ( stage_valid_reg CLK ) ( count_reg[0] CLK ) ( count_reg[1] CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_gate/u_cell ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate/u_cell SE ) ( edge_valid_reg SE ) ( stage_valid_reg SE ) ( count_reg[0] SE ) ( count_reg[1] SE ) + USE SIGNAL ;
    - in_data ( PIN in_data ) ( edge_valid_reg D ) ( count_reg[0] D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( edge_valid_reg SI ) + USE SIGNAL ;
    - edge_valid ( edge_valid_reg QN ) ( stage_valid_reg SI ) ( stage_valid_reg D ) ( g101 A ) + USE SIGNAL ;
    - stage_valid ( stage_valid_reg QN ) ( g102 A ) + USE SIGNAL ;
    - scan_out[0] ( g102 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( count_reg[0] SI ) + USE SIGNAL ;
    - count[0] ( count_reg[0] QN ) ( count_reg[1] SI ) ( count_reg[1] D ) + USE SIGNAL ;
    - scan_out[1] ( count_reg[1] QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - cost ( g101 Y ) ( PIN cost ) + USE SIGNAL ;
    - spare_clk ( spare_clkbuf_0 Y ) ( spare_gate CLK ) + USE SIGNAL ;
    - spare_gclk ( spare_gate GCLK ) ( spare_flop_0 CLK ) ( spare_flop_1 CLK ) + USE SIGNAL ;
    - spare_low_0 ( spare_tie_0 L ) ( spare_gate ENA ) ( spare_gate SE ) ( spare_flop_0 D ) ( spare_flop_0 SE ) ( spare_flop_0 SI ) ( spare_flop_1 D ) ( spare_flop_1 SE ) ( spare_flop_1 SI ) ( spare_nand_0 A ) ( spare_nand_0 B ) + USE SIGNAL ;
    - spare_low_1 ( spare_tie_1 L ) ( spare_nand_1 A ) ( spare_nand_1 B ) ( spare_nor_0 A ) ( spare_nor_0 B ) ( spare_nor_1 A ) ( spare_nor_1 B ) ( spare_inv_0 A ) ( spare_inv_1 A ) ( spare_aoi A1 ) ( spare_aoi A2 ) ( spare_aoi B1 ) ( spare_aoi B2 ) ( spare_oai A1 ) ( spare_oai A2 ) ( spare_oai B1 ) ( spare_oai B2 ) ( spare_xor A ) ( spare_xor B ) ( spare_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
