# Written by flow/views.tcl from the final layout of iqmc
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO iqmc
  FOREIGN iqmc 0 0 ;
  CLASS BLOCK ;
  SIZE 208 BY 291.2 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.968 0 103.992 0.4 ;
    END
  END clk_core
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66 0 66.024 0.4 ;
    END
  END clk_ring
  PIN obs_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.776 145.2 127.8 145.6 ;
    END
  END obs_in_data[0]
  PIN obs_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.104 145.2 151.128 145.6 ;
    END
  END obs_in_data[10]
  PIN obs_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.456 145.2 153.48 145.6 ;
    END
  END obs_in_data[11]
  PIN obs_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.808 145.2 155.832 145.6 ;
    END
  END obs_in_data[12]
  PIN obs_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.112 145.2 158.136 145.6 ;
    END
  END obs_in_data[13]
  PIN obs_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.464 145.2 160.488 145.6 ;
    END
  END obs_in_data[14]
  PIN obs_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.72 145.2 162.744 145.6 ;
    END
  END obs_in_data[15]
  PIN obs_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 147.6 124.8 147.624 ;
    END
  END obs_in_data[16]
  PIN obs_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 149.904 124.8 149.928 ;
    END
  END obs_in_data[17]
  PIN obs_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 152.256 124.8 152.28 ;
    END
  END obs_in_data[18]
  PIN obs_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 154.608 124.8 154.632 ;
    END
  END obs_in_data[19]
  PIN obs_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.128 145.2 130.152 145.6 ;
    END
  END obs_in_data[1]
  PIN obs_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 156.912 124.8 156.936 ;
    END
  END obs_in_data[20]
  PIN obs_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 159.264 124.8 159.288 ;
    END
  END obs_in_data[21]
  PIN obs_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 161.568 124.8 161.592 ;
    END
  END obs_in_data[22]
  PIN obs_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 163.92 124.8 163.944 ;
    END
  END obs_in_data[23]
  PIN obs_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 166.272 124.8 166.296 ;
    END
  END obs_in_data[24]
  PIN obs_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 168.576 124.8 168.6 ;
    END
  END obs_in_data[25]
  PIN obs_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 170.928 124.8 170.952 ;
    END
  END obs_in_data[26]
  PIN obs_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 173.232 124.8 173.256 ;
    END
  END obs_in_data[27]
  PIN obs_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 175.584 124.8 175.608 ;
    END
  END obs_in_data[28]
  PIN obs_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 177.936 124.8 177.96 ;
    END
  END obs_in_data[29]
  PIN obs_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.432 145.2 132.456 145.6 ;
    END
  END obs_in_data[2]
  PIN obs_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 180.24 124.8 180.264 ;
    END
  END obs_in_data[30]
  PIN obs_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  124.4 182.592 124.8 182.616 ;
    END
  END obs_in_data[31]
  PIN obs_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.784 145.2 134.808 145.6 ;
    END
  END obs_in_data[3]
  PIN obs_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.136 145.2 137.16 145.6 ;
    END
  END obs_in_data[4]
  PIN obs_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.44 145.2 139.464 145.6 ;
    END
  END obs_in_data[5]
  PIN obs_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.792 145.2 141.816 145.6 ;
    END
  END obs_in_data[6]
  PIN obs_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.144 145.2 144.168 145.6 ;
    END
  END obs_in_data[7]
  PIN obs_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.448 145.2 146.472 145.6 ;
    END
  END obs_in_data[8]
  PIN obs_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.8 145.2 148.824 145.6 ;
    END
  END obs_in_data[9]
  PIN obs_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.768 145.2 126.792 145.6 ;
    END
  END obs_in_valid
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.992 0 35.016 0.4 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.976 0 33 0.4 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.008 0 31.032 0.4 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.992 0 29.016 0.4 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.976 0 27 0.4 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.008 0 25.032 0.4 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.992 0 23.016 0.4 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.976 0 21 0.4 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.968 0 19.992 0.4 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.008 0 55.032 0.4 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.992 0 53.016 0.4 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.976 0 51 0.4 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.008 0 49.032 0.4 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.992 0 47.016 0.4 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.976 0 45 0.4 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.008 0 43.032 0.4 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.992 0 41.016 0.4 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.984 0 40.008 0.4 ;
    END
  END ring_out_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.984 0 100.008 0.4 ;
    END
  END rst_core_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.968 0 61.992 0.4 ;
    END
  END rst_ring_n
  PIN scan_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108 0 108.024 0.4 ;
    END
  END scan_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114 0 114.024 0.4 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120 0 120.024 0.4 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.968 0 139.992 0.4 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.984 0 142.008 0.4 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144 0 144.024 0.4 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.968 0 145.992 0.4 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.984 0 148.008 0.4 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150 0 150.024 0.4 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.968 0 121.992 0.4 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.984 0 124.008 0.4 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126 0 126.024 0.4 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.968 0 127.992 0.4 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.984 0 130.008 0.4 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132 0 132.024 0.4 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.968 0 133.992 0.4 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.984 0 136.008 0.4 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138 0 138.024 0.4 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.992 0 155.016 0.4 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.008 0 175.032 0.4 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.976 0 177 0.4 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.992 0 179.016 0.4 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.008 0 181.032 0.4 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  182.976 0 183 0.4 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.992 0 185.016 0.4 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.008 0 157.032 0.4 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.976 0 159 0.4 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.992 0 161.016 0.4 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.008 0 163.032 0.4 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.976 0 165 0.4 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.992 0 167.016 0.4 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.008 0 169.032 0.4 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.976 0 171 0.4 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.992 0 173.016 0.4 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.984 0 112.008 0.4 ;
    END
  END test_mode
  PIN tx_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36 0.4 36.024 ;
    END
  END tx_in_data[0]
  PIN tx_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.968 0.4 25.992 ;
    END
  END tx_in_data[10]
  PIN tx_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.008 0.4 25.032 ;
    END
  END tx_in_data[11]
  PIN tx_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24 0.4 24.024 ;
    END
  END tx_in_data[12]
  PIN tx_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 22.992 0.4 23.016 ;
    END
  END tx_in_data[13]
  PIN tx_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.984 0.4 22.008 ;
    END
  END tx_in_data[14]
  PIN tx_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.976 0.4 21 ;
    END
  END tx_in_data[15]
  PIN tx_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.968 0.4 19.992 ;
    END
  END tx_in_data[16]
  PIN tx_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.008 0.4 19.032 ;
    END
  END tx_in_data[17]
  PIN tx_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18 0.4 18.024 ;
    END
  END tx_in_data[18]
  PIN tx_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 16.992 0.4 17.016 ;
    END
  END tx_in_data[19]
  PIN tx_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 34.992 0.4 35.016 ;
    END
  END tx_in_data[1]
  PIN tx_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.984 0.4 16.008 ;
    END
  END tx_in_data[20]
  PIN tx_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.976 0.4 15 ;
    END
  END tx_in_data[21]
  PIN tx_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.968 0.4 13.992 ;
    END
  END tx_in_data[22]
  PIN tx_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.008 0.4 13.032 ;
    END
  END tx_in_data[23]
  PIN tx_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12 0.4 12.024 ;
    END
  END tx_in_data[24]
  PIN tx_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.992 0.4 11.016 ;
    END
  END tx_in_data[25]
  PIN tx_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.984 0.4 10.008 ;
    END
  END tx_in_data[26]
  PIN tx_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.976 0.4 9 ;
    END
  END tx_in_data[27]
  PIN tx_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.968 0.4 7.992 ;
    END
  END tx_in_data[28]
  PIN tx_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.008 0.4 7.032 ;
    END
  END tx_in_data[29]
  PIN tx_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.984 0.4 34.008 ;
    END
  END tx_in_data[2]
  PIN tx_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6 0.4 6.024 ;
    END
  END tx_in_data[30]
  PIN tx_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.992 0.4 5.016 ;
    END
  END tx_in_data[31]
  PIN tx_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.976 0.4 33 ;
    END
  END tx_in_data[3]
  PIN tx_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.968 0.4 31.992 ;
    END
  END tx_in_data[4]
  PIN tx_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.008 0.4 31.032 ;
    END
  END tx_in_data[5]
  PIN tx_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30 0.4 30.024 ;
    END
  END tx_in_data[6]
  PIN tx_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 28.992 0.4 29.016 ;
    END
  END tx_in_data[7]
  PIN tx_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.984 0.4 28.008 ;
    END
  END tx_in_data[8]
  PIN tx_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.976 0.4 27 ;
    END
  END tx_in_data[9]
  PIN tx_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.984 0.4 4.008 ;
    END
  END tx_in_valid
  PIN tx_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 36 208 36.024 ;
    END
  END tx_out_data[0]
  PIN tx_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 25.968 208 25.992 ;
    END
  END tx_out_data[10]
  PIN tx_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 25.008 208 25.032 ;
    END
  END tx_out_data[11]
  PIN tx_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 24 208 24.024 ;
    END
  END tx_out_data[12]
  PIN tx_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 22.992 208 23.016 ;
    END
  END tx_out_data[13]
  PIN tx_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 21.984 208 22.008 ;
    END
  END tx_out_data[14]
  PIN tx_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 20.976 208 21 ;
    END
  END tx_out_data[15]
  PIN tx_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 19.968 208 19.992 ;
    END
  END tx_out_data[16]
  PIN tx_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 19.008 208 19.032 ;
    END
  END tx_out_data[17]
  PIN tx_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 18 208 18.024 ;
    END
  END tx_out_data[18]
  PIN tx_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 16.992 208 17.016 ;
    END
  END tx_out_data[19]
  PIN tx_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 34.992 208 35.016 ;
    END
  END tx_out_data[1]
  PIN tx_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 15.984 208 16.008 ;
    END
  END tx_out_data[20]
  PIN tx_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 14.976 208 15 ;
    END
  END tx_out_data[21]
  PIN tx_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 13.968 208 13.992 ;
    END
  END tx_out_data[22]
  PIN tx_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 13.008 208 13.032 ;
    END
  END tx_out_data[23]
  PIN tx_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 12 208 12.024 ;
    END
  END tx_out_data[24]
  PIN tx_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 10.992 208 11.016 ;
    END
  END tx_out_data[25]
  PIN tx_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 9.984 208 10.008 ;
    END
  END tx_out_data[26]
  PIN tx_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 8.976 208 9 ;
    END
  END tx_out_data[27]
  PIN tx_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 7.968 208 7.992 ;
    END
  END tx_out_data[28]
  PIN tx_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 7.008 208 7.032 ;
    END
  END tx_out_data[29]
  PIN tx_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 33.984 208 34.008 ;
    END
  END tx_out_data[2]
  PIN tx_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 6 208 6.024 ;
    END
  END tx_out_data[30]
  PIN tx_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 4.992 208 5.016 ;
    END
  END tx_out_data[31]
  PIN tx_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 32.976 208 33 ;
    END
  END tx_out_data[3]
  PIN tx_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 31.968 208 31.992 ;
    END
  END tx_out_data[4]
  PIN tx_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 31.008 208 31.032 ;
    END
  END tx_out_data[5]
  PIN tx_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 30 208 30.024 ;
    END
  END tx_out_data[6]
  PIN tx_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 28.992 208 29.016 ;
    END
  END tx_out_data[7]
  PIN tx_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 27.984 208 28.008 ;
    END
  END tx_out_data[8]
  PIN tx_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 26.976 208 27 ;
    END
  END tx_out_data[9]
  PIN tx_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  207.6 3.984 208 4.008 ;
    END
  END tx_out_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  196.14 0.531 197.74 144.6 ;
        RECT  174.54 0.531 176.14 144.6 ;
        RECT  152.94 0.531 154.54 144.6 ;
        RECT  131.34 0.531 132.94 144.6 ;
        RECT  109.74 0.531 111.34 290.529 ;
        RECT  88.14 0.531 89.74 290.529 ;
        RECT  66.54 0.531 68.14 290.529 ;
        RECT  44.94 0.531 46.54 290.529 ;
        RECT  23.34 0.531 24.94 290.529 ;
        RECT  1.74 0.531 3.34 290.529 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  198.14 0.531 199.74 144.6 ;
        RECT  176.54 0.531 178.14 144.6 ;
        RECT  154.94 0.531 156.54 144.6 ;
        RECT  133.34 0.531 134.94 144.6 ;
        RECT  111.74 0.531 113.34 290.529 ;
        RECT  90.14 0.531 91.74 290.529 ;
        RECT  68.54 0.531 70.14 290.529 ;
        RECT  46.94 0.531 48.54 290.529 ;
        RECT  25.34 0.531 26.94 290.529 ;
        RECT  3.74 0.531 5.34 290.529 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT 0.000 145.600 124.800 291.200 ;
     RECT 0.000 0.000 208.000 145.600 ;
    LAYER M2 ;
     RECT 0.000 145.600 124.800 291.200 ;
     RECT 0.000 0.000 208.000 145.600 ;
    LAYER M3 ;
     RECT 0.000 145.600 124.800 291.200 ;
     RECT 0.000 0.000 208.000 145.600 ;
    LAYER M4 ;
     RECT 0.000 0.000 0.424 3.960 ;
     RECT 0.000 4.032 0.424 4.968 ;
     RECT 0.000 5.040 0.424 5.976 ;
     RECT 0.000 6.048 0.424 6.984 ;
     RECT 0.000 7.056 0.424 7.944 ;
     RECT 0.000 8.016 0.424 8.952 ;
     RECT 0.000 9.024 0.424 9.960 ;
     RECT 0.000 10.032 0.424 10.968 ;
     RECT 0.000 11.040 0.424 11.976 ;
     RECT 0.000 12.048 0.424 12.984 ;
     RECT 0.000 13.056 0.424 13.944 ;
     RECT 0.000 14.016 0.424 14.952 ;
     RECT 0.000 15.024 0.424 15.960 ;
     RECT 0.000 16.032 0.424 16.968 ;
     RECT 0.000 17.040 0.424 17.976 ;
     RECT 0.000 18.048 0.424 18.984 ;
     RECT 0.000 19.056 0.424 19.944 ;
     RECT 0.000 20.016 0.424 20.952 ;
     RECT 0.000 21.024 0.424 21.960 ;
     RECT 0.000 22.032 0.424 22.968 ;
     RECT 0.000 23.040 0.424 23.976 ;
     RECT 0.000 24.048 0.424 24.984 ;
     RECT 0.000 25.056 0.424 25.944 ;
     RECT 0.000 26.016 0.424 26.952 ;
     RECT 0.000 27.024 0.424 27.960 ;
     RECT 0.000 28.032 0.424 28.968 ;
     RECT 0.000 29.040 0.424 29.976 ;
     RECT 0.000 30.048 0.424 30.984 ;
     RECT 0.000 31.056 0.424 31.944 ;
     RECT 0.000 32.016 0.424 32.952 ;
     RECT 0.000 33.024 0.424 33.960 ;
     RECT 0.000 34.032 0.424 34.968 ;
     RECT 0.000 35.040 0.424 35.976 ;
     RECT 0.000 36.048 0.424 145.600 ;
     RECT 0.000 145.600 124.376 291.200 ;
     RECT 124.376 145.600 124.800 147.576 ;
     RECT 124.376 147.648 124.800 149.880 ;
     RECT 124.376 149.952 124.800 152.232 ;
     RECT 124.376 152.304 124.800 154.584 ;
     RECT 124.376 154.656 124.800 156.888 ;
     RECT 124.376 156.960 124.800 159.240 ;
     RECT 124.376 159.312 124.800 161.544 ;
     RECT 124.376 161.616 124.800 163.896 ;
     RECT 124.376 163.968 124.800 166.248 ;
     RECT 124.376 166.320 124.800 168.552 ;
     RECT 124.376 168.624 124.800 170.904 ;
     RECT 124.376 170.976 124.800 173.208 ;
     RECT 124.376 173.280 124.800 175.560 ;
     RECT 124.376 175.632 124.800 177.912 ;
     RECT 124.376 177.984 124.800 180.216 ;
     RECT 124.376 180.288 124.800 182.568 ;
     RECT 124.376 182.640 124.800 291.200 ;
     RECT 0.424 0.000 207.576 145.600 ;
     RECT 207.576 0.000 208.000 3.960 ;
     RECT 207.576 4.032 208.000 4.968 ;
     RECT 207.576 5.040 208.000 5.976 ;
     RECT 207.576 6.048 208.000 6.984 ;
     RECT 207.576 7.056 208.000 7.944 ;
     RECT 207.576 8.016 208.000 8.952 ;
     RECT 207.576 9.024 208.000 9.960 ;
     RECT 207.576 10.032 208.000 10.968 ;
     RECT 207.576 11.040 208.000 11.976 ;
     RECT 207.576 12.048 208.000 12.984 ;
     RECT 207.576 13.056 208.000 13.944 ;
     RECT 207.576 14.016 208.000 14.952 ;
     RECT 207.576 15.024 208.000 15.960 ;
     RECT 207.576 16.032 208.000 16.968 ;
     RECT 207.576 17.040 208.000 17.976 ;
     RECT 207.576 18.048 208.000 18.984 ;
     RECT 207.576 19.056 208.000 19.944 ;
     RECT 207.576 20.016 208.000 20.952 ;
     RECT 207.576 21.024 208.000 21.960 ;
     RECT 207.576 22.032 208.000 22.968 ;
     RECT 207.576 23.040 208.000 23.976 ;
     RECT 207.576 24.048 208.000 24.984 ;
     RECT 207.576 25.056 208.000 25.944 ;
     RECT 207.576 26.016 208.000 26.952 ;
     RECT 207.576 27.024 208.000 27.960 ;
     RECT 207.576 28.032 208.000 28.968 ;
     RECT 207.576 29.040 208.000 29.976 ;
     RECT 207.576 30.048 208.000 30.984 ;
     RECT 207.576 31.056 208.000 31.944 ;
     RECT 207.576 32.016 208.000 32.952 ;
     RECT 207.576 33.024 208.000 33.960 ;
     RECT 207.576 34.032 208.000 34.968 ;
     RECT 207.576 35.040 208.000 35.976 ;
     RECT 207.576 36.048 208.000 145.600 ;
    LAYER M5 ;
     RECT 0.000 0.000 19.944 145.600 ;
     RECT 19.944 0.424 20.016 145.600 ;
     RECT 20.016 0.000 20.952 145.600 ;
     RECT 20.952 0.424 21.024 145.600 ;
     RECT 21.024 0.000 22.968 145.600 ;
     RECT 22.968 0.424 23.040 145.600 ;
     RECT 23.040 0.000 24.984 145.600 ;
     RECT 24.984 0.424 25.056 145.600 ;
     RECT 25.056 0.000 26.952 145.600 ;
     RECT 26.952 0.424 27.024 145.600 ;
     RECT 27.024 0.000 28.968 145.600 ;
     RECT 28.968 0.424 29.040 145.600 ;
     RECT 29.040 0.000 30.984 145.600 ;
     RECT 30.984 0.424 31.056 145.600 ;
     RECT 31.056 0.000 32.952 145.600 ;
     RECT 32.952 0.424 33.024 145.600 ;
     RECT 33.024 0.000 34.968 145.600 ;
     RECT 34.968 0.424 35.040 145.600 ;
     RECT 35.040 0.000 39.960 145.600 ;
     RECT 39.960 0.424 40.032 145.600 ;
     RECT 40.032 0.000 40.968 145.600 ;
     RECT 40.968 0.424 41.040 145.600 ;
     RECT 41.040 0.000 42.984 145.600 ;
     RECT 42.984 0.424 43.056 145.600 ;
     RECT 43.056 0.000 44.952 145.600 ;
     RECT 44.952 0.424 45.024 145.600 ;
     RECT 45.024 0.000 46.968 145.600 ;
     RECT 46.968 0.424 47.040 145.600 ;
     RECT 47.040 0.000 48.984 145.600 ;
     RECT 48.984 0.424 49.056 145.600 ;
     RECT 49.056 0.000 50.952 145.600 ;
     RECT 50.952 0.424 51.024 145.600 ;
     RECT 51.024 0.000 52.968 145.600 ;
     RECT 52.968 0.424 53.040 145.600 ;
     RECT 53.040 0.000 54.984 145.600 ;
     RECT 54.984 0.424 55.056 145.600 ;
     RECT 55.056 0.000 61.944 145.600 ;
     RECT 61.944 0.424 62.016 145.600 ;
     RECT 62.016 0.000 65.976 145.600 ;
     RECT 65.976 0.424 66.048 145.600 ;
     RECT 66.048 0.000 99.960 145.600 ;
     RECT 99.960 0.424 100.032 145.600 ;
     RECT 100.032 0.000 103.944 145.600 ;
     RECT 103.944 0.424 104.016 145.600 ;
     RECT 104.016 0.000 107.976 145.600 ;
     RECT 107.976 0.424 108.048 145.600 ;
     RECT 108.048 0.000 111.960 145.600 ;
     RECT 111.960 0.424 112.032 145.600 ;
     RECT 112.032 0.000 113.976 145.600 ;
     RECT 113.976 0.424 114.048 145.600 ;
     RECT 114.048 0.000 119.976 145.600 ;
     RECT 119.976 0.424 120.048 145.600 ;
     RECT 120.048 0.000 121.944 145.600 ;
     RECT 121.944 0.424 122.016 145.600 ;
     RECT 122.016 0.000 123.960 145.600 ;
     RECT 123.960 0.424 124.032 145.600 ;
     RECT 0.000 145.600 124.800 291.200 ;
     RECT 124.032 0.000 125.976 145.600 ;
     RECT 125.976 0.424 126.048 145.600 ;
     RECT 126.048 0.000 126.744 145.600 ;
     RECT 126.744 0.000 126.816 145.176 ;
     RECT 126.816 0.000 127.752 145.600 ;
     RECT 127.752 0.000 127.824 145.176 ;
     RECT 127.824 0.000 127.944 145.600 ;
     RECT 127.944 0.424 128.016 145.600 ;
     RECT 128.016 0.000 129.960 145.600 ;
     RECT 129.960 0.424 130.032 145.600 ;
     RECT 130.032 0.000 130.104 145.600 ;
     RECT 130.104 0.000 130.176 145.176 ;
     RECT 130.176 0.000 131.976 145.600 ;
     RECT 131.976 0.424 132.048 145.600 ;
     RECT 132.048 0.000 132.408 145.600 ;
     RECT 132.408 0.000 132.480 145.176 ;
     RECT 132.480 0.000 133.944 145.600 ;
     RECT 133.944 0.424 134.016 145.600 ;
     RECT 134.016 0.000 134.760 145.600 ;
     RECT 134.760 0.000 134.832 145.176 ;
     RECT 134.832 0.000 135.960 145.600 ;
     RECT 135.960 0.424 136.032 145.600 ;
     RECT 136.032 0.000 137.112 145.600 ;
     RECT 137.112 0.000 137.184 145.176 ;
     RECT 137.184 0.000 137.976 145.600 ;
     RECT 137.976 0.424 138.048 145.600 ;
     RECT 138.048 0.000 139.416 145.600 ;
     RECT 139.416 0.000 139.488 145.176 ;
     RECT 139.488 0.000 139.944 145.600 ;
     RECT 139.944 0.424 140.016 145.600 ;
     RECT 140.016 0.000 141.768 145.600 ;
     RECT 141.768 0.000 141.840 145.176 ;
     RECT 141.840 0.000 141.960 145.600 ;
     RECT 141.960 0.424 142.032 145.600 ;
     RECT 142.032 0.000 143.976 145.600 ;
     RECT 143.976 0.424 144.048 145.600 ;
     RECT 144.048 0.000 144.120 145.600 ;
     RECT 144.120 0.000 144.192 145.176 ;
     RECT 144.192 0.000 145.944 145.600 ;
     RECT 145.944 0.424 146.016 145.600 ;
     RECT 146.016 0.000 146.424 145.600 ;
     RECT 146.424 0.000 146.496 145.176 ;
     RECT 146.496 0.000 147.960 145.600 ;
     RECT 147.960 0.424 148.032 145.600 ;
     RECT 148.032 0.000 148.776 145.600 ;
     RECT 148.776 0.000 148.848 145.176 ;
     RECT 148.848 0.000 149.976 145.600 ;
     RECT 149.976 0.424 150.048 145.600 ;
     RECT 150.048 0.000 151.080 145.600 ;
     RECT 151.080 0.000 151.152 145.176 ;
     RECT 151.152 0.000 153.432 145.600 ;
     RECT 153.432 0.000 153.504 145.176 ;
     RECT 153.504 0.000 154.968 145.600 ;
     RECT 154.968 0.424 155.040 145.600 ;
     RECT 155.040 0.000 155.784 145.600 ;
     RECT 155.784 0.000 155.856 145.176 ;
     RECT 155.856 0.000 156.984 145.600 ;
     RECT 156.984 0.424 157.056 145.600 ;
     RECT 157.056 0.000 158.088 145.600 ;
     RECT 158.088 0.000 158.160 145.176 ;
     RECT 158.160 0.000 158.952 145.600 ;
     RECT 158.952 0.424 159.024 145.600 ;
     RECT 159.024 0.000 160.440 145.600 ;
     RECT 160.440 0.000 160.512 145.176 ;
     RECT 160.512 0.000 160.968 145.600 ;
     RECT 160.968 0.424 161.040 145.600 ;
     RECT 161.040 0.000 162.696 145.600 ;
     RECT 162.696 0.000 162.768 145.176 ;
     RECT 162.768 0.000 162.984 145.600 ;
     RECT 162.984 0.424 163.056 145.600 ;
     RECT 163.056 0.000 164.952 145.600 ;
     RECT 164.952 0.424 165.024 145.600 ;
     RECT 165.024 0.000 166.968 145.600 ;
     RECT 166.968 0.424 167.040 145.600 ;
     RECT 167.040 0.000 168.984 145.600 ;
     RECT 168.984 0.424 169.056 145.600 ;
     RECT 169.056 0.000 170.952 145.600 ;
     RECT 170.952 0.424 171.024 145.600 ;
     RECT 171.024 0.000 172.968 145.600 ;
     RECT 172.968 0.424 173.040 145.600 ;
     RECT 173.040 0.000 174.984 145.600 ;
     RECT 174.984 0.424 175.056 145.600 ;
     RECT 175.056 0.000 176.952 145.600 ;
     RECT 176.952 0.424 177.024 145.600 ;
     RECT 177.024 0.000 178.968 145.600 ;
     RECT 178.968 0.424 179.040 145.600 ;
     RECT 179.040 0.000 180.984 145.600 ;
     RECT 180.984 0.424 181.056 145.600 ;
     RECT 181.056 0.000 182.952 145.600 ;
     RECT 182.952 0.424 183.024 145.600 ;
     RECT 183.024 0.000 184.968 145.600 ;
     RECT 184.968 0.424 185.040 145.600 ;
     RECT 185.040 0.000 208.000 145.600 ;
    LAYER M6 ;
     RECT 0.000 145.600 124.800 291.200 ;
     RECT 0.000 0.000 208.000 145.600 ;
    LAYER M7 ;
     RECT 0.000 145.600 124.800 291.200 ;
     RECT 0.000 0.000 208.000 145.600 ;
    LAYER M8 ;
     RECT 0.000 145.600 124.800 291.200 ;
     RECT 0.000 0.000 208.000 145.600 ;
    LAYER M9 ;
     RECT 0.000 0.000 1.700 145.600 ;
     RECT 0.000 145.600 1.700 291.200 ;
     RECT 1.700 0.000 3.380 0.491 ;
     RECT 1.700 290.569 3.380 291.200 ;
     RECT 3.380 0.000 3.700 145.600 ;
     RECT 3.380 145.600 3.700 291.200 ;
     RECT 3.700 0.000 5.380 0.491 ;
     RECT 3.700 290.569 5.380 291.200 ;
     RECT 5.380 0.000 23.300 145.600 ;
     RECT 5.380 145.600 23.300 291.200 ;
     RECT 23.300 0.000 24.980 0.491 ;
     RECT 23.300 290.569 24.980 291.200 ;
     RECT 24.980 0.000 25.300 145.600 ;
     RECT 24.980 145.600 25.300 291.200 ;
     RECT 25.300 0.000 26.980 0.491 ;
     RECT 25.300 290.569 26.980 291.200 ;
     RECT 26.980 0.000 44.900 145.600 ;
     RECT 26.980 145.600 44.900 291.200 ;
     RECT 44.900 0.000 46.580 0.491 ;
     RECT 44.900 290.569 46.580 291.200 ;
     RECT 46.580 0.000 46.900 145.600 ;
     RECT 46.580 145.600 46.900 291.200 ;
     RECT 46.900 0.000 48.580 0.491 ;
     RECT 46.900 290.569 48.580 291.200 ;
     RECT 48.580 0.000 66.500 145.600 ;
     RECT 48.580 145.600 66.500 291.200 ;
     RECT 66.500 0.000 68.180 0.491 ;
     RECT 66.500 290.569 68.180 291.200 ;
     RECT 68.180 0.000 68.500 145.600 ;
     RECT 68.180 145.600 68.500 291.200 ;
     RECT 68.500 0.000 70.180 0.491 ;
     RECT 68.500 290.569 70.180 291.200 ;
     RECT 70.180 0.000 88.100 145.600 ;
     RECT 70.180 145.600 88.100 291.200 ;
     RECT 88.100 0.000 89.780 0.491 ;
     RECT 88.100 290.569 89.780 291.200 ;
     RECT 89.780 0.000 90.100 145.600 ;
     RECT 89.780 145.600 90.100 291.200 ;
     RECT 90.100 0.000 91.780 0.491 ;
     RECT 90.100 290.569 91.780 291.200 ;
     RECT 91.780 0.000 109.700 145.600 ;
     RECT 91.780 145.600 109.700 291.200 ;
     RECT 109.700 0.000 111.380 0.491 ;
     RECT 109.700 290.569 111.380 291.200 ;
     RECT 111.380 0.000 111.700 145.600 ;
     RECT 111.380 145.600 111.700 291.200 ;
     RECT 111.700 0.000 113.380 0.491 ;
     RECT 111.700 290.569 113.380 291.200 ;
     RECT 113.380 145.600 124.800 291.200 ;
     RECT 113.380 0.000 131.300 145.600 ;
     RECT 131.300 0.000 132.980 0.491 ;
     RECT 131.300 144.640 132.980 145.600 ;
     RECT 132.980 0.000 133.300 145.600 ;
     RECT 133.300 0.000 134.980 0.491 ;
     RECT 133.300 144.640 134.980 145.600 ;
     RECT 134.980 0.000 152.900 145.600 ;
     RECT 152.900 0.000 154.580 0.491 ;
     RECT 152.900 144.640 154.580 145.600 ;
     RECT 154.580 0.000 154.900 145.600 ;
     RECT 154.900 0.000 156.580 0.491 ;
     RECT 154.900 144.640 156.580 145.600 ;
     RECT 156.580 0.000 174.500 145.600 ;
     RECT 174.500 0.000 176.180 0.491 ;
     RECT 174.500 144.640 176.180 145.600 ;
     RECT 176.180 0.000 176.500 145.600 ;
     RECT 176.500 0.000 178.180 0.491 ;
     RECT 176.500 144.640 178.180 145.600 ;
     RECT 178.180 0.000 196.100 145.600 ;
     RECT 196.100 0.000 197.780 0.491 ;
     RECT 196.100 144.640 197.780 145.600 ;
     RECT 197.780 0.000 198.100 145.600 ;
     RECT 198.100 0.000 199.780 0.491 ;
     RECT 198.100 144.640 199.780 145.600 ;
     RECT 199.780 0.000 208.000 145.600 ;
  END
END iqmc
END LIBRARY
