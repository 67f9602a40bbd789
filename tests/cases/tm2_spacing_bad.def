VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 140000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 0 24000 ) ( 100000 24000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 62000 ) ( 100000 62000 )
      NEW TopMetal2 8000 + SHAPE STRIPE ( 0 104000 ) ( 40000 104000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 0 35000 ) ( 100000 35000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 69000 ) ( 100000 69000 )
      NEW TopMetal2 8000 + SHAPE STRIPE ( 0 115000 ) ( 40000 115000 ) ;
END SPECIALNETS
END DESIGN
