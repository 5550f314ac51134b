VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 1 ;
    - via1_two + RECT Metal1 ( -300 -220 ) ( 300 220 ) + RECT Via1 ( -300 -95 ) ( -110 95 ) + RECT Via1 ( 110 -95 ) ( 300 95 ) + RECT Metal2 ( -500 -150 ) ( 500 150 ) ;
END VIAS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 40000 10000 )
      NEW Metal2 1000 + SHAPE STRIPE ( 20000 10000 ) ( 20000 40000 )
      NEW Metal2 0 + SHAPE STRIPE ( 20000 10000 ) via1_two ;
END SPECIALNETS
END DESIGN
