# pcs_valid's port buffer 20 um west of its site at the pin, ing_ready's at its pin. With no macros and few cells the other items fail as well.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN brenta_era ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 311146 195216 ) ;
ROW ROW_242 asap7sc7p5t 1026 66420 N DO 5724 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 1026 66690 FS DO 5724 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 1026 66960 N DO 5724 BY 1 STEP 54 0 ;
ROW ROW_434 asap7sc7p5t 1026 118260 N DO 5724 BY 1 STEP 54 0 ;
ROW ROW_435 asap7sc7p5t 1026 118530 FS DO 5724 BY 1 STEP 54 0 ;
ROW ROW_436 asap7sc7p5t 1026 118800 N DO 5724 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - output1175 HB1xp67_ASAP7_75t_L + PLACED ( 1404 66690 ) FS ;
    - output1696 HB1xp67_ASAP7_75t_L + PLACED ( 289204 118530 ) FS ;
END COMPONENTS
PINS 2 ;
    - ing_ready + NET ing_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -64 -16 ) ( 64 16 )
        + FIXED ( 64 66640 ) N ;
    - pcs_valid + NET pcs_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -64 -16 ) ( 64 16 )
        + FIXED ( 311082 118608 ) N ;
END PINS
NETS 2 ;
    - ing_ready ( PIN ing_ready ) ( output1175 Y ) + USE SIGNAL ;
    - pcs_valid ( PIN pcs_valid ) ( output1696 Y ) + USE SIGNAL ;
END NETS
END DESIGN
