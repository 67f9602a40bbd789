VERSION 5.8 ;
DESIGN graupel_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1704480 1697220 ) ;
ROW ROW_0 CoreSite 15360 34020 FS DO 3487 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 15360 37800 N DO 46 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 15360 1659420 FS DO 46 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 15360 1663200 N DO 3487 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_ch0 graupel_pte + FIXED ( 38400 849420 ) N ;
    - u_ch1 graupel_pte + FIXED ( 38400 39420 ) N ;
END COMPONENTS
END DESIGN
