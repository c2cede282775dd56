# ----------------------------------------------------------------------------
# abstract.def : small routed block for the abstract check case
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;

PINS 9 ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -100000 -1600 ) ( 100000 1600 )
        + FIXED ( 100000 40000 ) N
      + PORT
        + LAYER met5 ( -100000 -1600 ) ( 100000 1600 )
        + FIXED ( 100000 80000 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -100000 -1600 ) ( 100000 1600 )
        + FIXED ( 100000 20000 ) N
      + PORT
        + LAYER met5 ( -100000 -1600 ) ( 100000 1600 )
        + FIXED ( 100000 60000 ) N ;
    - ack + NET ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -240 ) ( 70 240 )
        + PLACED ( 120130 119760 ) N ;
    - bus[0] + NET bus[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 50150 ) N ;
    - bus[1] + NET bus[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 52870 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -240 ) ( 70 240 )
        + PLACED ( 100050 240 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 47430 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 199600 60350 ) N ;
    - req + NET req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -240 ) ( 70 240 )
        + PLACED ( 80270 119760 ) N ;
END PINS

SPECIALNETS 2 ;
    - VGND ( PIN VGND ) ( * VGND ) + USE GROUND
      + ROUTED met4 1600 + SHAPE STRIPE ( 60000 10000 ) ( 60000 110000 )
      NEW met4 1600 + SHAPE STRIPE ( 140000 10000 ) ( 140000 110000 )
      NEW met5 3200 + SHAPE STRIPE ( 0 40000 ) ( 200000 40000 )
      NEW met5 3200 + SHAPE STRIPE ( 0 80000 ) ( 200000 80000 ) ;
    - VPWR ( PIN VPWR ) ( * VPWR ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 40000 10000 ) ( 40000 110000 )
      NEW met4 1600 + SHAPE STRIPE ( 120000 10000 ) ( 120000 110000 )
      NEW met5 3200 + SHAPE STRIPE ( 0 20000 ) ( 200000 20000 )
      NEW met5 3200 + SHAPE STRIPE ( 0 60000 ) ( 200000 60000 ) ;
END SPECIALNETS

END DESIGN
