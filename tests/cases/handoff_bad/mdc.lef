VERSION 5.8 ;
MACRO mdc
  CLASS BLOCK ;
  SIZE 2 BY 1 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN cfg_clk
    DIRECTION INPUT ;
  END cfg_clk
  PIN req_valid
    DIRECTION INPUT ;
  END req_valid
  PIN rsp_valid
    DIRECTION OUTPUT ;
  END rsp_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0 0 2 1 ;
  END
END mdc
END LIBRARY
