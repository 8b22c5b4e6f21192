VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 200000 ) ;
VIAS 7 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via3_4_2200_440_1_5_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 5  ;
    - via4_5_2200_440_1_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
    - via5_6_2200_1900_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 740 470 420  + ROWCOL 1 2  ;
    - via4_5_2810_1900_4_6_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 110 135 50 135  + ROWCOL 4 6  ;
END VIAS
COMPONENTS 3 ;
    - u_inv sg13g2_inv_1 + PLACED ( 10000 7560 ) N ;
    - u_fill sg13g2_fill_2 + PLACED ( 30000 11340 ) FS ;
    - u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100000 40000 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) ( * VDDARRAY! ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2000 11340 ) ( 58000 11340 )
      NEW Metal5 1900 + SHAPE STRIPE ( 2000 11340 ) ( 58000 11340 )
      NEW Metal5 1900 + SHAPE STRIPE ( 90000 140000 ) ( 200000 140000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 20000 2000 ) ( 20000 28000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 11340 ) via1_2_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 11340 ) via2_3_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 20000 11340 ) via3_4_2200_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 20000 11340 ) via4_5_2200_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 11340 ) via5_6_2200_1900_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 105665 140000 ) via4_5_2810_1900_4_6_480_480
      ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 10400 7560 ) ( 58000 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2000 15120 ) ( 58000 15120 )
      NEW Metal5 1900 + SHAPE STRIPE ( 2000 15120 ) ( 58000 15120 )
      NEW Metal5 1900 + SHAPE STRIPE ( 90000 130000 ) ( 200000 130000 )
      NEW Metal5 620 + SHAPE DRCFILL ( 23035 7560 ) ( 24965 7560 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 24000 2000 ) ( 24000 28000 )
      NEW Metal1 0 + SHAPE STRIPE ( 24000 7560 ) via1_2_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 24000 7560 ) via2_3_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 24000 7560 ) via3_4_2200_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 24000 7560 ) via4_5_2200_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 24000 7560 ) via5_6_2200_440_1_2_840_840
      NEW Metal1 0 + SHAPE STRIPE ( 24000 15120 ) via1_2_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 24000 15120 ) via2_3_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 24000 15120 ) via3_4_2200_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 24000 15120 ) via4_5_2200_440_1_5_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 24000 15120 ) via5_6_2200_1900_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 111285 130000 ) via4_5_2810_1900_4_6_480_480
      ;
END SPECIALNETS
END DESIGN
