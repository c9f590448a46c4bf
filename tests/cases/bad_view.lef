# Broken abstract for make handoff-check-bad: data_in[1] is missing, data_out[1] lies on the east edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bad_view
  CLASS BLOCK ;
  FOREIGN bad_view 0 0 ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.988 9.916 5.012 10 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.988 9.916 8.012 10 ;
    END
  END data_in[0]
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.988 0.084 4.012 ;
    END
  END enable
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 6.988 0.084 7.012 ;
    END
  END ready
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.988 0 8.012 0.084 ;
    END
  END data_out[0]
  PIN data_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.916 4.988 20 5.012 ;
    END
  END data_out[1]
  OBS
    LAYER M1 ;
      RECT 0 0 20 10 ;
  END
END bad_view

END LIBRARY
