VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tuberose_scr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 37 ;
    - u_tile_0 scr_tile + FIXED ( 14000 28000 ) N + HALO 2000 2000 2000 2000 ;
    - u_tile_1 scr_tile + FIXED ( 46000 28000 ) N + HALO 2000 2000 2000 2000 ;
    - u_tile_2 scr_tile + FIXED ( 14000 2000 ) FS + HALO 2000 2000 2000 2000 ;
    - u_tile_3 scr_tile + FIXED ( 46000 2000 ) FS + HALO 2000 2000 2000 2000 ;
    - u_ram_0/u_macro fakeram_16x8 + FIXED ( 20000 17000 ) N + HALO 4000 2000 2000 2000 ;
    - u_ram_1/u_macro fakeram_16x8 + FIXED ( 57000 17000 ) FN + HALO 4000 2000 2000 2000 ;
    - u_gate/u_cell ICGx1_ASAP7_75t_R + PLACED ( 38016 19980 ) N ;
    - hub_valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 30024 14040 ) N ;
    - hub_head_reg SDFHx1_ASAP7_75t_R + PLACED ( 32022 14040 ) N ;
    - u_regs/weight_reg SDFHx1_ASAP7_75t_R + PLACED ( 44010 14040 ) N ;
    - u_snap/u_sync/meta_reg SDFHx1_ASAP7_75t_R + PLACED ( 46008 14040 ) N ;
    - g201 BUFx2_ASAP7_75t_R + PLACED ( 15012 19980 ) N ;
    - g202 INVx1_ASAP7_75t_R + PLACED ( 16038 19170 ) N ;
    - g203 BUFx2_ASAP7_75t_R + PLACED ( 63018 19980 ) N ;
    - g204 INVx1_ASAP7_75t_R + PLACED ( 64044 19170 ) N ;
    - g205 BUFx2_ASAP7_75t_R + PLACED ( 24030 24030 ) N ;
    - g206 BUFx2_ASAP7_75t_R + PLACED ( 24030 15120 ) N ;
    - g207 INVx1_ASAP7_75t_R + PLACED ( 27000 24030 ) N ;
    - g208 INVx1_ASAP7_75t_R + PLACED ( 52002 24030 ) N ;
    - g209 INVx1_ASAP7_75t_R + PLACED ( 27000 15120 ) N ;
    - g210 INVx1_ASAP7_75t_R + PLACED ( 52002 15120 ) N ;
    - spare_tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 30024 12000 ) N ;
    - spare_tie_1 TIELOx1_ASAP7_75t_R + PLACED ( 31536 12000 ) N ;
    - spare_gate ICGx1_ASAP7_75t_R + PLACED ( 33048 12000 ) N ;
    - spare_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 34560 12000 ) N ;
    - spare_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 36072 12000 ) N ;
    - spare_nand_0 NAND2xp33_ASAP7_75t_R + PLACED ( 37584 12000 ) N ;
    - spare_nand_1 NAND2xp33_ASAP7_75t_R + PLACED ( 39096 12000 ) N ;
    - spare_nor_0 NOR2xp33_ASAP7_75t_R + PLACED ( 40608 12000 ) N ;
    - spare_nor_1 NOR2xp33_ASAP7_75t_R + PLACED ( 42120 12000 ) N ;
    - spare_inv_0 INVx1_ASAP7_75t_R + PLACED ( 43632 12000 ) N ;
    - spare_inv_1 INVx1_ASAP7_75t_R + PLACED ( 45144 12000 ) N ;
    - spare_aoi AOI22xp33_ASAP7_75t_R + PLACED ( 46656 12000 ) N ;
    - spare_oai OAI22xp33_ASAP7_75t_R + PLACED ( 48168 12000 ) N ;
    - spare_xor XOR2xp5_ASAP7_75t_R + PLACED ( 49680 12000 ) N ;
    - spare_buf BUFx2_ASAP7_75t_R + PLACED ( 51192 12000 ) N ;
    - spare_clkbuf_0 BUFx2_ASAP7_75t_R + PLACED ( 52704 12000 ) N ;
END COMPONENTS
PINS 26 ;
    - wr_in_tdata[0] + NET wr_in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 22000 ) E ;
    - wr_in_tvalid + NET wr_in_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 21000 ) E ;
    - rd_in_tdata[0] + NET rd_in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 16000 ) E ;
    - wr_out_tdata[0] + NET wr_out_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 80000 22000 ) W ;
    - wr_in_tready + NET wr_in_tready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 0 21500 ) E ;
    - rd_out_tdata[0] + NET rd_out_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 48 )
        + PLACED ( 80000 16000 ) W ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 35000 0 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 36000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 37000 0 ) N ;
    - hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 38000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 40000 0 ) N ;
    - ahb_hrdata[0] + NET ahb_hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 42000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 43000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 44000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 2000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 70000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 3000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 71000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 4000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 72000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 5000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 73000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 6000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 74000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 0 ) ( 12 48 )
        + PLACED ( 7000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 75000 0 ) N ;
END PINS
NETS 37 ;
    - clk ( PIN clk ) ( u_gate/u_cell CLK ) ( spare_clkbuf_0 A ) ( u_tile_0 clk ) ( u_tile_1 clk ) ( u_tile_2 clk ) ( u_tile_3 clk ) ( u_ram_0/u_macro clk ) ( u_ram_1/u_macro clk ) + USE SIGNAL ;
    - clk_gated ( u_gate/u_cell GCLK ) ( hub_valid_reg CLK ) ( hub_head_reg CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( u_regs/weight_reg CLK ) ( u_snap/u_sync/meta_reg CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_gate/u_cell ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate/u_cell SE ) ( hub_valid_reg SE ) ( hub_head_reg SE ) ( u_regs/weight_reg SE ) ( u_snap/u_sync/meta_reg SE ) ( u_tile_0 scan_en ) ( u_tile_1 scan_en ) ( u_tile_2 scan_en ) ( u_tile_3 scan_en ) + USE SIGNAL ;
    - wr_in_tdata[0] ( PIN wr_in_tdata[0] ) ( g201 A ) + USE SIGNAL ;
    - ram_0_data ( g201 Y ) ( u_ram_0/u_macro wd_in ) + USE SIGNAL ;
    - ram_0_read ( u_ram_0/u_macro rd_out ) ( g202 A ) + USE SIGNAL ;
    - hub_data ( g202 Y ) ( hub_valid_reg D ) ( g205 A ) ( g206 A ) + USE SIGNAL ;
    - ram_1_read ( u_ram_1/u_macro rd_out ) ( g204 A ) + USE SIGNAL ;
    - wr_out_tdata[0] ( g204 Y ) ( PIN wr_out_tdata[0] ) + USE SIGNAL ;
    - tile_in_north ( g205 Y ) ( u_tile_0 in_data ) ( u_tile_1 in_data ) + USE SIGNAL ;
    - tile_in_south ( g206 Y ) ( u_tile_2 in_data ) ( u_tile_3 in_data ) + USE SIGNAL ;
    - cost_0 ( u_tile_0 cost ) ( g207 A ) + USE SIGNAL ;
    - cost_1 ( u_tile_1 cost ) ( g208 A ) + USE SIGNAL ;
    - cost_2 ( u_tile_2 cost ) ( g209 A ) + USE SIGNAL ;
    - cost_3 ( u_tile_3 cost ) ( g210 A ) + USE SIGNAL ;
    - ahb_hsel ( PIN ahb_hsel ) ( u_snap/u_sync/meta_reg D ) + USE SIGNAL ;
    - sync_meta ( u_snap/u_sync/meta_reg QN ) ( u_regs/weight_reg SI ) ( u_regs/weight_reg D ) + USE SIGNAL ;
    - weight ( u_regs/weight_reg QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_tile_0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_tile_0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_tile_1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[1] ( u_tile_1 scan_out[0] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_tile_2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( u_tile_2 scan_out[0] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_tile_3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[3] ( u_tile_3 scan_out[0] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( hub_valid_reg SI ) + USE SIGNAL ;
    - hub_valid ( hub_valid_reg QN ) ( hub_head_reg SI ) ( hub_head_reg D ) ( g203 A ) + USE SIGNAL ;
    - ram_1_data ( g203 Y ) ( u_ram_1/u_macro wd_in ) + USE SIGNAL ;
    - hub_head ( hub_head_reg QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_snap/u_sync/meta_reg SI ) + USE SIGNAL ;
    - spare_clk ( spare_clkbuf_0 Y ) ( spare_gate CLK ) + USE SIGNAL ;
    - spare_gclk ( spare_gate GCLK ) ( spare_flop_0 CLK ) ( spare_flop_1 CLK ) + USE SIGNAL ;
    - spare_low_0 ( spare_tie_0 L ) ( spare_gate ENA ) ( spare_gate SE ) ( spare_flop_0 D ) ( spare_flop_0 SE ) ( spare_flop_0 SI ) ( spare_flop_1 D ) ( spare_flop_1 SE ) ( spare_flop_1 SI ) ( spare_nand_0 A ) ( spare_nand_0 B ) + USE SIGNAL ;
    - spare_low_1 ( spare_tie_1 L ) ( spare_nand_1 A ) ( spare_nand_1 B ) ( spare_nor_0 A ) ( spare_nor_0 B ) ( spare_nor_1 A ) ( spare_nor_1 B ) ( spare_inv_0 A ) ( spare_inv_1 A ) ( spare_aoi A1 ) ( spare_aoi A2 ) ( spare_aoi B1 ) ( spare_aoi B2 ) ( spare_oai A1 ) ( spare_oai A2 ) ( spare_oai B1 ) ( spare_oai B2 ) ( spare_xor A ) ( spare_xor B ) ( spare_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
