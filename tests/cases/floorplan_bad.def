VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN graupel_pte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1800000 1000000 ) ;
ROW ROW_0 CoreSite 10080 10000 N DO 3729 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 986220 FS DO 3729 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - u_cap0.u_macro_lower RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 798660 ) N ;
    - u_cap0.u_macro_upper RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 466560 798660 ) S ;
    - u_cap1.u_macro_lower RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 600000 ) N ;
    - u_cap1.u_macro_upper RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 466560 600000 ) N ;
    - u_tmpl.u_macro_lower RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 10000 ) N ;
    - u_tmpl.u_macro_upper RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10080 300000 ) N ;
    - u_ring0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 900000 871220 ) N ;
    - u_ring1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1350240 650000 ) N ;
    - u_ring2.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1350240 300000 ) FS ;
    - u_ring3.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1350240 10000 ) FS ;
    - u_a sg13g2_sdfrbpq_1 + PLACED ( 600000 10000 ) N ;
    - u_b sg13g2_sdfrbpq_1 + PLACED ( 1700160 10000 ) N ;
    - u_sync.meta sg13g2_sdfrbpq_1 + PLACED ( 1700160 986220 ) FS ;
    - u_sync.q sg13g2_sdfrbpq_1 + PLACED ( 1680000 986220 ) FS ;
    - u_plain sg13g2_dfrbpq_1 + PLACED ( 620160 10000 ) N ;
END COMPONENTS
PINS 22 ;
    - chi_valid + NET chi_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 400 ) + PLACED ( 950000 999600 ) N ;
    - cho_valid + NET cho_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -1000 0 ) ( 1000 2000 ) + PLACED ( 950000 0 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 500000 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 520000 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 540000 ) N ;
    - scan_in[0] + NET scan_in_0 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 600000 ) N ;
    - scan_in[1] + NET scan_in_1 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 603360 ) N ;
    - scan_in[2] + NET scan_in_2 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 606720 ) N ;
    - scan_in[3] + NET scan_in_3 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 610080 ) N ;
    - scan_in[4] + NET scan_in_4 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 613440 ) N ;
    - scan_in[5] + NET scan_in_5 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 616800 ) N ;
    - scan_in[6] + NET scan_in_6 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 620160 ) N ;
    - scan_in[7] + NET scan_in_7 + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 623520 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 700000 ) N ;
    - scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 703360 ) N ;
    - scan_out[2] + NET scan_out_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 706720 ) N ;
    - scan_out[3] + NET scan_out_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 710080 ) N ;
    - scan_out[4] + NET scan_out_4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 713440 ) N ;
    - scan_out[5] + NET scan_out_5 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 716800 ) N ;
    - scan_out[6] + NET scan_out_6 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 720160 ) N ;
    - scan_out[7] + NET sync_meta + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 1800000 723520 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1100 -400000 ) ( 1100 400000 ) + FIXED ( 300000 500000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 10000 500000 ) ( 1790000 500000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 300000 100000 ) ( 300000 900000 )
      + USE POWER ;
END SPECIALNETS
NETS 13 ;
    - chi_valid ( PIN chi_valid ) + USE SIGNAL ;
    - cho_valid ( PIN cho_valid ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_a CLK ) ( u_plain CLK ) + USE CLOCK ;
    - clk_reg ( PIN clk_reg ) ( u_b CLK ) ( u_sync.meta CLK ) ( u_sync.q CLK ) + USE CLOCK ;
    - rst_core_n ( PIN rst_core_n ) ( u_sync.meta D ) + USE SIGNAL ;
    - scan_in_0 ( PIN scan_in[0] ) ( u_a SCD ) + USE SIGNAL ;
    - chain_0_a ( u_a Q ) ( u_b SCD )
      + ROUTED Metal2 ( 601000 12000 ) ( 601000 30000 ) Via2_XX
      NEW TopMetal2 ( 601000 30000 ) ( 1701000 30000 ) + USE SIGNAL ;
    - scan_out_0 ( PIN scan_out[0] ) ( u_b Q ) + USE SIGNAL ;
    - scan_in_7 ( PIN scan_in[7] ) ( u_sync.q SCD ) + USE SIGNAL ;
    - sync_q ( u_sync.q Q ) ( u_sync.meta SCD ) + USE SIGNAL ;
    - sync_meta ( u_sync.meta Q ) ( u_sync.q D ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in_1 ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out_1 ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
