# ==============================================================================
# rotated_bank.def    Bad floorplan: rotated bank, pins, chains, spares astray
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN batangas_sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 1000000 ) ;
ROW ROW_0 CoreSite 20160 18900 N DO 3291 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 22680 FS DO 3291 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 20160 963900 N DO 3291 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - g_bank\[0\].u_bank.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 18900 ) E ;
    - chain_flop sg13g2_sdfrbpq_1 + PLACED ( 900000 500000 ) N ;
    - held_flop sg13g2_dfrbpq_1 + PLACED ( 910000 500000 ) N ;
    - spare_lane0_inv_0 sg13g2_inv_2 + PLACED ( 920000 500000 ) N ;
    - spare_lane0_tie_0 sg13g2_tielo + FIXED ( 930000 500000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + FIXED ( 800000 1000000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + FIXED ( 300000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + FIXED ( 1590000 0 ) N ;
    - det_head[0] + NET det_head[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( 0 -100 ) ( 200 100 ) + FIXED ( 0 500000 ) E ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( chain_flop CLK ) ( held_flop CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SCD ) ;
    - chain_q ( chain_flop Q ) ( held_flop D ) ( spare_lane0_inv_0 A ) ;
    - spare_lane0_inv_0_y ( spare_lane0_inv_0 Y ) ( held_flop RESET_B ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( held_flop Q ) ;
END NETS
END DESIGN
