MACRO graupel_pte
  CLASS BLOCK ;
  SIZE 1620 BY 810 ;
END graupel_pte
