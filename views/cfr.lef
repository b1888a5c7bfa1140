# cfr abstract, written by flow/handoff_abstract.tcl and flow/abstract_obs.py (make handoff) from 7_eco.odb of run 18
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cfr
  FOREIGN cfr 0 0 ;
  CLASS BLOCK ;
  SIZE 280.8 BY 70.2 ;
  PIN ahb_haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.944 0.084 22.968 ;
    END
  END ahb_haddr[0]
  PIN ahb_haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.952 0.084 29.976 ;
    END
  END ahb_haddr[10]
  PIN ahb_haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.168 0.084 27.192 ;
    END
  END ahb_haddr[11]
  PIN ahb_haddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.576 0.084 24.6 ;
    END
  END ahb_haddr[12]
  PIN ahb_haddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.992 0.084 29.016 ;
    END
  END ahb_haddr[13]
  PIN ahb_haddr[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.072 0.084 27.096 ;
    END
  END ahb_haddr[14]
  PIN ahb_haddr[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.104 0.084 31.128 ;
    END
  END ahb_haddr[15]
  PIN ahb_haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.48 0.084 24.504 ;
    END
  END ahb_haddr[1]
  PIN ahb_haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.976 0.084 27 ;
    END
  END ahb_haddr[2]
  PIN ahb_haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.816 0.084 30.84 ;
    END
  END ahb_haddr[3]
  PIN ahb_haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.2 0.084 31.224 ;
    END
  END ahb_haddr[4]
  PIN ahb_haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.88 0.084 26.904 ;
    END
  END ahb_haddr[5]
  PIN ahb_haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.384 0.084 24.408 ;
    END
  END ahb_haddr[6]
  PIN ahb_haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.52 0.084 23.544 ;
    END
  END ahb_haddr[7]
  PIN ahb_haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.04 0.084 23.064 ;
    END
  END ahb_haddr[8]
  PIN ahb_haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.336 0.084 30.36 ;
    END
  END ahb_haddr[9]
  PIN ahb_hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.288 0.084 24.312 ;
    END
  END ahb_hrdata[0]
  PIN ahb_hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.688 0.084 26.712 ;
    END
  END ahb_hrdata[10]
  PIN ahb_hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.512 0.084 28.536 ;
    END
  END ahb_hrdata[11]
  PIN ahb_hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.32 0.084 28.344 ;
    END
  END ahb_hrdata[12]
  PIN ahb_hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.192 0.084 24.216 ;
    END
  END ahb_hrdata[13]
  PIN ahb_hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.648 0.084 27.672 ;
    END
  END ahb_hrdata[14]
  PIN ahb_hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.528 0.084 30.552 ;
    END
  END ahb_hrdata[15]
  PIN ahb_hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.496 0.084 26.52 ;
    END
  END ahb_hrdata[16]
  PIN ahb_hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.424 0.084 23.448 ;
    END
  END ahb_hrdata[17]
  PIN ahb_hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.096 0.084 24.12 ;
    END
  END ahb_hrdata[18]
  PIN ahb_hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.4 0.084 26.424 ;
    END
  END ahb_hrdata[19]
  PIN ahb_hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.24 0.084 30.264 ;
    END
  END ahb_hrdata[1]
  PIN ahb_hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.72 0.084 30.744 ;
    END
  END ahb_hrdata[20]
  PIN ahb_hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.304 0.084 26.328 ;
    END
  END ahb_hrdata[21]
  PIN ahb_hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24 0.084 24.024 ;
    END
  END ahb_hrdata[22]
  PIN ahb_hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.936 0.084 27.96 ;
    END
  END ahb_hrdata[23]
  PIN ahb_hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.208 0.084 26.232 ;
    END
  END ahb_hrdata[24]
  PIN ahb_hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.136 0.084 23.16 ;
    END
  END ahb_hrdata[25]
  PIN ahb_hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.904 0.084 23.928 ;
    END
  END ahb_hrdata[26]
  PIN ahb_hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.112 0.084 26.136 ;
    END
  END ahb_hrdata[27]
  PIN ahb_hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.704 0.084 28.728 ;
    END
  END ahb_hrdata[28]
  PIN ahb_hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.744 0.084 27.768 ;
    END
  END ahb_hrdata[29]
  PIN ahb_hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.016 0.084 26.04 ;
    END
  END ahb_hrdata[2]
  PIN ahb_hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.664 0.084 29.688 ;
    END
  END ahb_hrdata[30]
  PIN ahb_hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.296 0.084 31.32 ;
    END
  END ahb_hrdata[31]
  PIN ahb_hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.92 0.084 25.944 ;
    END
  END ahb_hrdata[3]
  PIN ahb_hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.008 0.084 31.032 ;
    END
  END ahb_hrdata[4]
  PIN ahb_hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.328 0.084 23.352 ;
    END
  END ahb_hrdata[5]
  PIN ahb_hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.824 0.084 25.848 ;
    END
  END ahb_hrdata[6]
  PIN ahb_hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.376 0.084 29.4 ;
    END
  END ahb_hrdata[7]
  PIN ahb_hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.8 0.084 28.824 ;
    END
  END ahb_hrdata[8]
  PIN ahb_hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.728 0.084 25.752 ;
    END
  END ahb_hrdata[9]
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.144 0.084 30.168 ;
    END
  END ahb_hready
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.184 0.084 29.208 ;
    END
  END ahb_hreadyout
  PIN ahb_hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.632 0.084 25.656 ;
    END
  END ahb_hresetn
  PIN ahb_hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.784 0.084 26.808 ;
    END
  END ahb_hresp
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.624 0.084 30.648 ;
    END
  END ahb_hsel
  PIN ahb_hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.536 0.084 25.56 ;
    END
  END ahb_hsize[0]
  PIN ahb_hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.392 0.084 31.416 ;
    END
  END ahb_hsize[1]
  PIN ahb_hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.896 0.084 28.92 ;
    END
  END ahb_hsize[2]
  PIN ahb_htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.848 0.084 22.872 ;
    END
  END ahb_htrans[0]
  PIN ahb_htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.44 0.084 25.464 ;
    END
  END ahb_htrans[1]
  PIN ahb_hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.128 0.084 28.152 ;
    END
  END ahb_hwdata[0]
  PIN ahb_hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.856 0.084 29.88 ;
    END
  END ahb_hwdata[10]
  PIN ahb_hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.344 0.084 25.368 ;
    END
  END ahb_hwdata[11]
  PIN ahb_hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.84 0.084 27.864 ;
    END
  END ahb_hwdata[12]
  PIN ahb_hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.608 0.084 28.632 ;
    END
  END ahb_hwdata[13]
  PIN ahb_hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.488 0.084 31.512 ;
    END
  END ahb_hwdata[14]
  PIN ahb_hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.248 0.084 25.272 ;
    END
  END ahb_hwdata[15]
  PIN ahb_hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.808 0.084 23.832 ;
    END
  END ahb_hwdata[16]
  PIN ahb_hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.416 0.084 28.44 ;
    END
  END ahb_hwdata[17]
  PIN ahb_hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.568 0.084 29.592 ;
    END
  END ahb_hwdata[18]
  PIN ahb_hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.152 0.084 25.176 ;
    END
  END ahb_hwdata[19]
  PIN ahb_hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.472 0.084 29.496 ;
    END
  END ahb_hwdata[1]
  PIN ahb_hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.224 0.084 28.248 ;
    END
  END ahb_hwdata[20]
  PIN ahb_hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.552 0.084 27.576 ;
    END
  END ahb_hwdata[21]
  PIN ahb_hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.056 0.084 25.08 ;
    END
  END ahb_hwdata[22]
  PIN ahb_hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.712 0.084 23.736 ;
    END
  END ahb_hwdata[23]
  PIN ahb_hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.032 0.084 28.056 ;
    END
  END ahb_hwdata[24]
  PIN ahb_hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.048 0.084 30.072 ;
    END
  END ahb_hwdata[25]
  PIN ahb_hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.96 0.084 24.984 ;
    END
  END ahb_hwdata[26]
  PIN ahb_hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.76 0.084 29.784 ;
    END
  END ahb_hwdata[27]
  PIN ahb_hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.592 0.084 26.616 ;
    END
  END ahb_hwdata[28]
  PIN ahb_hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.28 0.084 29.304 ;
    END
  END ahb_hwdata[29]
  PIN ahb_hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.864 0.084 24.888 ;
    END
  END ahb_hwdata[2]
  PIN ahb_hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.088 0.084 29.112 ;
    END
  END ahb_hwdata[30]
  PIN ahb_hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.616 0.084 23.64 ;
    END
  END ahb_hwdata[31]
  PIN ahb_hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.912 0.084 30.936 ;
    END
  END ahb_hwdata[3]
  PIN ahb_hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.768 0.084 24.792 ;
    END
  END ahb_hwdata[4]
  PIN ahb_hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.232 0.084 23.256 ;
    END
  END ahb_hwdata[5]
  PIN ahb_hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.456 0.084 27.48 ;
    END
  END ahb_hwdata[6]
  PIN ahb_hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.432 0.084 30.456 ;
    END
  END ahb_hwdata[7]
  PIN ahb_hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.36 0.084 27.384 ;
    END
  END ahb_hwdata[8]
  PIN ahb_hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.672 0.084 24.696 ;
    END
  END ahb_hwdata[9]
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.264 0.084 27.288 ;
    END
  END ahb_hwrite
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.048 0.084 42.072 ;
    END
  END clk
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.616 0.084 35.64 ;
    END
  END hclk
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 33.888 280.8 33.912 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 34.848 280.8 34.872 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 34.944 280.8 34.968 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 35.04 280.8 35.064 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 35.136 280.8 35.16 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 35.232 280.8 35.256 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 35.328 280.8 35.352 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 35.424 280.8 35.448 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 35.52 280.8 35.544 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 35.616 280.8 35.64 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 35.712 280.8 35.736 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 33.984 280.8 34.008 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 35.808 280.8 35.832 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 35.904 280.8 35.928 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 36 280.8 36.024 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 36.096 280.8 36.12 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 36.192 280.8 36.216 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 36.288 280.8 36.312 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 36.384 280.8 36.408 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 36.48 280.8 36.504 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 36.576 280.8 36.6 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 36.672 280.8 36.696 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 34.08 280.8 34.104 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 36.768 280.8 36.792 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 36.864 280.8 36.888 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 34.176 280.8 34.2 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 34.272 280.8 34.296 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 34.368 280.8 34.392 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 34.464 280.8 34.488 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 34.56 280.8 34.584 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 34.656 280.8 34.68 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 34.752 280.8 34.776 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  280.716 36.96 280.8 36.984 ;
    END
  END m_axis_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.656 0.084 34.68 ;
    END
  END rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.72 0.084 42.744 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.68 0.084 43.704 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.776 0.084 43.8 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.872 0.084 43.896 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.968 0.084 43.992 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.064 0.084 44.088 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.16 0.084 44.184 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.256 0.084 44.28 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.352 0.084 44.376 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.448 0.084 44.472 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.544 0.084 44.568 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.816 0.084 42.84 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.64 0.084 44.664 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.736 0.084 44.76 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.832 0.084 44.856 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.928 0.084 44.952 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.024 0.084 45.048 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.12 0.084 45.144 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.216 0.084 45.24 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.312 0.084 45.336 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.408 0.084 45.432 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.504 0.084 45.528 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.912 0.084 42.936 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.6 0.084 45.624 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.696 0.084 45.72 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.008 0.084 43.032 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.104 0.084 43.128 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.2 0.084 43.224 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.296 0.084 43.32 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.392 0.084 43.416 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.488 0.084 43.512 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.584 0.084 43.608 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.792 0.084 45.816 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.136 0.084 35.16 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.952 0.084 41.976 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.856 0.084 41.88 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.76 0.084 41.784 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.664 0.084 41.688 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.568 0.084 41.592 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.472 0.084 41.496 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.376 0.084 41.4 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.28 0.084 41.304 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.752 0.084 34.776 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.328 0.084 35.352 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.424 0.084 35.448 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.944 0.084 34.968 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.04 0.084 35.064 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.232 0.084 35.256 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.52 0.084 35.544 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.848 0.084 34.872 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  271.808 1.071 272.352 69.129 ;
        RECT  261.008 1.071 261.552 69.129 ;
        RECT  250.208 1.071 250.752 69.129 ;
        RECT  239.408 1.071 239.952 69.129 ;
        RECT  228.608 1.071 229.152 69.129 ;
        RECT  217.808 1.071 218.352 69.129 ;
        RECT  207.008 1.071 207.552 69.129 ;
        RECT  196.208 1.071 196.752 69.129 ;
        RECT  185.408 1.071 185.952 69.129 ;
        RECT  174.608 1.071 175.152 69.129 ;
        RECT  163.808 1.071 164.352 69.129 ;
        RECT  153.008 1.071 153.552 69.129 ;
        RECT  142.208 1.071 142.752 69.129 ;
        RECT  131.408 1.071 131.952 69.129 ;
        RECT  120.608 1.071 121.152 69.129 ;
        RECT  109.808 1.071 110.352 69.129 ;
        RECT  99.008 1.071 99.552 69.129 ;
        RECT  88.208 1.071 88.752 69.129 ;
        RECT  77.408 1.071 77.952 69.129 ;
        RECT  66.608 1.071 67.152 69.129 ;
        RECT  55.808 1.071 56.352 69.129 ;
        RECT  45.008 1.071 45.552 69.129 ;
        RECT  34.208 1.071 34.752 69.129 ;
        RECT  23.408 1.071 23.952 69.129 ;
        RECT  12.608 1.071 13.152 69.129 ;
        RECT  1.808 1.071 2.352 69.129 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  272.896 1.071 273.44 69.129 ;
        RECT  262.096 1.071 262.64 69.129 ;
        RECT  251.296 1.071 251.84 69.129 ;
        RECT  240.496 1.071 241.04 69.129 ;
        RECT  229.696 1.071 230.24 69.129 ;
        RECT  218.896 1.071 219.44 69.129 ;
        RECT  208.096 1.071 208.64 69.129 ;
        RECT  197.296 1.071 197.84 69.129 ;
        RECT  186.496 1.071 187.04 69.129 ;
        RECT  175.696 1.071 176.24 69.129 ;
        RECT  164.896 1.071 165.44 69.129 ;
        RECT  154.096 1.071 154.64 69.129 ;
        RECT  143.296 1.071 143.84 69.129 ;
        RECT  132.496 1.071 133.04 69.129 ;
        RECT  121.696 1.071 122.24 69.129 ;
        RECT  110.896 1.071 111.44 69.129 ;
        RECT  100.096 1.071 100.64 69.129 ;
        RECT  89.296 1.071 89.84 69.129 ;
        RECT  78.496 1.071 79.04 69.129 ;
        RECT  67.696 1.071 68.24 69.129 ;
        RECT  56.896 1.071 57.44 69.129 ;
        RECT  46.096 1.071 46.64 69.129 ;
        RECT  35.296 1.071 35.84 69.129 ;
        RECT  24.496 1.071 25.04 69.129 ;
        RECT  13.696 1.071 14.24 69.129 ;
        RECT  2.896 1.071 3.44 69.129 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 280.8 70.2 ;
    LAYER LVTP ;
     RECT  0 0 280.8 70.2 ;
    LAYER SLVTN ;
     RECT  0 0 280.8 70.2 ;
    LAYER SLVTP ;
     RECT  0 0 280.8 70.2 ;
    LAYER M1 ;
     RECT  0.000 0.000 280.800 70.200 ;
    LAYER M2 ;
     RECT  0.000 0.000 280.800 70.200 ;
    LAYER M3 ;
     RECT  0.000 0.000 280.800 70.200 ;
    LAYER M4 ;
     RECT  0.000 0.000 280.800 22.848 ;
     RECT  0.084 22.848 280.800 22.872 ;
     RECT  0.000 22.872 280.800 22.944 ;
     RECT  0.084 22.944 280.800 22.968 ;
     RECT  0.000 22.968 280.800 23.040 ;
     RECT  0.084 23.040 280.800 23.064 ;
     RECT  0.000 23.064 280.800 23.136 ;
     RECT  0.084 23.136 280.800 23.160 ;
     RECT  0.000 23.160 280.800 23.232 ;
     RECT  0.084 23.232 280.800 23.256 ;
     RECT  0.000 23.256 280.800 23.328 ;
     RECT  0.084 23.328 280.800 23.352 ;
     RECT  0.000 23.352 280.800 23.424 ;
     RECT  0.084 23.424 280.800 23.448 ;
     RECT  0.000 23.448 280.800 23.520 ;
     RECT  0.084 23.520 280.800 23.544 ;
     RECT  0.000 23.544 280.800 23.616 ;
     RECT  0.084 23.616 280.800 23.640 ;
     RECT  0.000 23.640 280.800 23.712 ;
     RECT  0.084 23.712 280.800 23.736 ;
     RECT  0.000 23.736 280.800 23.808 ;
     RECT  0.084 23.808 280.800 23.832 ;
     RECT  0.000 23.832 280.800 23.904 ;
     RECT  0.084 23.904 280.800 23.928 ;
     RECT  0.000 23.928 280.800 24.000 ;
     RECT  0.084 24.000 280.800 24.024 ;
     RECT  0.000 24.024 280.800 24.096 ;
     RECT  0.084 24.096 280.800 24.120 ;
     RECT  0.000 24.120 280.800 24.192 ;
     RECT  0.084 24.192 280.800 24.216 ;
     RECT  0.000 24.216 280.800 24.288 ;
     RECT  0.084 24.288 280.800 24.312 ;
     RECT  0.000 24.312 280.800 24.384 ;
     RECT  0.084 24.384 280.800 24.408 ;
     RECT  0.000 24.408 280.800 24.480 ;
     RECT  0.084 24.480 280.800 24.504 ;
     RECT  0.000 24.504 280.800 24.576 ;
     RECT  0.084 24.576 280.800 24.600 ;
     RECT  0.000 24.600 280.800 24.672 ;
     RECT  0.084 24.672 280.800 24.696 ;
     RECT  0.000 24.696 280.800 24.768 ;
     RECT  0.084 24.768 280.800 24.792 ;
     RECT  0.000 24.792 280.800 24.864 ;
     RECT  0.084 24.864 280.800 24.888 ;
     RECT  0.000 24.888 280.800 24.960 ;
     RECT  0.084 24.960 280.800 24.984 ;
     RECT  0.000 24.984 280.800 25.056 ;
     RECT  0.084 25.056 280.800 25.080 ;
     RECT  0.000 25.080 280.800 25.152 ;
     RECT  0.084 25.152 280.800 25.176 ;
     RECT  0.000 25.176 280.800 25.248 ;
     RECT  0.084 25.248 280.800 25.272 ;
     RECT  0.000 25.272 280.800 25.344 ;
     RECT  0.084 25.344 280.800 25.368 ;
     RECT  0.000 25.368 280.800 25.440 ;
     RECT  0.084 25.440 280.800 25.464 ;
     RECT  0.000 25.464 280.800 25.536 ;
     RECT  0.084 25.536 280.800 25.560 ;
     RECT  0.000 25.560 280.800 25.632 ;
     RECT  0.084 25.632 280.800 25.656 ;
     RECT  0.000 25.656 280.800 25.728 ;
     RECT  0.084 25.728 280.800 25.752 ;
     RECT  0.000 25.752 280.800 25.824 ;
     RECT  0.084 25.824 280.800 25.848 ;
     RECT  0.000 25.848 280.800 25.920 ;
     RECT  0.084 25.920 280.800 25.944 ;
     RECT  0.000 25.944 280.800 26.016 ;
     RECT  0.084 26.016 280.800 26.040 ;
     RECT  0.000 26.040 280.800 26.112 ;
     RECT  0.084 26.112 280.800 26.136 ;
     RECT  0.000 26.136 280.800 26.208 ;
     RECT  0.084 26.208 280.800 26.232 ;
     RECT  0.000 26.232 280.800 26.304 ;
     RECT  0.084 26.304 280.800 26.328 ;
     RECT  0.000 26.328 280.800 26.400 ;
     RECT  0.084 26.400 280.800 26.424 ;
     RECT  0.000 26.424 280.800 26.496 ;
     RECT  0.084 26.496 280.800 26.520 ;
     RECT  0.000 26.520 280.800 26.592 ;
     RECT  0.084 26.592 280.800 26.616 ;
     RECT  0.000 26.616 280.800 26.688 ;
     RECT  0.084 26.688 280.800 26.712 ;
     RECT  0.000 26.712 280.800 26.784 ;
     RECT  0.084 26.784 280.800 26.808 ;
     RECT  0.000 26.808 280.800 26.880 ;
     RECT  0.084 26.880 280.800 26.904 ;
     RECT  0.000 26.904 280.800 26.976 ;
     RECT  0.084 26.976 280.800 27.000 ;
     RECT  0.000 27.000 280.800 27.072 ;
     RECT  0.084 27.072 280.800 27.096 ;
     RECT  0.000 27.096 280.800 27.168 ;
     RECT  0.084 27.168 280.800 27.192 ;
     RECT  0.000 27.192 280.800 27.264 ;
     RECT  0.084 27.264 280.800 27.288 ;
     RECT  0.000 27.288 280.800 27.360 ;
     RECT  0.084 27.360 280.800 27.384 ;
     RECT  0.000 27.384 280.800 27.456 ;
     RECT  0.084 27.456 280.800 27.480 ;
     RECT  0.000 27.480 280.800 27.552 ;
     RECT  0.084 27.552 280.800 27.576 ;
     RECT  0.000 27.576 280.800 27.648 ;
     RECT  0.084 27.648 280.800 27.672 ;
     RECT  0.000 27.672 280.800 27.744 ;
     RECT  0.084 27.744 280.800 27.768 ;
     RECT  0.000 27.768 280.800 27.840 ;
     RECT  0.084 27.840 280.800 27.864 ;
     RECT  0.000 27.864 280.800 27.936 ;
     RECT  0.084 27.936 280.800 27.960 ;
     RECT  0.000 27.960 280.800 28.032 ;
     RECT  0.084 28.032 280.800 28.056 ;
     RECT  0.000 28.056 280.800 28.128 ;
     RECT  0.084 28.128 280.800 28.152 ;
     RECT  0.000 28.152 280.800 28.224 ;
     RECT  0.084 28.224 280.800 28.248 ;
     RECT  0.000 28.248 280.800 28.320 ;
     RECT  0.084 28.320 280.800 28.344 ;
     RECT  0.000 28.344 280.800 28.416 ;
     RECT  0.084 28.416 280.800 28.440 ;
     RECT  0.000 28.440 280.800 28.512 ;
     RECT  0.084 28.512 280.800 28.536 ;
     RECT  0.000 28.536 280.800 28.608 ;
     RECT  0.084 28.608 280.800 28.632 ;
     RECT  0.000 28.632 280.800 28.704 ;
     RECT  0.084 28.704 280.800 28.728 ;
     RECT  0.000 28.728 280.800 28.800 ;
     RECT  0.084 28.800 280.800 28.824 ;
     RECT  0.000 28.824 280.800 28.896 ;
     RECT  0.084 28.896 280.800 28.920 ;
     RECT  0.000 28.920 280.800 28.992 ;
     RECT  0.084 28.992 280.800 29.016 ;
     RECT  0.000 29.016 280.800 29.088 ;
     RECT  0.084 29.088 280.800 29.112 ;
     RECT  0.000 29.112 280.800 29.184 ;
     RECT  0.084 29.184 280.800 29.208 ;
     RECT  0.000 29.208 280.800 29.280 ;
     RECT  0.084 29.280 280.800 29.304 ;
     RECT  0.000 29.304 280.800 29.376 ;
     RECT  0.084 29.376 280.800 29.400 ;
     RECT  0.000 29.400 280.800 29.472 ;
     RECT  0.084 29.472 280.800 29.496 ;
     RECT  0.000 29.496 280.800 29.568 ;
     RECT  0.084 29.568 280.800 29.592 ;
     RECT  0.000 29.592 280.800 29.664 ;
     RECT  0.084 29.664 280.800 29.688 ;
     RECT  0.000 29.688 280.800 29.760 ;
     RECT  0.084 29.760 280.800 29.784 ;
     RECT  0.000 29.784 280.800 29.856 ;
     RECT  0.084 29.856 280.800 29.880 ;
     RECT  0.000 29.880 280.800 29.952 ;
     RECT  0.084 29.952 280.800 29.976 ;
     RECT  0.000 29.976 280.800 30.048 ;
     RECT  0.084 30.048 280.800 30.072 ;
     RECT  0.000 30.072 280.800 30.144 ;
     RECT  0.084 30.144 280.800 30.168 ;
     RECT  0.000 30.168 280.800 30.240 ;
     RECT  0.084 30.240 280.800 30.264 ;
     RECT  0.000 30.264 280.800 30.336 ;
     RECT  0.084 30.336 280.800 30.360 ;
     RECT  0.000 30.360 280.800 30.432 ;
     RECT  0.084 30.432 280.800 30.456 ;
     RECT  0.000 30.456 280.800 30.528 ;
     RECT  0.084 30.528 280.800 30.552 ;
     RECT  0.000 30.552 280.800 30.624 ;
     RECT  0.084 30.624 280.800 30.648 ;
     RECT  0.000 30.648 280.800 30.720 ;
     RECT  0.084 30.720 280.800 30.744 ;
     RECT  0.000 30.744 280.800 30.816 ;
     RECT  0.084 30.816 280.800 30.840 ;
     RECT  0.000 30.840 280.800 30.912 ;
     RECT  0.084 30.912 280.800 30.936 ;
     RECT  0.000 30.936 280.800 31.008 ;
     RECT  0.084 31.008 280.800 31.032 ;
     RECT  0.000 31.032 280.800 31.104 ;
     RECT  0.084 31.104 280.800 31.128 ;
     RECT  0.000 31.128 280.800 31.200 ;
     RECT  0.084 31.200 280.800 31.224 ;
     RECT  0.000 31.224 280.800 31.296 ;
     RECT  0.084 31.296 280.800 31.320 ;
     RECT  0.000 31.320 280.800 31.392 ;
     RECT  0.084 31.392 280.800 31.416 ;
     RECT  0.000 31.416 280.800 31.488 ;
     RECT  0.084 31.488 280.800 31.512 ;
     RECT  0.000 31.512 280.800 33.888 ;
     RECT  0.000 33.888 280.716 33.912 ;
     RECT  0.000 33.912 280.800 33.984 ;
     RECT  0.000 33.984 280.716 34.008 ;
     RECT  0.000 34.008 280.800 34.080 ;
     RECT  0.000 34.080 280.716 34.104 ;
     RECT  0.000 34.104 280.800 34.176 ;
     RECT  0.000 34.176 280.716 34.200 ;
     RECT  0.000 34.200 280.800 34.272 ;
     RECT  0.000 34.272 280.716 34.296 ;
     RECT  0.000 34.296 280.800 34.368 ;
     RECT  0.000 34.368 280.716 34.392 ;
     RECT  0.000 34.392 280.800 34.464 ;
     RECT  0.000 34.464 280.716 34.488 ;
     RECT  0.000 34.488 280.800 34.560 ;
     RECT  0.000 34.560 280.716 34.584 ;
     RECT  0.000 34.584 280.800 34.656 ;
     RECT  0.084 34.656 280.716 34.680 ;
     RECT  0.000 34.680 280.800 34.752 ;
     RECT  0.084 34.752 280.716 34.776 ;
     RECT  0.000 34.776 280.800 34.848 ;
     RECT  0.084 34.848 280.716 34.872 ;
     RECT  0.000 34.872 280.800 34.944 ;
     RECT  0.084 34.944 280.716 34.968 ;
     RECT  0.000 34.968 280.800 35.040 ;
     RECT  0.084 35.040 280.716 35.064 ;
     RECT  0.000 35.064 280.800 35.136 ;
     RECT  0.084 35.136 280.716 35.160 ;
     RECT  0.000 35.160 280.800 35.232 ;
     RECT  0.084 35.232 280.716 35.256 ;
     RECT  0.000 35.256 280.800 35.328 ;
     RECT  0.084 35.328 280.716 35.352 ;
     RECT  0.000 35.352 280.800 35.424 ;
     RECT  0.084 35.424 280.716 35.448 ;
     RECT  0.000 35.448 280.800 35.520 ;
     RECT  0.084 35.520 280.716 35.544 ;
     RECT  0.000 35.544 280.800 35.616 ;
     RECT  0.084 35.616 280.716 35.640 ;
     RECT  0.000 35.640 280.800 35.712 ;
     RECT  0.000 35.712 280.716 35.736 ;
     RECT  0.000 35.736 280.800 35.808 ;
     RECT  0.000 35.808 280.716 35.832 ;
     RECT  0.000 35.832 280.800 35.904 ;
     RECT  0.000 35.904 280.716 35.928 ;
     RECT  0.000 35.928 280.800 36.000 ;
     RECT  0.000 36.000 280.716 36.024 ;
     RECT  0.000 36.024 280.800 36.096 ;
     RECT  0.000 36.096 280.716 36.120 ;
     RECT  0.000 36.120 280.800 36.192 ;
     RECT  0.000 36.192 280.716 36.216 ;
     RECT  0.000 36.216 280.800 36.288 ;
     RECT  0.000 36.288 280.716 36.312 ;
     RECT  0.000 36.312 280.800 36.384 ;
     RECT  0.000 36.384 280.716 36.408 ;
     RECT  0.000 36.408 280.800 36.480 ;
     RECT  0.000 36.480 280.716 36.504 ;
     RECT  0.000 36.504 280.800 36.576 ;
     RECT  0.000 36.576 280.716 36.600 ;
     RECT  0.000 36.600 280.800 36.672 ;
     RECT  0.000 36.672 280.716 36.696 ;
     RECT  0.000 36.696 280.800 36.768 ;
     RECT  0.000 36.768 280.716 36.792 ;
     RECT  0.000 36.792 280.800 36.864 ;
     RECT  0.000 36.864 280.716 36.888 ;
     RECT  0.000 36.888 280.800 36.960 ;
     RECT  0.000 36.960 280.716 36.984 ;
     RECT  0.000 36.984 280.800 41.280 ;
     RECT  0.084 41.280 280.800 41.304 ;
     RECT  0.000 41.304 280.800 41.376 ;
     RECT  0.084 41.376 280.800 41.400 ;
     RECT  0.000 41.400 280.800 41.472 ;
     RECT  0.084 41.472 280.800 41.496 ;
     RECT  0.000 41.496 280.800 41.568 ;
     RECT  0.084 41.568 280.800 41.592 ;
     RECT  0.000 41.592 280.800 41.664 ;
     RECT  0.084 41.664 280.800 41.688 ;
     RECT  0.000 41.688 280.800 41.760 ;
     RECT  0.084 41.760 280.800 41.784 ;
     RECT  0.000 41.784 280.800 41.856 ;
     RECT  0.084 41.856 280.800 41.880 ;
     RECT  0.000 41.880 280.800 41.952 ;
     RECT  0.084 41.952 280.800 41.976 ;
     RECT  0.000 41.976 280.800 42.048 ;
     RECT  0.084 42.048 280.800 42.072 ;
     RECT  0.000 42.072 280.800 42.720 ;
     RECT  0.084 42.720 280.800 42.744 ;
     RECT  0.000 42.744 280.800 42.816 ;
     RECT  0.084 42.816 280.800 42.840 ;
     RECT  0.000 42.840 280.800 42.912 ;
     RECT  0.084 42.912 280.800 42.936 ;
     RECT  0.000 42.936 280.800 43.008 ;
     RECT  0.084 43.008 280.800 43.032 ;
     RECT  0.000 43.032 280.800 43.104 ;
     RECT  0.084 43.104 280.800 43.128 ;
     RECT  0.000 43.128 280.800 43.200 ;
     RECT  0.084 43.200 280.800 43.224 ;
     RECT  0.000 43.224 280.800 43.296 ;
     RECT  0.084 43.296 280.800 43.320 ;
     RECT  0.000 43.320 280.800 43.392 ;
     RECT  0.084 43.392 280.800 43.416 ;
     RECT  0.000 43.416 280.800 43.488 ;
     RECT  0.084 43.488 280.800 43.512 ;
     RECT  0.000 43.512 280.800 43.584 ;
     RECT  0.084 43.584 280.800 43.608 ;
     RECT  0.000 43.608 280.800 43.680 ;
     RECT  0.084 43.680 280.800 43.704 ;
     RECT  0.000 43.704 280.800 43.776 ;
     RECT  0.084 43.776 280.800 43.800 ;
     RECT  0.000 43.800 280.800 43.872 ;
     RECT  0.084 43.872 280.800 43.896 ;
     RECT  0.000 43.896 280.800 43.968 ;
     RECT  0.084 43.968 280.800 43.992 ;
     RECT  0.000 43.992 280.800 44.064 ;
     RECT  0.084 44.064 280.800 44.088 ;
     RECT  0.000 44.088 280.800 44.160 ;
     RECT  0.084 44.160 280.800 44.184 ;
     RECT  0.000 44.184 280.800 44.256 ;
     RECT  0.084 44.256 280.800 44.280 ;
     RECT  0.000 44.280 280.800 44.352 ;
     RECT  0.084 44.352 280.800 44.376 ;
     RECT  0.000 44.376 280.800 44.448 ;
     RECT  0.084 44.448 280.800 44.472 ;
     RECT  0.000 44.472 280.800 44.544 ;
     RECT  0.084 44.544 280.800 44.568 ;
     RECT  0.000 44.568 280.800 44.640 ;
     RECT  0.084 44.640 280.800 44.664 ;
     RECT  0.000 44.664 280.800 44.736 ;
     RECT  0.084 44.736 280.800 44.760 ;
     RECT  0.000 44.760 280.800 44.832 ;
     RECT  0.084 44.832 280.800 44.856 ;
     RECT  0.000 44.856 280.800 44.928 ;
     RECT  0.084 44.928 280.800 44.952 ;
     RECT  0.000 44.952 280.800 45.024 ;
     RECT  0.084 45.024 280.800 45.048 ;
     RECT  0.000 45.048 280.800 45.120 ;
     RECT  0.084 45.120 280.800 45.144 ;
     RECT  0.000 45.144 280.800 45.216 ;
     RECT  0.084 45.216 280.800 45.240 ;
     RECT  0.000 45.240 280.800 45.312 ;
     RECT  0.084 45.312 280.800 45.336 ;
     RECT  0.000 45.336 280.800 45.408 ;
     RECT  0.084 45.408 280.800 45.432 ;
     RECT  0.000 45.432 280.800 45.504 ;
     RECT  0.084 45.504 280.800 45.528 ;
     RECT  0.000 45.528 280.800 45.600 ;
     RECT  0.084 45.600 280.800 45.624 ;
     RECT  0.000 45.624 280.800 45.696 ;
     RECT  0.084 45.696 280.800 45.720 ;
     RECT  0.000 45.720 280.800 45.792 ;
     RECT  0.084 45.792 280.800 45.816 ;
     RECT  0.000 45.816 280.800 70.200 ;
    LAYER M5 ;
     RECT  0.000 0.000 280.800 70.200 ;
    LAYER M6 ;
     RECT  0.000 0.000 280.800 70.200 ;
    LAYER M7 ;
     RECT  0.000 0.000 280.800 1.071 ;
     RECT  0.000 1.071 1.808 69.129 ;
     RECT  2.352 1.071 2.896 69.129 ;
     RECT  3.440 1.071 12.608 69.129 ;
     RECT  13.152 1.071 13.696 69.129 ;
     RECT  14.240 1.071 23.408 69.129 ;
     RECT  23.952 1.071 24.496 69.129 ;
     RECT  25.040 1.071 34.208 69.129 ;
     RECT  34.752 1.071 35.296 69.129 ;
     RECT  35.840 1.071 45.008 69.129 ;
     RECT  45.552 1.071 46.096 69.129 ;
     RECT  46.640 1.071 55.808 69.129 ;
     RECT  56.352 1.071 56.896 69.129 ;
     RECT  57.440 1.071 66.608 69.129 ;
     RECT  67.152 1.071 67.696 69.129 ;
     RECT  68.240 1.071 77.408 69.129 ;
     RECT  77.952 1.071 78.496 69.129 ;
     RECT  79.040 1.071 88.208 69.129 ;
     RECT  88.752 1.071 89.296 69.129 ;
     RECT  89.840 1.071 99.008 69.129 ;
     RECT  99.552 1.071 100.096 69.129 ;
     RECT  100.640 1.071 109.808 69.129 ;
     RECT  110.352 1.071 110.896 69.129 ;
     RECT  111.440 1.071 120.608 69.129 ;
     RECT  121.152 1.071 121.696 69.129 ;
     RECT  122.240 1.071 131.408 69.129 ;
     RECT  131.952 1.071 132.496 69.129 ;
     RECT  133.040 1.071 142.208 69.129 ;
     RECT  142.752 1.071 143.296 69.129 ;
     RECT  143.840 1.071 153.008 69.129 ;
     RECT  153.552 1.071 154.096 69.129 ;
     RECT  154.640 1.071 163.808 69.129 ;
     RECT  164.352 1.071 164.896 69.129 ;
     RECT  165.440 1.071 174.608 69.129 ;
     RECT  175.152 1.071 175.696 69.129 ;
     RECT  176.240 1.071 185.408 69.129 ;
     RECT  185.952 1.071 186.496 69.129 ;
     RECT  187.040 1.071 196.208 69.129 ;
     RECT  196.752 1.071 197.296 69.129 ;
     RECT  197.840 1.071 207.008 69.129 ;
     RECT  207.552 1.071 208.096 69.129 ;
     RECT  208.640 1.071 217.808 69.129 ;
     RECT  218.352 1.071 218.896 69.129 ;
     RECT  219.440 1.071 228.608 69.129 ;
     RECT  229.152 1.071 229.696 69.129 ;
     RECT  230.240 1.071 239.408 69.129 ;
     RECT  239.952 1.071 240.496 69.129 ;
     RECT  241.040 1.071 250.208 69.129 ;
     RECT  250.752 1.071 251.296 69.129 ;
     RECT  251.840 1.071 261.008 69.129 ;
     RECT  261.552 1.071 262.096 69.129 ;
     RECT  262.640 1.071 271.808 69.129 ;
     RECT  272.352 1.071 272.896 69.129 ;
     RECT  273.440 1.071 280.800 69.129 ;
     RECT  0.000 69.129 280.800 70.200 ;
  END
END cfr
END LIBRARY
