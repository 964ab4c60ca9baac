VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

# Stand-in for the group's abstract, an L of a 300 um arm and a 350 um
# strip with the notch at the lower right.
MACRO sde_group
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN sde_group 0 0 ;
  SIZE 1200 BY 600 ;
  SYMMETRY X Y ;
  OBS
    LAYER Metal1 ;
      RECT 0 0 300 600 ;
      RECT 300 250 1200 600 ;
    LAYER OVERLAP ;
      RECT 0 0 300 600 ;
      RECT 300 250 1200 600 ;
  END
END sde_group

END LIBRARY
