# ============================================================================
# supply_supervisor.lef      Abstract of the supply supervisor and reset
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO supply_supervisor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN supply_supervisor 0 0 ;
  SIZE 240.00 BY 200.00 ;
  SYMMETRY X Y R90 ;

  # Signal pins at the south-west corner, on Metal3 tracks
  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 2.37 1.00 2.67 ;
    END
  END trim[0]
  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 4.89 1.00 5.19 ;
    END
  END trim[1]
  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 7.41 1.00 7.71 ;
    END
  END trim[2]
  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 9.93 1.00 10.23 ;
    END
  END trim[3]
  PIN por_n
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 12.45 1.00 12.75 ;
    END
  END por_n

  # Supply straps on Metal4, crossed by the grid's Metal5 stripes
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal4 ;
        RECT 20.00 0.00 22.80 200.00 ;
    END
    PORT
      LAYER Metal4 ;
        RECT 80.00 0.00 82.80 200.00 ;
    END
    PORT
      LAYER Metal4 ;
        RECT 140.00 0.00 142.80 200.00 ;
    END
    PORT
      LAYER Metal4 ;
        RECT 200.00 0.00 202.80 200.00 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER Metal4 ;
        RECT 30.00 0.00 32.80 200.00 ;
    END
    PORT
      LAYER Metal4 ;
        RECT 90.00 0.00 92.80 200.00 ;
    END
    PORT
      LAYER Metal4 ;
        RECT 150.00 0.00 152.80 200.00 ;
    END
    PORT
      LAYER Metal4 ;
        RECT 210.00 0.00 212.80 200.00 ;
    END
  END VSS

  OBS
    LAYER Metal1 ;
      RECT 0.00 0.00 240.00 200.00 ;
    LAYER Metal2 ;
      RECT 0.00 0.00 240.00 200.00 ;
    LAYER Metal3 ;
      RECT 1.50 0.00 240.00 200.00 ;
      RECT 0.00 15.00 1.50 200.00 ;
    LAYER Metal4 ;
      RECT 0.00 0.00 19.50 200.00 ;
      RECT 23.30 0.00 29.50 200.00 ;
      RECT 33.30 0.00 79.50 200.00 ;
      RECT 83.30 0.00 89.50 200.00 ;
      RECT 93.30 0.00 139.50 200.00 ;
      RECT 143.30 0.00 149.50 200.00 ;
      RECT 153.30 0.00 199.50 200.00 ;
      RECT 203.30 0.00 209.50 200.00 ;
      RECT 213.30 0.00 240.00 200.00 ;
  END
END supply_supervisor

END LIBRARY
