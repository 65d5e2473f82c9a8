VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN honeydew_art ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 10800 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 N DO 1120 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) FS ;
- flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) FS ;
- flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 20000 2160 ) FS ;
- logic_0 NAND2x1_ASAP7_75t_SL + PLACED ( 10000 2430 ) N ;
- logic_1 NOR2x1_ASAP7_75t_SL + PLACED ( 20000 2430 ) N ;
- logic_2 INVx1_ASAP7_75t_SL + PLACED ( 30000 2430 ) N ;
- logic_3 AND2x2_ASAP7_75t_R + PLACED ( 40000 2430 ) N ;
- spare_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 3000 2700 ) FS ;
- spare_0_1 NAND2x1_ASAP7_75t_L + PLACED ( 3240 2700 ) FS ;
END COMPONENTS

END DESIGN
