# Outline of rdu_part alone, for tests/cases/check_channels_wide.def
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO rdu_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 144.72 BY 109.08 ;
END rdu_part
END LIBRARY
