VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lfe_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 140.022 BY 129.870 ;
  SYMMETRY X Y ;
  PIN req_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 139.782 9.984 140.022 10.008 ;
    END
  END req_valid[0]
  PIN rsp_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.004 0.240 20.028 ;
    END
  END rsp_valid[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 0.513 140.022 0.801 ;
    END
  END VDD
END lfe_partition

END LIBRARY
