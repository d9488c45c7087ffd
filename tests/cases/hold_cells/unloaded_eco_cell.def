VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unloaded_eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 5 ;
- flop_a SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- flop_b SDFHx1_ASAP7_75t_L + PLACED ( 8100 1080 ) N ;
- hold1 HB1xp67_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
- hold2 BUFx2_ASAP7_75t_L + PLACED ( 5400 3240 ) N ;
- eco_hold3 HB1xp67_ASAP7_75t_L + PLACED ( 12000 1080 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- data + NET data + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
- scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
- data ( PIN data ) ( flop_a D ) ( flop_b D ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( hold2 A ) + USE SIGNAL ;
- scan_en_held ( hold2 Y ) ( flop_a SE ) ( flop_b SE ) + USE SIGNAL ;
- scan_in ( PIN scan_in ) ( flop_a SI ) + USE SIGNAL ;
- stage_a ( flop_a QN ) ( hold1 A ) + USE SIGNAL ;
- stage_a_held ( hold1 Y ) ( flop_b SI ) + USE SIGNAL ;
- scan_out ( flop_b QN ) ( PIN scan_out ) ( eco_hold3 A ) + USE SIGNAL ;
- dangling ( eco_hold3 Y ) + USE SIGNAL ;
END NETS
END DESIGN
