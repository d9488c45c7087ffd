VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brenta_era ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 311146 195216 ) ;
END DESIGN
