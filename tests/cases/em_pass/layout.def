VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

VIAS 4 ;
- via1_1x4 + VIARULE Via1_GEN + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220 + ENCLOSURE 50 10 50 5 + ROWCOL 1 4 ;
- via2_1x4 + VIARULE Via2_GEN + CUTSIZE 190 190 + LAYERS Metal2 Via2 Metal3 + CUTSPACING 220 220 + ENCLOSURE 50 5 50 5 + ROWCOL 1 4 ;
- via3_1x4 + VIARULE Via3_GEN + CUTSIZE 190 190 + LAYERS Metal3 Via3 Metal4 + CUTSPACING 220 220 + ENCLOSURE 50 5 50 5 + ROWCOL 1 4 ;
- via4_2x2 + VIARULE Via4_GEN + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 290 290 + ENCLOSURE 50 5 50 5 + ROWCOL 2 2 ;
END VIAS

SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 40000 3780 )
    NEW Metal4 2200 + SHAPE STRIPE ( 10000 0 ) ( 10000 40000 )
    NEW Metal5 2200 + SHAPE STRIPE ( 0 20000 ) ( 40000 20000 )
    NEW Metal4 0 + SHAPE STRIPE ( 10000 20000 ) via4_2x2
    NEW Metal3 0 + SHAPE STRIPE ( 10000 3780 ) via3_1x4
    NEW Metal2 0 + SHAPE STRIPE ( 10000 3780 ) via2_1x4
    NEW Metal1 0 + SHAPE FOLLOWPIN ( 10000 3780 ) via1_1x4
  ;
END SPECIALNETS

END DESIGN
