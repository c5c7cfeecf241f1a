VERSION 5.8 ;
MACRO gabbro_trc

  FOREIGN gabbro_trc 0 0 ;
  CLASS BLOCK ;
  SIZE 144.45 BY 231.12 ;
  PIN core0_bundle[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 146.976 0.084 147 ;
    END
  END core0_bundle[0]
  PIN tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  144.366 122.112 144.45 122.136 ;
    END
  END tx_valid
  PIN trace_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  144.381 125.568 144.45 125.6 ;
    END
  END trace_clk
END gabbro_trc
END LIBRARY
