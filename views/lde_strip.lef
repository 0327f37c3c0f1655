VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lde_strip
  FOREIGN lde_strip 0 0 ;
  CLASS BLOCK ;
  SIZE 92.016 BY 95.04 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.2 0.192 49.224 ;
    END
  END clk
  PIN dec_col[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.104 0 43.128 0.192 ;
    END
  END dec_col[0]
  PIN dec_col[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.248 0 43.272 0.192 ;
    END
  END dec_col[1]
  PIN dec_col[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.392 0 43.416 0.192 ;
    END
  END dec_col[2]
  PIN dec_level[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.536 0 43.56 0.192 ;
    END
  END dec_level[0]
  PIN dec_level[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.68 0 43.704 0.192 ;
    END
  END dec_level[1]
  PIN dec_level[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.824 0 43.848 0.192 ;
    END
  END dec_level[2]
  PIN dec_level[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.968 0 43.992 0.192 ;
    END
  END dec_level[3]
  PIN dec_level[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.112 0 44.136 0.192 ;
    END
  END dec_level[4]
  PIN dec_level[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.256 0 44.28 0.192 ;
    END
  END dec_level[5]
  PIN dec_row[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.384 0 42.408 0.192 ;
    END
  END dec_row[0]
  PIN dec_row[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.528 0 42.552 0.192 ;
    END
  END dec_row[1]
  PIN dec_row[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.672 0 42.696 0.192 ;
    END
  END dec_row[2]
  PIN dec_row[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.816 0 42.84 0.192 ;
    END
  END dec_row[3]
  PIN dec_row[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.96 0 42.984 0.192 ;
    END
  END dec_row[4]
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.24 0 42.264 0.192 ;
    END
  END dec_valid
  PIN pix_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.128 0.192 40.152 ;
    END
  END pix_data[0]
  PIN pix_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.568 0.192 41.592 ;
    END
  END pix_data[10]
  PIN pix_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.712 0.192 41.736 ;
    END
  END pix_data[11]
  PIN pix_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.856 0.192 41.88 ;
    END
  END pix_data[12]
  PIN pix_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42 0.192 42.024 ;
    END
  END pix_data[13]
  PIN pix_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.144 0.192 42.168 ;
    END
  END pix_data[14]
  PIN pix_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.288 0.192 42.312 ;
    END
  END pix_data[15]
  PIN pix_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.432 0.192 42.456 ;
    END
  END pix_data[16]
  PIN pix_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.576 0.192 42.6 ;
    END
  END pix_data[17]
  PIN pix_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.72 0.192 42.744 ;
    END
  END pix_data[18]
  PIN pix_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.864 0.192 42.888 ;
    END
  END pix_data[19]
  PIN pix_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.272 0.192 40.296 ;
    END
  END pix_data[1]
  PIN pix_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.008 0.192 43.032 ;
    END
  END pix_data[20]
  PIN pix_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.152 0.192 43.176 ;
    END
  END pix_data[21]
  PIN pix_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.296 0.192 43.32 ;
    END
  END pix_data[22]
  PIN pix_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.44 0.192 43.464 ;
    END
  END pix_data[23]
  PIN pix_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.584 0.192 43.608 ;
    END
  END pix_data[24]
  PIN pix_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.728 0.192 43.752 ;
    END
  END pix_data[25]
  PIN pix_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.872 0.192 43.896 ;
    END
  END pix_data[26]
  PIN pix_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.016 0.192 44.04 ;
    END
  END pix_data[27]
  PIN pix_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.16 0.192 44.184 ;
    END
  END pix_data[28]
  PIN pix_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.304 0.192 44.328 ;
    END
  END pix_data[29]
  PIN pix_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.416 0.192 40.44 ;
    END
  END pix_data[2]
  PIN pix_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.448 0.192 44.472 ;
    END
  END pix_data[30]
  PIN pix_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.592 0.192 44.616 ;
    END
  END pix_data[31]
  PIN pix_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.736 0.192 44.76 ;
    END
  END pix_data[32]
  PIN pix_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.88 0.192 44.904 ;
    END
  END pix_data[33]
  PIN pix_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.024 0.192 45.048 ;
    END
  END pix_data[34]
  PIN pix_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.168 0.192 45.192 ;
    END
  END pix_data[35]
  PIN pix_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.312 0.192 45.336 ;
    END
  END pix_data[36]
  PIN pix_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.456 0.192 45.48 ;
    END
  END pix_data[37]
  PIN pix_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.6 0.192 45.624 ;
    END
  END pix_data[38]
  PIN pix_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.744 0.192 45.768 ;
    END
  END pix_data[39]
  PIN pix_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.56 0.192 40.584 ;
    END
  END pix_data[3]
  PIN pix_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.888 0.192 45.912 ;
    END
  END pix_data[40]
  PIN pix_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.032 0.192 46.056 ;
    END
  END pix_data[41]
  PIN pix_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.176 0.192 46.2 ;
    END
  END pix_data[42]
  PIN pix_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.32 0.192 46.344 ;
    END
  END pix_data[43]
  PIN pix_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.464 0.192 46.488 ;
    END
  END pix_data[44]
  PIN pix_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.608 0.192 46.632 ;
    END
  END pix_data[45]
  PIN pix_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.752 0.192 46.776 ;
    END
  END pix_data[46]
  PIN pix_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 46.896 0.192 46.92 ;
    END
  END pix_data[47]
  PIN pix_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.04 0.192 47.064 ;
    END
  END pix_data[48]
  PIN pix_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.184 0.192 47.208 ;
    END
  END pix_data[49]
  PIN pix_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.704 0.192 40.728 ;
    END
  END pix_data[4]
  PIN pix_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.328 0.192 47.352 ;
    END
  END pix_data[50]
  PIN pix_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.472 0.192 47.496 ;
    END
  END pix_data[51]
  PIN pix_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.616 0.192 47.64 ;
    END
  END pix_data[52]
  PIN pix_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.76 0.192 47.784 ;
    END
  END pix_data[53]
  PIN pix_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.904 0.192 47.928 ;
    END
  END pix_data[54]
  PIN pix_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.048 0.192 48.072 ;
    END
  END pix_data[55]
  PIN pix_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.192 0.192 48.216 ;
    END
  END pix_data[56]
  PIN pix_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.336 0.192 48.36 ;
    END
  END pix_data[57]
  PIN pix_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.48 0.192 48.504 ;
    END
  END pix_data[58]
  PIN pix_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.624 0.192 48.648 ;
    END
  END pix_data[59]
  PIN pix_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.848 0.192 40.872 ;
    END
  END pix_data[5]
  PIN pix_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.768 0.192 48.792 ;
    END
  END pix_data[60]
  PIN pix_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.912 0.192 48.936 ;
    END
  END pix_data[61]
  PIN pix_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 40.992 0.192 41.016 ;
    END
  END pix_data[6]
  PIN pix_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.136 0.192 41.16 ;
    END
  END pix_data[7]
  PIN pix_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.28 0.192 41.304 ;
    END
  END pix_data[8]
  PIN pix_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.424 0.192 41.448 ;
    END
  END pix_data[9]
  PIN pix_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.056 0.192 49.08 ;
    END
  END pix_valid
  PIN reg_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.776 0.192 49.8 ;
    END
  END reg_addr[0]
  PIN reg_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.92 0.192 49.944 ;
    END
  END reg_addr[1]
  PIN reg_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.064 0.192 50.088 ;
    END
  END reg_addr[2]
  PIN reg_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.208 0.192 50.232 ;
    END
  END reg_addr[3]
  PIN reg_addr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.352 0.192 50.376 ;
    END
  END reg_addr[4]
  PIN reg_addr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.496 0.192 50.52 ;
    END
  END reg_addr[5]
  PIN reg_addr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.64 0.192 50.664 ;
    END
  END reg_addr[6]
  PIN reg_addr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.784 0.192 50.808 ;
    END
  END reg_addr[7]
  PIN reg_rdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.4 0 44.424 0.192 ;
    END
  END reg_rdata[0]
  PIN reg_rdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.84 0 45.864 0.192 ;
    END
  END reg_rdata[10]
  PIN reg_rdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.984 0 46.008 0.192 ;
    END
  END reg_rdata[11]
  PIN reg_rdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.128 0 46.152 0.192 ;
    END
  END reg_rdata[12]
  PIN reg_rdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.272 0 46.296 0.192 ;
    END
  END reg_rdata[13]
  PIN reg_rdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.416 0 46.44 0.192 ;
    END
  END reg_rdata[14]
  PIN reg_rdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.56 0 46.584 0.192 ;
    END
  END reg_rdata[15]
  PIN reg_rdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.704 0 46.728 0.192 ;
    END
  END reg_rdata[16]
  PIN reg_rdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.848 0 46.872 0.192 ;
    END
  END reg_rdata[17]
  PIN reg_rdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.992 0 47.016 0.192 ;
    END
  END reg_rdata[18]
  PIN reg_rdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.136 0 47.16 0.192 ;
    END
  END reg_rdata[19]
  PIN reg_rdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.544 0 44.568 0.192 ;
    END
  END reg_rdata[1]
  PIN reg_rdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.28 0 47.304 0.192 ;
    END
  END reg_rdata[20]
  PIN reg_rdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.424 0 47.448 0.192 ;
    END
  END reg_rdata[21]
  PIN reg_rdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.568 0 47.592 0.192 ;
    END
  END reg_rdata[22]
  PIN reg_rdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.712 0 47.736 0.192 ;
    END
  END reg_rdata[23]
  PIN reg_rdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.856 0 47.88 0.192 ;
    END
  END reg_rdata[24]
  PIN reg_rdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48 0 48.024 0.192 ;
    END
  END reg_rdata[25]
  PIN reg_rdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.144 0 48.168 0.192 ;
    END
  END reg_rdata[26]
  PIN reg_rdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.288 0 48.312 0.192 ;
    END
  END reg_rdata[27]
  PIN reg_rdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.432 0 48.456 0.192 ;
    END
  END reg_rdata[28]
  PIN reg_rdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.576 0 48.6 0.192 ;
    END
  END reg_rdata[29]
  PIN reg_rdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.688 0 44.712 0.192 ;
    END
  END reg_rdata[2]
  PIN reg_rdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.72 0 48.744 0.192 ;
    END
  END reg_rdata[30]
  PIN reg_rdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.864 0 48.888 0.192 ;
    END
  END reg_rdata[31]
  PIN reg_rdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.832 0 44.856 0.192 ;
    END
  END reg_rdata[3]
  PIN reg_rdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.976 0 45 0.192 ;
    END
  END reg_rdata[4]
  PIN reg_rdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.12 0 45.144 0.192 ;
    END
  END reg_rdata[5]
  PIN reg_rdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.264 0 45.288 0.192 ;
    END
  END reg_rdata[6]
  PIN reg_rdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.408 0 45.432 0.192 ;
    END
  END reg_rdata[7]
  PIN reg_rdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.552 0 45.576 0.192 ;
    END
  END reg_rdata[8]
  PIN reg_rdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.696 0 45.72 0.192 ;
    END
  END reg_rdata[9]
  PIN reg_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.488 0.192 49.512 ;
    END
  END reg_valid
  PIN reg_wdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.928 0.192 50.952 ;
    END
  END reg_wdata[0]
  PIN reg_wdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.368 0.192 52.392 ;
    END
  END reg_wdata[10]
  PIN reg_wdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.512 0.192 52.536 ;
    END
  END reg_wdata[11]
  PIN reg_wdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.656 0.192 52.68 ;
    END
  END reg_wdata[12]
  PIN reg_wdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.8 0.192 52.824 ;
    END
  END reg_wdata[13]
  PIN reg_wdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.944 0.192 52.968 ;
    END
  END reg_wdata[14]
  PIN reg_wdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.088 0.192 53.112 ;
    END
  END reg_wdata[15]
  PIN reg_wdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.232 0.192 53.256 ;
    END
  END reg_wdata[16]
  PIN reg_wdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.376 0.192 53.4 ;
    END
  END reg_wdata[17]
  PIN reg_wdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.52 0.192 53.544 ;
    END
  END reg_wdata[18]
  PIN reg_wdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.664 0.192 53.688 ;
    END
  END reg_wdata[19]
  PIN reg_wdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.072 0.192 51.096 ;
    END
  END reg_wdata[1]
  PIN reg_wdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.808 0.192 53.832 ;
    END
  END reg_wdata[20]
  PIN reg_wdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.952 0.192 53.976 ;
    END
  END reg_wdata[21]
  PIN reg_wdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.096 0.192 54.12 ;
    END
  END reg_wdata[22]
  PIN reg_wdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.24 0.192 54.264 ;
    END
  END reg_wdata[23]
  PIN reg_wdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.384 0.192 54.408 ;
    END
  END reg_wdata[24]
  PIN reg_wdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.528 0.192 54.552 ;
    END
  END reg_wdata[25]
  PIN reg_wdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.672 0.192 54.696 ;
    END
  END reg_wdata[26]
  PIN reg_wdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.816 0.192 54.84 ;
    END
  END reg_wdata[27]
  PIN reg_wdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.96 0.192 54.984 ;
    END
  END reg_wdata[28]
  PIN reg_wdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.104 0.192 55.128 ;
    END
  END reg_wdata[29]
  PIN reg_wdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.216 0.192 51.24 ;
    END
  END reg_wdata[2]
  PIN reg_wdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.248 0.192 55.272 ;
    END
  END reg_wdata[30]
  PIN reg_wdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.392 0.192 55.416 ;
    END
  END reg_wdata[31]
  PIN reg_wdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.36 0.192 51.384 ;
    END
  END reg_wdata[3]
  PIN reg_wdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.504 0.192 51.528 ;
    END
  END reg_wdata[4]
  PIN reg_wdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.648 0.192 51.672 ;
    END
  END reg_wdata[5]
  PIN reg_wdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.792 0.192 51.816 ;
    END
  END reg_wdata[6]
  PIN reg_wdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.936 0.192 51.96 ;
    END
  END reg_wdata[7]
  PIN reg_wdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.08 0.192 52.104 ;
    END
  END reg_wdata[8]
  PIN reg_wdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.224 0.192 52.248 ;
    END
  END reg_wdata[9]
  PIN reg_write
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.632 0.192 49.656 ;
    END
  END reg_write
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.344 0.192 49.368 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.536 0.192 55.56 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.68 0.192 55.704 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.824 0.192 55.848 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.968 0.192 55.992 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.112 0.192 56.136 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.008 0 49.032 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.152 0 49.176 0.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.296 0 49.32 0.192 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.44 0 49.464 0.192 ;
    END
  END scan_out[3]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  89.664 0.261 89.88 94.779 ;
        RECT  86.784 0.261 87 94.779 ;
        RECT  83.904 0.261 84.12 94.779 ;
        RECT  81.024 0.261 81.24 94.779 ;
        RECT  78.144 0.258 78.36 94.782 ;
        RECT  75.264 0.258 75.48 94.782 ;
        RECT  72.384 0.258 72.6 94.782 ;
        RECT  69.504 0.258 69.72 94.782 ;
        RECT  66.624 0.258 66.84 94.782 ;
        RECT  63.744 0.258 63.96 94.782 ;
        RECT  60.864 0.258 61.08 94.782 ;
        RECT  57.984 0.258 58.2 94.782 ;
        RECT  55.104 0.258 55.32 94.782 ;
        RECT  52.224 0.258 52.44 94.782 ;
        RECT  49.344 0.258 49.56 94.782 ;
        RECT  46.464 0.258 46.68 94.782 ;
        RECT  43.584 0.258 43.8 94.782 ;
        RECT  40.704 0.258 40.92 94.782 ;
        RECT  37.824 0.258 38.04 94.782 ;
        RECT  34.944 0.258 35.16 94.782 ;
        RECT  32.064 0.258 32.28 94.782 ;
        RECT  29.184 0.258 29.4 94.782 ;
        RECT  26.304 0.258 26.52 94.782 ;
        RECT  23.424 0.258 23.64 94.782 ;
        RECT  20.544 0.258 20.76 94.782 ;
        RECT  17.664 0.258 17.88 94.782 ;
        RECT  14.784 0.258 15 94.782 ;
        RECT  11.904 0.258 12.12 94.782 ;
        RECT  9.024 0.261 9.24 94.779 ;
        RECT  6.144 0.261 6.36 94.779 ;
        RECT  3.264 0.261 3.48 94.779 ;
        RECT  0.384 0.261 0.6 94.779 ;
      LAYER M2 ;
        RECT  91.998 58.041 92.016 58.059 ;
        RECT  0 58.041 0.018 58.059 ;
        RECT  91.998 57.501 92.016 57.519 ;
        RECT  0 57.501 0.018 57.519 ;
        RECT  91.998 56.961 92.016 56.979 ;
        RECT  0 56.961 0.018 56.979 ;
        RECT  91.998 56.421 92.016 56.439 ;
        RECT  0 56.421 0.018 56.439 ;
        RECT  91.998 55.881 92.016 55.899 ;
        RECT  0 55.881 0.018 55.899 ;
        RECT  91.998 55.341 92.016 55.359 ;
        RECT  0 55.341 0.018 55.359 ;
        RECT  91.998 54.801 92.016 54.819 ;
        RECT  0 54.801 0.018 54.819 ;
        RECT  91.998 54.261 92.016 54.279 ;
        RECT  0 54.261 0.018 54.279 ;
        RECT  91.998 53.721 92.016 53.739 ;
        RECT  0 53.721 0.018 53.739 ;
        RECT  91.998 53.181 92.016 53.199 ;
        RECT  0 53.181 0.018 53.199 ;
        RECT  91.998 52.641 92.016 52.659 ;
        RECT  0 52.641 0.018 52.659 ;
        RECT  91.998 52.101 92.016 52.119 ;
        RECT  0 52.101 0.018 52.119 ;
        RECT  91.998 51.561 92.016 51.579 ;
        RECT  0 51.561 0.018 51.579 ;
        RECT  91.998 51.021 92.016 51.039 ;
        RECT  0 51.021 0.018 51.039 ;
        RECT  91.998 50.481 92.016 50.499 ;
        RECT  0 50.481 0.018 50.499 ;
        RECT  91.998 49.941 92.016 49.959 ;
        RECT  0 49.941 0.018 49.959 ;
        RECT  91.998 49.401 92.016 49.419 ;
        RECT  0 49.401 0.018 49.419 ;
        RECT  91.998 48.861 92.016 48.879 ;
        RECT  0 48.861 0.018 48.879 ;
        RECT  91.998 48.321 92.016 48.339 ;
        RECT  0 48.321 0.018 48.339 ;
        RECT  91.998 47.781 92.016 47.799 ;
        RECT  0 47.781 0.018 47.799 ;
        RECT  91.998 47.241 92.016 47.259 ;
        RECT  0 47.241 0.018 47.259 ;
        RECT  91.998 46.701 92.016 46.719 ;
        RECT  0 46.701 0.018 46.719 ;
        RECT  91.998 46.161 92.016 46.179 ;
        RECT  0 46.161 0.018 46.179 ;
        RECT  91.998 45.621 92.016 45.639 ;
        RECT  0 45.621 0.018 45.639 ;
        RECT  91.998 45.081 92.016 45.099 ;
        RECT  0 45.081 0.018 45.099 ;
        RECT  91.998 44.541 92.016 44.559 ;
        RECT  0 44.541 0.018 44.559 ;
        RECT  91.998 44.001 92.016 44.019 ;
        RECT  0 44.001 0.018 44.019 ;
        RECT  91.998 43.461 92.016 43.479 ;
        RECT  0 43.461 0.018 43.479 ;
        RECT  91.998 42.921 92.016 42.939 ;
        RECT  0 42.921 0.018 42.939 ;
        RECT  91.998 42.381 92.016 42.399 ;
        RECT  0 42.381 0.018 42.399 ;
        RECT  91.998 41.841 92.016 41.859 ;
        RECT  0 41.841 0.018 41.859 ;
        RECT  91.998 41.301 92.016 41.319 ;
        RECT  0 41.301 0.018 41.319 ;
        RECT  91.998 40.761 92.016 40.779 ;
        RECT  0 40.761 0.018 40.779 ;
        RECT  91.998 40.221 92.016 40.239 ;
        RECT  0 40.221 0.018 40.239 ;
        RECT  91.998 39.681 92.016 39.699 ;
        RECT  0 39.681 0.018 39.699 ;
        RECT  91.998 39.141 92.016 39.159 ;
        RECT  0 39.141 0.018 39.159 ;
        RECT  91.998 38.601 92.016 38.619 ;
        RECT  0 38.601 0.018 38.619 ;
        RECT  91.998 38.061 92.016 38.079 ;
        RECT  0 38.061 0.018 38.079 ;
      LAYER M1 ;
        RECT  91.998 58.041 92.016 58.059 ;
        RECT  0 58.041 0.018 58.059 ;
        RECT  91.998 57.501 92.016 57.519 ;
        RECT  0 57.501 0.018 57.519 ;
        RECT  91.998 56.961 92.016 56.979 ;
        RECT  0 56.961 0.018 56.979 ;
        RECT  91.998 56.421 92.016 56.439 ;
        RECT  0 56.421 0.018 56.439 ;
        RECT  91.998 55.881 92.016 55.899 ;
        RECT  0 55.881 0.018 55.899 ;
        RECT  91.998 55.341 92.016 55.359 ;
        RECT  0 55.341 0.018 55.359 ;
        RECT  91.998 54.801 92.016 54.819 ;
        RECT  0 54.801 0.018 54.819 ;
        RECT  91.998 54.261 92.016 54.279 ;
        RECT  0 54.261 0.018 54.279 ;
        RECT  91.998 53.721 92.016 53.739 ;
        RECT  0 53.721 0.018 53.739 ;
        RECT  91.998 53.181 92.016 53.199 ;
        RECT  0 53.181 0.018 53.199 ;
        RECT  91.998 52.641 92.016 52.659 ;
        RECT  0 52.641 0.018 52.659 ;
        RECT  91.998 52.101 92.016 52.119 ;
        RECT  0 52.101 0.018 52.119 ;
        RECT  91.998 51.561 92.016 51.579 ;
        RECT  0 51.561 0.018 51.579 ;
        RECT  91.998 51.021 92.016 51.039 ;
        RECT  0 51.021 0.018 51.039 ;
        RECT  91.998 50.481 92.016 50.499 ;
        RECT  0 50.481 0.018 50.499 ;
        RECT  91.998 49.941 92.016 49.959 ;
        RECT  0 49.941 0.018 49.959 ;
        RECT  91.998 49.401 92.016 49.419 ;
        RECT  0 49.401 0.018 49.419 ;
        RECT  91.998 48.861 92.016 48.879 ;
        RECT  0 48.861 0.018 48.879 ;
        RECT  91.998 48.321 92.016 48.339 ;
        RECT  0 48.321 0.018 48.339 ;
        RECT  91.998 47.781 92.016 47.799 ;
        RECT  0 47.781 0.018 47.799 ;
        RECT  91.998 47.241 92.016 47.259 ;
        RECT  0 47.241 0.018 47.259 ;
        RECT  91.998 46.701 92.016 46.719 ;
        RECT  0 46.701 0.018 46.719 ;
        RECT  91.998 46.161 92.016 46.179 ;
        RECT  0 46.161 0.018 46.179 ;
        RECT  91.998 45.621 92.016 45.639 ;
        RECT  0 45.621 0.018 45.639 ;
        RECT  91.998 45.081 92.016 45.099 ;
        RECT  0 45.081 0.018 45.099 ;
        RECT  91.998 44.541 92.016 44.559 ;
        RECT  0 44.541 0.018 44.559 ;
        RECT  91.998 44.001 92.016 44.019 ;
        RECT  0 44.001 0.018 44.019 ;
        RECT  91.998 43.461 92.016 43.479 ;
        RECT  0 43.461 0.018 43.479 ;
        RECT  91.998 42.921 92.016 42.939 ;
        RECT  0 42.921 0.018 42.939 ;
        RECT  91.998 42.381 92.016 42.399 ;
        RECT  0 42.381 0.018 42.399 ;
        RECT  91.998 41.841 92.016 41.859 ;
        RECT  0 41.841 0.018 41.859 ;
        RECT  91.998 41.301 92.016 41.319 ;
        RECT  0 41.301 0.018 41.319 ;
        RECT  91.998 40.761 92.016 40.779 ;
        RECT  0 40.761 0.018 40.779 ;
        RECT  91.998 40.221 92.016 40.239 ;
        RECT  0 40.221 0.018 40.239 ;
        RECT  91.998 39.681 92.016 39.699 ;
        RECT  0 39.681 0.018 39.699 ;
        RECT  91.998 39.141 92.016 39.159 ;
        RECT  0 39.141 0.018 39.159 ;
        RECT  91.998 38.601 92.016 38.619 ;
        RECT  0 38.601 0.018 38.619 ;
        RECT  91.998 38.061 92.016 38.079 ;
        RECT  0 38.061 0.018 38.079 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  91.104 0.261 91.32 94.779 ;
        RECT  88.224 0.261 88.44 94.779 ;
        RECT  85.344 0.261 85.56 94.779 ;
        RECT  82.464 0.261 82.68 94.779 ;
        RECT  79.584 0.261 79.8 94.779 ;
        RECT  76.704 0.261 76.92 94.779 ;
        RECT  73.824 0.261 74.04 94.779 ;
        RECT  70.944 0.261 71.16 94.779 ;
        RECT  68.064 0.261 68.28 94.779 ;
        RECT  65.184 0.261 65.4 94.779 ;
        RECT  62.304 0.261 62.52 94.779 ;
        RECT  59.424 0.261 59.64 94.779 ;
        RECT  56.544 0.261 56.76 94.779 ;
        RECT  53.664 0.261 53.88 94.779 ;
        RECT  50.784 0.261 51 94.779 ;
        RECT  47.904 0.264 48.12 94.779 ;
        RECT  45.024 0.264 45.24 94.779 ;
        RECT  42.144 0.264 42.36 94.779 ;
        RECT  39.264 0.261 39.48 94.779 ;
        RECT  36.384 0.261 36.6 94.779 ;
        RECT  33.504 0.261 33.72 94.779 ;
        RECT  30.624 0.261 30.84 94.779 ;
        RECT  27.744 0.261 27.96 94.779 ;
        RECT  24.864 0.261 25.08 94.779 ;
        RECT  21.984 0.261 22.2 94.779 ;
        RECT  19.104 0.261 19.32 94.779 ;
        RECT  16.224 0.261 16.44 94.779 ;
        RECT  13.344 0.261 13.56 94.779 ;
        RECT  10.464 0.261 10.68 94.779 ;
        RECT  7.584 0.261 7.8 94.779 ;
        RECT  4.704 0.261 4.92 94.779 ;
        RECT  1.824 0.261 2.04 94.779 ;
      LAYER M2 ;
        RECT  91.998 58.311 92.016 58.329 ;
        RECT  0 58.311 0.018 58.329 ;
        RECT  91.998 57.771 92.016 57.789 ;
        RECT  0 57.771 0.018 57.789 ;
        RECT  91.998 57.231 92.016 57.249 ;
        RECT  0 57.231 0.018 57.249 ;
        RECT  91.998 56.691 92.016 56.709 ;
        RECT  0 56.691 0.018 56.709 ;
        RECT  91.998 56.151 92.016 56.169 ;
        RECT  0 56.151 0.018 56.169 ;
        RECT  91.998 55.611 92.016 55.629 ;
        RECT  0 55.611 0.018 55.629 ;
        RECT  91.998 55.071 92.016 55.089 ;
        RECT  0 55.071 0.018 55.089 ;
        RECT  91.998 54.531 92.016 54.549 ;
        RECT  0 54.531 0.018 54.549 ;
        RECT  91.998 53.991 92.016 54.009 ;
        RECT  0 53.991 0.018 54.009 ;
        RECT  91.998 53.451 92.016 53.469 ;
        RECT  0 53.451 0.018 53.469 ;
        RECT  91.998 52.911 92.016 52.929 ;
        RECT  0 52.911 0.018 52.929 ;
        RECT  91.998 52.371 92.016 52.389 ;
        RECT  0 52.371 0.018 52.389 ;
        RECT  91.998 51.831 92.016 51.849 ;
        RECT  0 51.831 0.018 51.849 ;
        RECT  91.998 51.291 92.016 51.309 ;
        RECT  0 51.291 0.018 51.309 ;
        RECT  91.998 50.751 92.016 50.769 ;
        RECT  0 50.751 0.018 50.769 ;
        RECT  91.998 50.211 92.016 50.229 ;
        RECT  0 50.211 0.018 50.229 ;
        RECT  91.998 49.671 92.016 49.689 ;
        RECT  0 49.671 0.018 49.689 ;
        RECT  91.998 49.131 92.016 49.149 ;
        RECT  0 49.131 0.018 49.149 ;
        RECT  91.998 48.591 92.016 48.609 ;
        RECT  0 48.591 0.018 48.609 ;
        RECT  91.998 48.051 92.016 48.069 ;
        RECT  0 48.051 0.018 48.069 ;
        RECT  91.998 47.511 92.016 47.529 ;
        RECT  0 47.511 0.018 47.529 ;
        RECT  91.998 46.971 92.016 46.989 ;
        RECT  0 46.971 0.018 46.989 ;
        RECT  91.998 46.431 92.016 46.449 ;
        RECT  0 46.431 0.018 46.449 ;
        RECT  91.998 45.891 92.016 45.909 ;
        RECT  0 45.891 0.018 45.909 ;
        RECT  91.998 45.351 92.016 45.369 ;
        RECT  0 45.351 0.018 45.369 ;
        RECT  91.998 44.811 92.016 44.829 ;
        RECT  0 44.811 0.018 44.829 ;
        RECT  91.998 44.271 92.016 44.289 ;
        RECT  0 44.271 0.018 44.289 ;
        RECT  91.998 43.731 92.016 43.749 ;
        RECT  0 43.731 0.018 43.749 ;
        RECT  91.998 43.191 92.016 43.209 ;
        RECT  0 43.191 0.018 43.209 ;
        RECT  91.998 42.651 92.016 42.669 ;
        RECT  0 42.651 0.018 42.669 ;
        RECT  91.998 42.111 92.016 42.129 ;
        RECT  0 42.111 0.018 42.129 ;
        RECT  91.998 41.571 92.016 41.589 ;
        RECT  0 41.571 0.018 41.589 ;
        RECT  91.998 41.031 92.016 41.049 ;
        RECT  0 41.031 0.018 41.049 ;
        RECT  91.998 40.491 92.016 40.509 ;
        RECT  0 40.491 0.018 40.509 ;
        RECT  91.998 39.951 92.016 39.969 ;
        RECT  0 39.951 0.018 39.969 ;
        RECT  91.998 39.411 92.016 39.429 ;
        RECT  0 39.411 0.018 39.429 ;
        RECT  91.998 38.871 92.016 38.889 ;
        RECT  0 38.871 0.018 38.889 ;
        RECT  91.998 38.331 92.016 38.349 ;
        RECT  0 38.331 0.018 38.349 ;
      LAYER M1 ;
        RECT  91.998 58.311 92.016 58.329 ;
        RECT  0 58.311 0.018 58.329 ;
        RECT  91.998 57.771 92.016 57.789 ;
        RECT  0 57.771 0.018 57.789 ;
        RECT  91.998 57.231 92.016 57.249 ;
        RECT  0 57.231 0.018 57.249 ;
        RECT  91.998 56.691 92.016 56.709 ;
        RECT  0 56.691 0.018 56.709 ;
        RECT  91.998 56.151 92.016 56.169 ;
        RECT  0 56.151 0.018 56.169 ;
        RECT  91.998 55.611 92.016 55.629 ;
        RECT  0 55.611 0.018 55.629 ;
        RECT  91.998 55.071 92.016 55.089 ;
        RECT  0 55.071 0.018 55.089 ;
        RECT  91.998 54.531 92.016 54.549 ;
        RECT  0 54.531 0.018 54.549 ;
        RECT  91.998 53.991 92.016 54.009 ;
        RECT  0 53.991 0.018 54.009 ;
        RECT  91.998 53.451 92.016 53.469 ;
        RECT  0 53.451 0.018 53.469 ;
        RECT  91.998 52.911 92.016 52.929 ;
        RECT  0 52.911 0.018 52.929 ;
        RECT  91.998 52.371 92.016 52.389 ;
        RECT  0 52.371 0.018 52.389 ;
        RECT  91.998 51.831 92.016 51.849 ;
        RECT  0 51.831 0.018 51.849 ;
        RECT  91.998 51.291 92.016 51.309 ;
        RECT  0 51.291 0.018 51.309 ;
        RECT  91.998 50.751 92.016 50.769 ;
        RECT  0 50.751 0.018 50.769 ;
        RECT  91.998 50.211 92.016 50.229 ;
        RECT  0 50.211 0.018 50.229 ;
        RECT  91.998 49.671 92.016 49.689 ;
        RECT  0 49.671 0.018 49.689 ;
        RECT  91.998 49.131 92.016 49.149 ;
        RECT  0 49.131 0.018 49.149 ;
        RECT  91.998 48.591 92.016 48.609 ;
        RECT  0 48.591 0.018 48.609 ;
        RECT  91.998 48.051 92.016 48.069 ;
        RECT  0 48.051 0.018 48.069 ;
        RECT  91.998 47.511 92.016 47.529 ;
        RECT  0 47.511 0.018 47.529 ;
        RECT  91.998 46.971 92.016 46.989 ;
        RECT  0 46.971 0.018 46.989 ;
        RECT  91.998 46.431 92.016 46.449 ;
        RECT  0 46.431 0.018 46.449 ;
        RECT  91.998 45.891 92.016 45.909 ;
        RECT  0 45.891 0.018 45.909 ;
        RECT  91.998 45.351 92.016 45.369 ;
        RECT  0 45.351 0.018 45.369 ;
        RECT  91.998 44.811 92.016 44.829 ;
        RECT  0 44.811 0.018 44.829 ;
        RECT  91.998 44.271 92.016 44.289 ;
        RECT  0 44.271 0.018 44.289 ;
        RECT  91.998 43.731 92.016 43.749 ;
        RECT  0 43.731 0.018 43.749 ;
        RECT  91.998 43.191 92.016 43.209 ;
        RECT  0 43.191 0.018 43.209 ;
        RECT  91.998 42.651 92.016 42.669 ;
        RECT  0 42.651 0.018 42.669 ;
        RECT  91.998 42.111 92.016 42.129 ;
        RECT  0 42.111 0.018 42.129 ;
        RECT  91.998 41.571 92.016 41.589 ;
        RECT  0 41.571 0.018 41.589 ;
        RECT  91.998 41.031 92.016 41.049 ;
        RECT  0 41.031 0.018 41.049 ;
        RECT  91.998 40.491 92.016 40.509 ;
        RECT  0 40.491 0.018 40.509 ;
        RECT  91.998 39.951 92.016 39.969 ;
        RECT  0 39.951 0.018 39.969 ;
        RECT  91.998 39.411 92.016 39.429 ;
        RECT  0 39.411 0.018 39.429 ;
        RECT  91.998 38.871 92.016 38.889 ;
        RECT  0 38.871 0.018 38.889 ;
        RECT  91.998 38.331 92.016 38.349 ;
        RECT  0 38.331 0.018 38.349 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0 0 92.016 94.829 ;
    LAYER LVTP ;
     RECT  0 0 92.016 94.829 ;
    LAYER RVTN ;
     RECT  0 0 92.016 94.829 ;
    LAYER RVTP ;
     RECT  0 0 92.016 94.829 ;
    LAYER SLVTN ;
     RECT  0 0 92.016 94.829 ;
    LAYER SLVTP ;
     RECT  0 0 92.016 94.829 ;
    LAYER M1 ;
     RECT  0 0 92.016 94.829 ;
    LAYER M2 ;
     RECT  0 0 92.016 94.829 ;
    LAYER M3 ;
     RECT  0 0 92.016 94.829 ;
    LAYER M4 ;
     RECT  0 0 92.016 94.829 ;
    LAYER M5 ;
     RECT  0 0 92.016 94.829 ;
  END
END lde_strip
END LIBRARY
