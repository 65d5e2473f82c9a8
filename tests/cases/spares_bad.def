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

COMPONENTS 14 ;
- logic_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 2160 ) FS ;
- logic_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 20000 2160 ) FS ;
- logic_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 2160 ) FS ;
- logic_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 2160 ) FS ;
- logic_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 2160 ) FS ;
- logic_5 NAND2x1_ASAP7_75t_L + PLACED ( 10000 2430 ) N ;
- logic_6 NAND2x1_ASAP7_75t_L + PLACED ( 20000 2430 ) N ;
- logic_7 NAND2x1_ASAP7_75t_L + PLACED ( 30000 2430 ) N ;
- spare_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 3000 2700 ) FS ;
- spare_0_1 NAND2x1_ASAP7_75t_L + PLACED ( 3240 2700 ) FS ;
- spare_0_2 NOR2x1_ASAP7_75t_L + PLACED ( 3240 2970 ) N ;
- spare_0_3 INVx1_ASAP7_75t_L + PLACED ( 3672 2970 ) N ;
- spare_0_4 SDFHx1_ASAP7_75t_L + PLACED ( 3240 2160 ) FS ;
- spare_clock_0 BUFx2_ASAP7_75t_L + PLACED ( 6000 2160 ) FS ;
END COMPONENTS

NETS 2 ;
- spare_tie_0 ( spare_tie_0 L ) ( spare_0_1 A ) ( spare_0_1 B ) ( spare_0_2 A ) ( spare_0_3 A ) ( spare_0_4 D ) ;
- spare_clock ( spare_clock_0 Y ) ( spare_0_4 CLK ) ;
END NETS

END DESIGN
