VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# A block of placed logic, standing for many cells in the floorplan cases
MACRO CASE_LOGIC
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 2.160 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
END CASE_LOGIC

END LIBRARY
