# Eight logic cells, three of them SLVT (37.5%), and two taps, which the SLVT
# check must reject
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- slvt_1 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- slvt_2 BUFx2_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
- rvt_0 INVx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
- rvt_1 NAND2x1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- rvt_2 BUFx2_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
- lvt_0 INVx1_ASAP7_75t_L + PLACED ( 4860 0 ) N ;
- lvt_1 BUFx2_ASAP7_75t_L + PLACED ( 5400 0 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 10260 0 ) N ;
END COMPONENTS

END DESIGN
