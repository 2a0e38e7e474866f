VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
VIAS 3 ;
    - v67 + VIARULE M7_M6 + CUTSIZE 288 32  + LAYERS M6 V6 M7  + CUTSPACING 34 46  + ENCLOSURE 0 0 0 0  + ROWCOL 4 1  ;
    - v78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 0 0 0 0  + ROWCOL 19 4  ;
    - v89 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 0 0 0  + ROWCOL 13 18  ;
END VIAS
COMPONENTS 2 ;
    - u_p fdb_bank + FIXED ( 20000 10000 ) N ;
    - cell_a BUFx2_ASAP7_75t_R + PLACED ( 80000 30000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 25000 0 ) ( 25000 60000 )
      NEW M7 288 + SHAPE STRIPE ( 45000 0 ) ( 45000 60000 )
      NEW M8 1500 + SHAPE STRIPE ( 0 15000 ) ( 100000 15000 )
      NEW M8 1500 + SHAPE STRIPE ( 0 35000 ) ( 100000 35000 )
      NEW M8 1500 + SHAPE STRIPE ( 0 55000 ) ( 100000 55000 )
      NEW M9 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 60000 )
      NEW M8 1500 + SHAPE DRCFILL ( 60000 20000 ) ( 61000 20000 )
      NEW M7 0 + SHAPE STRIPE ( 25000 15000 ) v78
      NEW M7 0 + SHAPE STRIPE ( 25000 35000 ) v78
      NEW M7 0 + SHAPE STRIPE ( 25000 55000 ) v78
      NEW M7 0 + SHAPE STRIPE ( 45000 15000 ) v78
      NEW M7 0 + SHAPE STRIPE ( 45000 35000 ) v78
      NEW M7 0 + SHAPE STRIPE ( 45000 55000 ) v78
      NEW M8 0 + SHAPE STRIPE ( 50000 15000 ) v89
      NEW M8 0 + SHAPE STRIPE ( 50000 35000 ) v89
      NEW M8 0 + SHAPE STRIPE ( 50000 55000 ) v89 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 288 + SHAPE STRIPE ( 30000 0 ) ( 30000 60000 )
      NEW M7 288 + SHAPE STRIPE ( 40000 0 ) ( 40000 60000 )
      NEW M8 1500 + SHAPE STRIPE ( 0 20000 ) ( 100000 20000 )
      NEW M8 1500 + SHAPE STRIPE ( 0 40000 ) ( 100000 40000 )
      NEW M9 2000 + SHAPE STRIPE ( 10000 0 ) ( 10000 60000 )
      NEW M7 0 + SHAPE STRIPE ( 30000 20000 ) v78
      NEW M7 0 + SHAPE STRIPE ( 30000 40000 ) v78
      NEW M7 0 + SHAPE STRIPE ( 40000 20000 ) v78
      NEW M7 0 + SHAPE STRIPE ( 40000 40000 ) v78 ;
      NEW M8 0 + SHAPE STRIPE ( 10000 20000 ) v89
      NEW M8 0 + SHAPE STRIPE ( 10000 40000 ) v89
END SPECIALNETS
END DESIGN
