VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cmp_cell ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 60 BY 1 STEP 54 0 ;
TRACKS X 9 DO 120 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 60 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 60 STEP 36 LAYER M2 ;
TRACKS X 12 DO 90 STEP 48 LAYER M3 ;
GCELLGRID X 0 DO 8 STEP 540 ;
GCELLGRID Y 0 DO 4 STEP 540 ;
VIAS 1 ;
    - via1_2_3240_18_1_90_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 90  ;
END VIAS
COMPONENTS 5 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 540 540 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_L + PLACED ( 1620 810 ) FS ;
    - u_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M2 ( -60 -9 ) ( 60 9 )
        + FIXED ( 60 810 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M2 ( -60 -9 ) ( 60 9 )
        + FIXED ( 60 540 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -60 ) ( 12 60 )
        + FIXED ( 2172 60 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -60 -9 ) ( 60 9 )
        + FIXED ( 60 1143 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M2 ( -60 -9 ) ( 60 9 )
        + FIXED ( 4260 1413 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M2 0 + SHAPE FOLLOWPIN ( 2160 810 ) via1_2_3240_18_1_90_36_36
      NEW M2 0 + SHAPE FOLLOWPIN ( 2160 1350 ) via1_2_3240_18_1_90_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 3780 810 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 3780 1350 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M2 0 + SHAPE FOLLOWPIN ( 2160 540 ) via1_2_3240_18_1_90_36_36
      NEW M2 0 + SHAPE FOLLOWPIN ( 2160 1080 ) via1_2_3240_18_1_90_36_36
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 3780 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 3780 1080 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M3 ( 2172 60 ) ( * 1161 )
      NEW M2 ( 2172 1161 ) ( 2241 * )
      NEW M2 ( 2172 1161 ) VIA23
      NEW M1 ( 2241 1161 ) VIA12 ;
    - in_a ( PIN in_a ) ( u_inv A ) + USE SIGNAL
      + ROUTED M2 ( 60 1143 ) ( 1107 * )
      NEW M3 ( 1107 621 ) ( * 1143 )
      NEW M2 ( 1107 1143 ) VIA23
      NEW M2 ( 1107 621 ) VIA23
      NEW M1 ( 1107 621 ) VIA12 ;
    - n_inv ( u_inv Y ) ( u_nand A ) + USE SIGNAL
      + ROUTED M2 ( 1161 639 ) ( 1647 * )
      NEW M3 ( 1647 639 ) ( * 891 )
      NEW M2 ( 1647 639 ) VIA23
      NEW M2 ( 1647 891 ) VIA23
      NEW M1 ( 1161 639 ) VIA12
      NEW M1 ( 1647 891 ) VIA12 ;
    - n_nand ( u_nand Y ) ( u_flop D ) + USE SIGNAL
      + ROUTED M2 ( 1701 873 ) ( 2187 * )
      NEW M3 ( 2187 873 ) ( * 1125 )
      NEW M2 ( 2187 873 ) VIA23
      NEW M2 ( 2187 1125 ) VIA23
