  PIN orx_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  941.71 0 942.01 1.2 ;
    END
  END orx_in_valid
  PIN tx_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2411.96 875.35 2413.16 875.65 ;
    END
  END tx_in_valid
