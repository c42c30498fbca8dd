VERSION 5.8 ;
MACRO sorrento_ce
  CLASS BLOCK ;
  SIZE 297.216 BY 293.76 ;
  PIN ch0_cmd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.0 100.0 100.024 100.084 ;
    END
  END ch0_cmd_valid
END sorrento_ce
END LIBRARY
