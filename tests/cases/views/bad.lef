# ----------------------------------------------------------------------------
# bad.lef : abstract of the small block with outline and pin faults
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO case_block
  FOREIGN case_block 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 125 ;
  PIN ack
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  120.06 119.52 120.2 120 ;
    END
  END ack
  PIN bus[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 50 0.8 50.3 ;
    END
  END bus[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  99.98 0 100.12 0.48 ;
    END
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 47.28 0.8 47.58 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  150 119.7 150.8 120 ;
    END
  END dout
  PIN req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  80.2 119.52 80.34 120 ;
    END
  END req
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  0 38.4 200 41.6 ;
        RECT  0 78.4 200 81.6 ;
        RECT  10 100 190 103.2 ;
      LAYER met4 ;
        RECT  59.2 10 60.8 110 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 18.4 200 21.6 ;
    END
  END VPWR
  OBS
    LAYER met1 ;
     RECT  0 0 200 120 ;
    LAYER met5 ;
     RECT  0 0 200 120 ;
  END
END case_block
END LIBRARY
