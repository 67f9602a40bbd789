VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN graupel_pte ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 12 ;
    - u_ring0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 0 0 ) N ;
    - _1042_ sg13g2_nand2_1 + PLACED ( 100000 3780 ) N ;
    - u_chain.in_data\[3\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 110000 3780 ) N ;
    - u_chain.in_data\[3\]$_DFF_P__17 sg13g2_tiehi + PLACED ( 130000 3780 ) N ;
    - u_chain.u_out_gate.u_cell sg13g2_slgcp_1 + PLACED ( 140000 3780 ) N ;
    - clkbuf_leaf_4_clk_core_tap sg13g2_buf_8 + PLACED ( 150000 3780 ) N ;
    - hold12 sg13g2_dlygate4sd3_1 + PLACED ( 160000 3780 ) N ;
    - rebuffer3 sg13g2_inv_2 + PLACED ( 170000 3780 ) N ;
    - spare_04_nand0 sg13g2_nand2_1 + PLACED ( 180000 3780 ) N ;
    - split7 sg13g2_buf_2 + PLACED ( 100000 7560 ) FS ;
    - ANTENNA_3 sg13g2_antennanp + PLACED ( 110000 7560 ) FS ;
    - FILLER_0_12 sg13g2_fill_4 + PLACED ( 120000 7560 ) FS ;
END COMPONENTS
END DESIGN
