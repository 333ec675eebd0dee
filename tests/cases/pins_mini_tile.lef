VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mlse_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN mlse_tile 0 0 ;
  SIZE 10.368 BY 19.440 ;
  SYMMETRY X Y ;
  PIN sample_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.016 0.300 2.040 ;
    END
  END sample_in_valid
  PIN sample_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.068 2.016 10.368 2.040 ;
    END
  END sample_out_valid
  PIN sample_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.208 0.300 2.232 ;
    END
  END sample_in_data[0]
  PIN sample_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.068 2.208 10.368 2.232 ;
    END
  END sample_out_data[0]
  PIN sample_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.400 0.300 2.424 ;
    END
  END sample_in_data[1]
  PIN sample_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.068 2.400 10.368 2.424 ;
    END
  END sample_out_data[1]
  PIN llr_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.168 0.300 3.192 ;
    END
  END llr_in_valid
  PIN llr_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.068 3.168 10.368 3.192 ;
    END
  END llr_out_valid
  PIN llr_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.360 0.300 3.384 ;
    END
  END llr_in_data[0]
  PIN llr_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.068 3.360 10.368 3.384 ;
    END
  END llr_out_data[0]
  OBS
    LAYER M1 ;
      RECT 0.300 0.300 10.068 19.140 ;
  END
END mlse_tile

END LIBRARY
