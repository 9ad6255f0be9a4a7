VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO koala_sr
  FOREIGN koala_sr 0 0 ;
  CLASS BLOCK ;
  SIZE 227.61 BY 151.74 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  182.272 151.67 182.304 151.74 ;
    END
  END clk
  PIN in_cfg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  9.472 151.67 9.504 151.74 ;
    END
  END in_cfg
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  14.592 151.67 14.624 151.74 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  27.392 151.67 27.424 151.74 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  28.672 151.67 28.704 151.74 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  29.952 151.67 29.984 151.74 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  31.232 151.67 31.264 151.74 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  32.512 151.67 32.544 151.74 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  33.792 151.67 33.824 151.74 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  35.072 151.67 35.104 151.74 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  36.352 151.67 36.384 151.74 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  37.632 151.67 37.664 151.74 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  38.912 151.67 38.944 151.74 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  15.872 151.67 15.904 151.74 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  40.192 151.67 40.224 151.74 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  41.472 151.67 41.504 151.74 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  42.752 151.67 42.784 151.74 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  44.032 151.67 44.064 151.74 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  45.312 151.67 45.344 151.74 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  46.592 151.67 46.624 151.74 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  47.872 151.67 47.904 151.74 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  49.152 151.67 49.184 151.74 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  50.432 151.67 50.464 151.74 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  51.712 151.67 51.744 151.74 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  17.152 151.67 17.184 151.74 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  52.992 151.67 53.024 151.74 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  54.272 151.67 54.304 151.74 ;
    END
  END in_data[31]
  PIN in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  55.552 151.67 55.584 151.74 ;
    END
  END in_data[32]
  PIN in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  56.832 151.67 56.864 151.74 ;
    END
  END in_data[33]
  PIN in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  58.112 151.67 58.144 151.74 ;
    END
  END in_data[34]
  PIN in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  59.392 151.67 59.424 151.74 ;
    END
  END in_data[35]
  PIN in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  60.672 151.67 60.704 151.74 ;
    END
  END in_data[36]
  PIN in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  61.952 151.67 61.984 151.74 ;
    END
  END in_data[37]
  PIN in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  63.232 151.67 63.264 151.74 ;
    END
  END in_data[38]
  PIN in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  64.512 151.67 64.544 151.74 ;
    END
  END in_data[39]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  18.432 151.67 18.464 151.74 ;
    END
  END in_data[3]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  19.712 151.67 19.744 151.74 ;
    END
  END in_data[4]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  20.992 151.67 21.024 151.74 ;
    END
  END in_data[5]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  22.272 151.67 22.304 151.74 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  23.552 151.67 23.584 151.74 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  24.832 151.67 24.864 151.74 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  26.112 151.67 26.144 151.74 ;
    END
  END in_data[9]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  8.192 151.67 8.224 151.74 ;
    END
  END in_ready
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  6.912 151.67 6.944 151.74 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  69.632 151.67 69.664 151.74 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  82.432 151.67 82.464 151.74 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  83.712 151.67 83.744 151.74 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  84.992 151.67 85.024 151.74 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  86.272 151.67 86.304 151.74 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  87.552 151.67 87.584 151.74 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  88.832 151.67 88.864 151.74 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  90.112 151.67 90.144 151.74 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  91.392 151.67 91.424 151.74 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  92.672 151.67 92.704 151.74 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  93.952 151.67 93.984 151.74 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  70.912 151.67 70.944 151.74 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  95.232 151.67 95.264 151.74 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  96.512 151.67 96.544 151.74 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  97.792 151.67 97.824 151.74 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  99.072 151.67 99.104 151.74 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  100.352 151.67 100.384 151.74 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  101.632 151.67 101.664 151.74 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  102.912 151.67 102.944 151.74 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  104.192 151.67 104.224 151.74 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  105.472 151.67 105.504 151.74 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  106.752 151.67 106.784 151.74 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  72.192 151.67 72.224 151.74 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  108.032 151.67 108.064 151.74 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  109.312 151.67 109.344 151.74 ;
    END
  END out_data[31]
  PIN out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  110.592 151.67 110.624 151.74 ;
    END
  END out_data[32]
  PIN out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  111.872 151.67 111.904 151.74 ;
    END
  END out_data[33]
  PIN out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  113.152 151.67 113.184 151.74 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  114.432 151.67 114.464 151.74 ;
    END
  END out_data[35]
  PIN out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  115.712 151.67 115.744 151.74 ;
    END
  END out_data[36]
  PIN out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  116.992 151.67 117.024 151.74 ;
    END
  END out_data[37]
  PIN out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  118.272 151.67 118.304 151.74 ;
    END
  END out_data[38]
  PIN out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  119.552 151.67 119.584 151.74 ;
    END
  END out_data[39]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  73.472 151.67 73.504 151.74 ;
    END
  END out_data[3]
  PIN out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  120.832 151.67 120.864 151.74 ;
    END
  END out_data[40]
  PIN out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  122.112 151.67 122.144 151.74 ;
    END
  END out_data[41]
  PIN out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  123.392 151.67 123.424 151.74 ;
    END
  END out_data[42]
  PIN out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  124.672 151.67 124.704 151.74 ;
    END
  END out_data[43]
  PIN out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  125.952 151.67 125.984 151.74 ;
    END
  END out_data[44]
  PIN out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  127.232 151.67 127.264 151.74 ;
    END
  END out_data[45]
  PIN out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  128.512 151.67 128.544 151.74 ;
    END
  END out_data[46]
  PIN out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  129.792 151.67 129.824 151.74 ;
    END
  END out_data[47]
  PIN out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  131.072 151.67 131.104 151.74 ;
    END
  END out_data[48]
  PIN out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  132.352 151.67 132.384 151.74 ;
    END
  END out_data[49]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  74.752 151.67 74.784 151.74 ;
    END
  END out_data[4]
  PIN out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  133.632 151.67 133.664 151.74 ;
    END
  END out_data[50]
  PIN out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  134.912 151.67 134.944 151.74 ;
    END
  END out_data[51]
  PIN out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  136.192 151.67 136.224 151.74 ;
    END
  END out_data[52]
  PIN out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  137.472 151.67 137.504 151.74 ;
    END
  END out_data[53]
  PIN out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  138.752 151.67 138.784 151.74 ;
    END
  END out_data[54]
  PIN out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  140.032 151.67 140.064 151.74 ;
    END
  END out_data[55]
  PIN out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  141.312 151.67 141.344 151.74 ;
    END
  END out_data[56]
  PIN out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  142.592 151.67 142.624 151.74 ;
    END
  END out_data[57]
  PIN out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  143.872 151.67 143.904 151.74 ;
    END
  END out_data[58]
  PIN out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  145.152 151.67 145.184 151.74 ;
    END
  END out_data[59]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  76.032 151.67 76.064 151.74 ;
    END
  END out_data[5]
  PIN out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  146.432 151.67 146.464 151.74 ;
    END
  END out_data[60]
  PIN out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  147.712 151.67 147.744 151.74 ;
    END
  END out_data[61]
  PIN out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  148.992 151.67 149.024 151.74 ;
    END
  END out_data[62]
  PIN out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  150.272 151.67 150.304 151.74 ;
    END
  END out_data[63]
  PIN out_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  151.552 151.67 151.584 151.74 ;
    END
  END out_data[64]
  PIN out_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  152.832 151.67 152.864 151.74 ;
    END
  END out_data[65]
  PIN out_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  154.112 151.67 154.144 151.74 ;
    END
  END out_data[66]
  PIN out_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  155.392 151.67 155.424 151.74 ;
    END
  END out_data[67]
  PIN out_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  156.672 151.67 156.704 151.74 ;
    END
  END out_data[68]
  PIN out_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  157.952 151.67 157.984 151.74 ;
    END
  END out_data[69]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  77.312 151.67 77.344 151.74 ;
    END
  END out_data[6]
  PIN out_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  159.232 151.67 159.264 151.74 ;
    END
  END out_data[70]
  PIN out_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  160.512 151.67 160.544 151.74 ;
    END
  END out_data[71]
  PIN out_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  161.792 151.67 161.824 151.74 ;
    END
  END out_data[72]
  PIN out_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  163.072 151.67 163.104 151.74 ;
    END
  END out_data[73]
  PIN out_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  164.352 151.67 164.384 151.74 ;
    END
  END out_data[74]
  PIN out_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  165.632 151.67 165.664 151.74 ;
    END
  END out_data[75]
  PIN out_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  166.912 151.67 166.944 151.74 ;
    END
  END out_data[76]
  PIN out_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  168.192 151.67 168.224 151.74 ;
    END
  END out_data[77]
  PIN out_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  169.472 151.67 169.504 151.74 ;
    END
  END out_data[78]
  PIN out_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  170.752 151.67 170.784 151.74 ;
    END
  END out_data[79]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  78.592 151.67 78.624 151.74 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  79.872 151.67 79.904 151.74 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  81.152 151.67 81.184 151.74 ;
    END
  END out_data[9]
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  177.152 151.67 177.184 151.74 ;
    END
  END out_ready
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  175.872 151.67 175.904 151.74 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  183.552 151.67 183.584 151.74 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  184.832 151.67 184.864 151.74 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  186.112 151.67 186.144 151.74 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  198.912 151.67 198.944 151.74 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  200.192 151.67 200.224 151.74 ;
    END
  END scan_in[11]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  187.392 151.67 187.424 151.74 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  188.672 151.67 188.704 151.74 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  189.952 151.67 189.984 151.74 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  191.232 151.67 191.264 151.74 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  192.512 151.67 192.544 151.74 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  193.792 151.67 193.824 151.74 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  195.072 151.67 195.104 151.74 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  196.352 151.67 196.384 151.74 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  197.632 151.67 197.664 151.74 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  201.472 151.67 201.504 151.74 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  214.272 151.67 214.304 151.74 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  215.552 151.67 215.584 151.74 ;
    END
  END scan_out[11]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  202.752 151.67 202.784 151.74 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  204.032 151.67 204.064 151.74 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  205.312 151.67 205.344 151.74 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  206.592 151.67 206.624 151.74 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  207.872 151.67 207.904 151.74 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  209.152 151.67 209.184 151.74 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  210.432 151.67 210.464 151.74 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  211.712 151.67 211.744 151.74 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  212.992 151.67 213.024 151.74 ;
    END
  END scan_out[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  217.334 0.801 218.934 150.939 ;
        RECT  207.334 0.801 208.934 150.939 ;
        RECT  197.334 0.801 198.934 150.939 ;
        RECT  187.334 0.801 188.934 150.939 ;
        RECT  177.334 0.801 178.934 150.939 ;
        RECT  167.334 0.801 168.934 150.939 ;
        RECT  157.334 0.801 158.934 150.939 ;
        RECT  147.334 0.801 148.934 150.939 ;
        RECT  137.334 0.801 138.934 150.939 ;
        RECT  127.334 0.801 128.934 150.939 ;
        RECT  117.334 0.801 118.934 150.939 ;
        RECT  107.334 0.801 108.934 150.939 ;
        RECT  97.334 0.801 98.934 150.939 ;
        RECT  87.334 0.801 88.934 150.939 ;
        RECT  77.334 0.801 78.934 150.939 ;
        RECT  67.334 0.801 68.934 150.939 ;
        RECT  57.334 0.801 58.934 150.939 ;
        RECT  47.334 0.801 48.934 150.939 ;
        RECT  37.334 0.801 38.934 150.939 ;
        RECT  27.334 0.801 28.934 150.939 ;
        RECT  17.334 0.801 18.934 150.939 ;
        RECT  7.334 0.801 8.934 150.939 ;
      LAYER M8 ;
        RECT  1.134 149.2 226.476 150.8 ;
        RECT  1.134 138.4 226.476 140 ;
        RECT  1.134 127.6 226.476 129.2 ;
        RECT  1.134 116.8 226.476 118.4 ;
        RECT  1.134 106 226.476 107.6 ;
        RECT  1.134 95.2 226.476 96.8 ;
        RECT  1.134 84.4 226.476 86 ;
        RECT  1.134 73.6 226.476 75.2 ;
        RECT  1.134 62.8 226.476 64.4 ;
        RECT  1.134 52 226.476 53.6 ;
        RECT  1.134 41.2 226.476 42.8 ;
        RECT  1.134 30.4 226.476 32 ;
        RECT  1.134 19.6 226.476 21.2 ;
        RECT  1.134 8.8 226.476 10.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  222.334 0.801 223.934 150.939 ;
        RECT  212.334 0.801 213.934 150.939 ;
        RECT  202.334 0.801 203.934 150.939 ;
        RECT  192.334 0.801 193.934 150.939 ;
        RECT  182.334 0.801 183.934 150.939 ;
        RECT  172.334 0.801 173.934 150.939 ;
        RECT  162.334 0.801 163.934 150.939 ;
        RECT  152.334 0.801 153.934 150.939 ;
        RECT  142.334 0.801 143.934 150.939 ;
        RECT  132.334 0.801 133.934 150.939 ;
        RECT  122.334 0.801 123.934 150.939 ;
        RECT  112.334 0.801 113.934 150.939 ;
        RECT  102.334 0.801 103.934 150.939 ;
        RECT  92.334 0.801 93.934 150.939 ;
        RECT  82.334 0.801 83.934 150.939 ;
        RECT  72.334 0.801 73.934 150.939 ;
        RECT  62.334 0.801 63.934 150.939 ;
        RECT  52.334 0.801 53.934 150.939 ;
        RECT  42.334 0.801 43.934 150.939 ;
        RECT  32.334 0.801 33.934 150.939 ;
        RECT  22.334 0.801 23.934 150.939 ;
        RECT  12.334 0.801 13.934 150.939 ;
        RECT  2.334 0.801 3.934 150.939 ;
      LAYER M8 ;
        RECT  1.134 143.8 226.476 145.4 ;
        RECT  1.134 133 226.476 134.6 ;
        RECT  1.134 122.2 226.476 123.8 ;
        RECT  1.134 111.4 226.476 113 ;
        RECT  1.134 100.6 226.476 102.2 ;
        RECT  1.134 89.8 226.476 91.4 ;
        RECT  1.134 79 226.476 80.6 ;
        RECT  1.134 68.2 226.476 69.8 ;
        RECT  1.134 57.4 226.476 59 ;
        RECT  1.134 46.6 226.476 48.2 ;
        RECT  1.134 35.8 226.476 37.4 ;
        RECT  1.134 25 226.476 26.6 ;
        RECT  1.134 14.2 226.476 15.8 ;
        RECT  1.134 3.4 226.476 5 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 227.61 151.74 ;
    LAYER LVTP ;
     RECT  0 0 227.61 151.74 ;
    LAYER RVTN ;
     RECT  0 0 227.61 151.74 ;
    LAYER RVTP ;
     RECT  0 0 227.61 151.74 ;
    LAYER M1 ;
     RECT  0 0 227.61 151.74 ;
    LAYER M2 ;
     RECT  0 0 227.61 151.74 ;
    LAYER M3 ;
     RECT  0 0 227.61 151.74 ;
    LAYER M4 ;
     RECT  0 0 227.61 151.74 ;
    LAYER M5 ;
     RECT  0 0 227.61 151.74 ;
    LAYER M6 ;
     RECT  0 0 227.61 151.74 ;
    LAYER M7 ;
     RECT  0 0 227.61 151.74 ;
    LAYER M8 ;
     RECT  0 0 227.61 151.74 ;
    LAYER M9 ;
     RECT  0 0 227.61 151.74 ;
  END
END koala_sr
END LIBRARY
