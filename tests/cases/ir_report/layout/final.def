VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 40000 ) ( 20000 40000 ) ( 20000 20000 ) ( 40000 20000 ) ( 40000 0 ) ;
COMPONENTS 4 ;
    - u_bank.u_macro fakeregfile_128x64 + FIXED ( 2000 4000 ) N ;
    - _1_ BUFx2_ASAP7_75t_R + PLACED ( 14040 9990 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 30240 9990 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 13500 9990 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 12000 10260 ) ( 40000 10260 )
      NEW M5 120 + SHAPE STRIPE ( 21600 1000 ) ( 21600 19000 )
      NEW M1 0 + SHAPE STRIPE ( 21600 10260 ) via1_2_120_18_1_3_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 12000 9990 ) ( 40000 9990 )
      NEW M5 120 + SHAPE STRIPE ( 24300 1000 ) ( 24300 19000 )
      NEW M1 0 + SHAPE STRIPE ( 24300 9990 ) via1_2_120_18_1_3_36_36 ;
END SPECIALNETS
END DESIGN
