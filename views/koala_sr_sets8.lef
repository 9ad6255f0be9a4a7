VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO koala_sr
  FOREIGN koala_sr 0 0 ;
  CLASS BLOCK ;
  SIZE 203.31 BY 135.54 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  164.288 135.47 164.32 135.54 ;
    END
  END clk
  PIN in_cfg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  6.72 135.47 6.752 135.54 ;
    END
  END in_cfg
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  11.84 135.47 11.872 135.54 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  23.36 135.47 23.392 135.54 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  24.512 135.47 24.544 135.54 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  25.664 135.47 25.696 135.54 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  26.816 135.47 26.848 135.54 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  27.968 135.47 28 135.54 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  29.12 135.47 29.152 135.54 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  30.272 135.47 30.304 135.54 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  31.424 135.47 31.456 135.54 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  32.576 135.47 32.608 135.54 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  33.728 135.47 33.76 135.54 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  12.992 135.47 13.024 135.54 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  34.88 135.47 34.912 135.54 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  36.032 135.47 36.064 135.54 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  37.184 135.47 37.216 135.54 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  38.336 135.47 38.368 135.54 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  39.488 135.47 39.52 135.54 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  40.64 135.47 40.672 135.54 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  41.792 135.47 41.824 135.54 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  42.944 135.47 42.976 135.54 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  44.096 135.47 44.128 135.54 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  45.248 135.47 45.28 135.54 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  14.144 135.47 14.176 135.54 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  46.4 135.47 46.432 135.54 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  47.552 135.47 47.584 135.54 ;
    END
  END in_data[31]
  PIN in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  48.704 135.47 48.736 135.54 ;
    END
  END in_data[32]
  PIN in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  49.856 135.47 49.888 135.54 ;
    END
  END in_data[33]
  PIN in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  51.008 135.47 51.04 135.54 ;
    END
  END in_data[34]
  PIN in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  52.16 135.47 52.192 135.54 ;
    END
  END in_data[35]
  PIN in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  53.312 135.47 53.344 135.54 ;
    END
  END in_data[36]
  PIN in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  54.464 135.47 54.496 135.54 ;
    END
  END in_data[37]
  PIN in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  55.616 135.47 55.648 135.54 ;
    END
  END in_data[38]
  PIN in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  56.768 135.47 56.8 135.54 ;
    END
  END in_data[39]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  15.296 135.47 15.328 135.54 ;
    END
  END in_data[3]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  16.448 135.47 16.48 135.54 ;
    END
  END in_data[4]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  17.6 135.47 17.632 135.54 ;
    END
  END in_data[5]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  18.752 135.47 18.784 135.54 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  19.904 135.47 19.936 135.54 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  21.056 135.47 21.088 135.54 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  22.208 135.47 22.24 135.54 ;
    END
  END in_data[9]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  5.568 135.47 5.6 135.54 ;
    END
  END in_ready
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.416 135.47 4.448 135.54 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  61.888 135.47 61.92 135.54 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  73.408 135.47 73.44 135.54 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  74.56 135.47 74.592 135.54 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  75.712 135.47 75.744 135.54 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  76.864 135.47 76.896 135.54 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  78.016 135.47 78.048 135.54 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  79.168 135.47 79.2 135.54 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  80.32 135.47 80.352 135.54 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  81.472 135.47 81.504 135.54 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  82.624 135.47 82.656 135.54 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  83.776 135.47 83.808 135.54 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  63.04 135.47 63.072 135.54 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  84.928 135.47 84.96 135.54 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  86.08 135.47 86.112 135.54 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  87.232 135.47 87.264 135.54 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  88.384 135.47 88.416 135.54 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  89.536 135.47 89.568 135.54 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  90.688 135.47 90.72 135.54 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  91.84 135.47 91.872 135.54 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  92.992 135.47 93.024 135.54 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  94.144 135.47 94.176 135.54 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  95.296 135.47 95.328 135.54 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  64.192 135.47 64.224 135.54 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  96.448 135.47 96.48 135.54 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  97.6 135.47 97.632 135.54 ;
    END
  END out_data[31]
  PIN out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  98.752 135.47 98.784 135.54 ;
    END
  END out_data[32]
  PIN out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  99.904 135.47 99.936 135.54 ;
    END
  END out_data[33]
  PIN out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  101.056 135.47 101.088 135.54 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  102.208 135.47 102.24 135.54 ;
    END
  END out_data[35]
  PIN out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  103.36 135.47 103.392 135.54 ;
    END
  END out_data[36]
  PIN out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  104.512 135.47 104.544 135.54 ;
    END
  END out_data[37]
  PIN out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  105.664 135.47 105.696 135.54 ;
    END
  END out_data[38]
  PIN out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  106.816 135.47 106.848 135.54 ;
    END
  END out_data[39]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  65.344 135.47 65.376 135.54 ;
    END
  END out_data[3]
  PIN out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  107.968 135.47 108 135.54 ;
    END
  END out_data[40]
  PIN out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  109.12 135.47 109.152 135.54 ;
    END
  END out_data[41]
  PIN out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  110.272 135.47 110.304 135.54 ;
    END
  END out_data[42]
  PIN out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  111.424 135.47 111.456 135.54 ;
    END
  END out_data[43]
  PIN out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  112.576 135.47 112.608 135.54 ;
    END
  END out_data[44]
  PIN out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  113.728 135.47 113.76 135.54 ;
    END
  END out_data[45]
  PIN out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  114.88 135.47 114.912 135.54 ;
    END
  END out_data[46]
  PIN out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  116.032 135.47 116.064 135.54 ;
    END
  END out_data[47]
  PIN out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  117.184 135.47 117.216 135.54 ;
    END
  END out_data[48]
  PIN out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  118.336 135.47 118.368 135.54 ;
    END
  END out_data[49]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  66.496 135.47 66.528 135.54 ;
    END
  END out_data[4]
  PIN out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  119.488 135.47 119.52 135.54 ;
    END
  END out_data[50]
  PIN out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  120.64 135.47 120.672 135.54 ;
    END
  END out_data[51]
  PIN out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  121.792 135.47 121.824 135.54 ;
    END
  END out_data[52]
  PIN out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  122.944 135.47 122.976 135.54 ;
    END
  END out_data[53]
  PIN out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  124.096 135.47 124.128 135.54 ;
    END
  END out_data[54]
  PIN out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  125.248 135.47 125.28 135.54 ;
    END
  END out_data[55]
  PIN out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  126.4 135.47 126.432 135.54 ;
    END
  END out_data[56]
  PIN out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  127.552 135.47 127.584 135.54 ;
    END
  END out_data[57]
  PIN out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  128.704 135.47 128.736 135.54 ;
    END
  END out_data[58]
  PIN out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  129.856 135.47 129.888 135.54 ;
    END
  END out_data[59]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  67.648 135.47 67.68 135.54 ;
    END
  END out_data[5]
  PIN out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  131.008 135.47 131.04 135.54 ;
    END
  END out_data[60]
  PIN out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  132.16 135.47 132.192 135.54 ;
    END
  END out_data[61]
  PIN out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  133.312 135.47 133.344 135.54 ;
    END
  END out_data[62]
  PIN out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  134.464 135.47 134.496 135.54 ;
    END
  END out_data[63]
  PIN out_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  135.616 135.47 135.648 135.54 ;
    END
  END out_data[64]
  PIN out_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  136.768 135.47 136.8 135.54 ;
    END
  END out_data[65]
  PIN out_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  137.92 135.47 137.952 135.54 ;
    END
  END out_data[66]
  PIN out_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  139.072 135.47 139.104 135.54 ;
    END
  END out_data[67]
  PIN out_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  140.224 135.47 140.256 135.54 ;
    END
  END out_data[68]
  PIN out_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  141.376 135.47 141.408 135.54 ;
    END
  END out_data[69]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  68.8 135.47 68.832 135.54 ;
    END
  END out_data[6]
  PIN out_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  142.528 135.47 142.56 135.54 ;
    END
  END out_data[70]
  PIN out_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  143.68 135.47 143.712 135.54 ;
    END
  END out_data[71]
  PIN out_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  144.832 135.47 144.864 135.54 ;
    END
  END out_data[72]
  PIN out_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  145.984 135.47 146.016 135.54 ;
    END
  END out_data[73]
  PIN out_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  147.136 135.47 147.168 135.54 ;
    END
  END out_data[74]
  PIN out_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  148.288 135.47 148.32 135.54 ;
    END
  END out_data[75]
  PIN out_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  149.44 135.47 149.472 135.54 ;
    END
  END out_data[76]
  PIN out_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  150.592 135.47 150.624 135.54 ;
    END
  END out_data[77]
  PIN out_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  151.744 135.47 151.776 135.54 ;
    END
  END out_data[78]
  PIN out_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  152.896 135.47 152.928 135.54 ;
    END
  END out_data[79]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  69.952 135.47 69.984 135.54 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  71.104 135.47 71.136 135.54 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  72.256 135.47 72.288 135.54 ;
    END
  END out_data[9]
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  159.168 135.47 159.2 135.54 ;
    END
  END out_ready
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  158.016 135.47 158.048 135.54 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  165.44 135.47 165.472 135.54 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  166.592 135.47 166.624 135.54 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  167.744 135.47 167.776 135.54 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  179.264 135.47 179.296 135.54 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  180.416 135.47 180.448 135.54 ;
    END
  END scan_in[11]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  168.896 135.47 168.928 135.54 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  170.048 135.47 170.08 135.54 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  171.2 135.47 171.232 135.54 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  172.352 135.47 172.384 135.54 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  173.504 135.47 173.536 135.54 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  174.656 135.47 174.688 135.54 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  175.808 135.47 175.84 135.54 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  176.96 135.47 176.992 135.54 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  178.112 135.47 178.144 135.54 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  181.568 135.47 181.6 135.54 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  193.088 135.47 193.12 135.54 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  194.24 135.47 194.272 135.54 ;
    END
  END scan_out[11]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  182.72 135.47 182.752 135.54 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  183.872 135.47 183.904 135.54 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  185.024 135.47 185.056 135.54 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  186.176 135.47 186.208 135.54 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  187.328 135.47 187.36 135.54 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  188.48 135.47 188.512 135.54 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  189.632 135.47 189.664 135.54 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  190.784 135.47 190.816 135.54 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  191.936 135.47 191.968 135.54 ;
    END
  END scan_out[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  197.334 0.801 198.934 134.739 ;
        RECT  187.334 0.801 188.934 134.739 ;
        RECT  177.334 0.801 178.934 134.739 ;
        RECT  167.334 0.801 168.934 134.739 ;
        RECT  157.334 0.801 158.934 134.739 ;
        RECT  147.334 0.801 148.934 134.739 ;
        RECT  137.334 0.801 138.934 134.739 ;
        RECT  127.334 0.801 128.934 134.739 ;
        RECT  117.334 0.801 118.934 134.739 ;
        RECT  107.334 0.801 108.934 134.739 ;
        RECT  97.334 0.801 98.934 134.739 ;
        RECT  87.334 0.801 88.934 134.739 ;
        RECT  77.334 0.801 78.934 134.739 ;
        RECT  67.334 0.801 68.934 134.739 ;
        RECT  57.334 0.801 58.934 134.739 ;
        RECT  47.334 0.801 48.934 134.739 ;
        RECT  37.334 0.801 38.934 134.739 ;
        RECT  27.334 0.801 28.934 134.739 ;
        RECT  17.334 0.801 18.934 134.739 ;
        RECT  7.334 0.801 8.934 134.739 ;
      LAYER M8 ;
        RECT  1.134 127.6 202.176 129.2 ;
        RECT  1.134 116.8 202.176 118.4 ;
        RECT  1.134 106 202.176 107.6 ;
        RECT  1.134 95.2 202.176 96.8 ;
        RECT  1.134 84.4 202.176 86 ;
        RECT  1.134 73.6 202.176 75.2 ;
        RECT  1.134 62.8 202.176 64.4 ;
        RECT  1.134 52 202.176 53.6 ;
        RECT  1.134 41.2 202.176 42.8 ;
        RECT  1.134 30.4 202.176 32 ;
        RECT  1.134 19.6 202.176 21.2 ;
        RECT  1.134 8.8 202.176 10.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  192.334 0.801 193.934 134.739 ;
        RECT  182.334 0.801 183.934 134.739 ;
        RECT  172.334 0.801 173.934 134.739 ;
        RECT  162.334 0.801 163.934 134.739 ;
        RECT  152.334 0.801 153.934 134.739 ;
        RECT  142.334 0.801 143.934 134.739 ;
        RECT  132.334 0.801 133.934 134.739 ;
        RECT  122.334 0.801 123.934 134.739 ;
        RECT  112.334 0.801 113.934 134.739 ;
        RECT  102.334 0.801 103.934 134.739 ;
        RECT  92.334 0.801 93.934 134.739 ;
        RECT  82.334 0.801 83.934 134.739 ;
        RECT  72.334 0.801 73.934 134.739 ;
        RECT  62.334 0.801 63.934 134.739 ;
        RECT  52.334 0.801 53.934 134.739 ;
        RECT  42.334 0.801 43.934 134.739 ;
        RECT  32.334 0.801 33.934 134.739 ;
        RECT  22.334 0.801 23.934 134.739 ;
        RECT  12.334 0.801 13.934 134.739 ;
        RECT  2.334 0.801 3.934 134.739 ;
      LAYER M8 ;
        RECT  1.134 133 202.176 134.6 ;
        RECT  1.134 122.2 202.176 123.8 ;
        RECT  1.134 111.4 202.176 113 ;
        RECT  1.134 100.6 202.176 102.2 ;
        RECT  1.134 89.8 202.176 91.4 ;
        RECT  1.134 79 202.176 80.6 ;
        RECT  1.134 68.2 202.176 69.8 ;
        RECT  1.134 57.4 202.176 59 ;
        RECT  1.134 46.6 202.176 48.2 ;
        RECT  1.134 35.8 202.176 37.4 ;
        RECT  1.134 25 202.176 26.6 ;
        RECT  1.134 14.2 202.176 15.8 ;
        RECT  1.134 3.4 202.176 5 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 203.31 135.54 ;
    LAYER LVTP ;
     RECT  0 0 203.31 135.54 ;
    LAYER RVTN ;
     RECT  0 0 203.31 135.54 ;
    LAYER RVTP ;
     RECT  0 0 203.31 135.54 ;
    LAYER M1 ;
     RECT  0 0 203.31 135.54 ;
    LAYER M2 ;
     RECT  0 0 203.31 135.54 ;
    LAYER M3 ;
     RECT  0 0 203.31 135.54 ;
    LAYER M4 ;
     RECT  0 0 203.31 135.54 ;
    LAYER M5 ;
     RECT  0 0 203.31 135.54 ;
    LAYER M6 ;
     RECT  0 0 203.31 135.54 ;
    LAYER M7 ;
     RECT  0 0 203.31 135.54 ;
    LAYER M8 ;
     RECT  0 0 203.31 135.54 ;
    LAYER M9 ;
     RECT  0 0 203.31 135.54 ;
  END
END koala_sr
END LIBRARY
