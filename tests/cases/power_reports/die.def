VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harlane_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2590560 1621620 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
