VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ocmulgee_sdfec
  FOREIGN ocmulgee_sdfec 0 0 ;
  CLASS BLOCK ;
  SIZE 197.964 BY 142.02 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.976 0 99 0.24 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.232 0.084 71.256 ;
    END
  END in_data[0]
  PIN in_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.832 0.084 80.856 ;
    END
  END in_data[100]
  PIN in_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.928 0.084 80.952 ;
    END
  END in_data[101]
  PIN in_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.024 0.084 81.048 ;
    END
  END in_data[102]
  PIN in_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.12 0.084 81.144 ;
    END
  END in_data[103]
  PIN in_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.216 0.084 81.24 ;
    END
  END in_data[104]
  PIN in_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.312 0.084 81.336 ;
    END
  END in_data[105]
  PIN in_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.408 0.084 81.432 ;
    END
  END in_data[106]
  PIN in_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.504 0.084 81.528 ;
    END
  END in_data[107]
  PIN in_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.6 0.084 81.624 ;
    END
  END in_data[108]
  PIN in_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.696 0.084 81.72 ;
    END
  END in_data[109]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.192 0.084 72.216 ;
    END
  END in_data[10]
  PIN in_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.792 0.084 81.816 ;
    END
  END in_data[110]
  PIN in_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.888 0.084 81.912 ;
    END
  END in_data[111]
  PIN in_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.984 0.084 82.008 ;
    END
  END in_data[112]
  PIN in_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.08 0.084 82.104 ;
    END
  END in_data[113]
  PIN in_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.176 0.084 82.2 ;
    END
  END in_data[114]
  PIN in_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.272 0.084 82.296 ;
    END
  END in_data[115]
  PIN in_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.368 0.084 82.392 ;
    END
  END in_data[116]
  PIN in_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.464 0.084 82.488 ;
    END
  END in_data[117]
  PIN in_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.56 0.084 82.584 ;
    END
  END in_data[118]
  PIN in_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.656 0.084 82.68 ;
    END
  END in_data[119]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.288 0.084 72.312 ;
    END
  END in_data[11]
  PIN in_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.752 0.084 82.776 ;
    END
  END in_data[120]
  PIN in_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.848 0.084 82.872 ;
    END
  END in_data[121]
  PIN in_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.944 0.084 82.968 ;
    END
  END in_data[122]
  PIN in_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.04 0.084 83.064 ;
    END
  END in_data[123]
  PIN in_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.136 0.084 83.16 ;
    END
  END in_data[124]
  PIN in_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.232 0.084 83.256 ;
    END
  END in_data[125]
  PIN in_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.328 0.084 83.352 ;
    END
  END in_data[126]
  PIN in_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.424 0.084 83.448 ;
    END
  END in_data[127]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.384 0.084 72.408 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.48 0.084 72.504 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.576 0.084 72.6 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.672 0.084 72.696 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.768 0.084 72.792 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.864 0.084 72.888 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.96 0.084 72.984 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.056 0.084 73.08 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.328 0.084 71.352 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.152 0.084 73.176 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.248 0.084 73.272 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.344 0.084 73.368 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.44 0.084 73.464 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.536 0.084 73.56 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.632 0.084 73.656 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.728 0.084 73.752 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.824 0.084 73.848 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.92 0.084 73.944 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.016 0.084 74.04 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.424 0.084 71.448 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.112 0.084 74.136 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.208 0.084 74.232 ;
    END
  END in_data[31]
  PIN in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.304 0.084 74.328 ;
    END
  END in_data[32]
  PIN in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.4 0.084 74.424 ;
    END
  END in_data[33]
  PIN in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.496 0.084 74.52 ;
    END
  END in_data[34]
  PIN in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.592 0.084 74.616 ;
    END
  END in_data[35]
  PIN in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.688 0.084 74.712 ;
    END
  END in_data[36]
  PIN in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.784 0.084 74.808 ;
    END
  END in_data[37]
  PIN in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.88 0.084 74.904 ;
    END
  END in_data[38]
  PIN in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.976 0.084 75 ;
    END
  END in_data[39]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.52 0.084 71.544 ;
    END
  END in_data[3]
  PIN in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.072 0.084 75.096 ;
    END
  END in_data[40]
  PIN in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.168 0.084 75.192 ;
    END
  END in_data[41]
  PIN in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.264 0.084 75.288 ;
    END
  END in_data[42]
  PIN in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.36 0.084 75.384 ;
    END
  END in_data[43]
  PIN in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.456 0.084 75.48 ;
    END
  END in_data[44]
  PIN in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.552 0.084 75.576 ;
    END
  END in_data[45]
  PIN in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.648 0.084 75.672 ;
    END
  END in_data[46]
  PIN in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.744 0.084 75.768 ;
    END
  END in_data[47]
  PIN in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.84 0.084 75.864 ;
    END
  END in_data[48]
  PIN in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.936 0.084 75.96 ;
    END
  END in_data[49]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.616 0.084 71.64 ;
    END
  END in_data[4]
  PIN in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.032 0.084 76.056 ;
    END
  END in_data[50]
  PIN in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.128 0.084 76.152 ;
    END
  END in_data[51]
  PIN in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.224 0.084 76.248 ;
    END
  END in_data[52]
  PIN in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.32 0.084 76.344 ;
    END
  END in_data[53]
  PIN in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.416 0.084 76.44 ;
    END
  END in_data[54]
  PIN in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.512 0.084 76.536 ;
    END
  END in_data[55]
  PIN in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.608 0.084 76.632 ;
    END
  END in_data[56]
  PIN in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.704 0.084 76.728 ;
    END
  END in_data[57]
  PIN in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.8 0.084 76.824 ;
    END
  END in_data[58]
  PIN in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.896 0.084 76.92 ;
    END
  END in_data[59]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.712 0.084 71.736 ;
    END
  END in_data[5]
  PIN in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.992 0.084 77.016 ;
    END
  END in_data[60]
  PIN in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.088 0.084 77.112 ;
    END
  END in_data[61]
  PIN in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.184 0.084 77.208 ;
    END
  END in_data[62]
  PIN in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.28 0.084 77.304 ;
    END
  END in_data[63]
  PIN in_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.376 0.084 77.4 ;
    END
  END in_data[64]
  PIN in_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.472 0.084 77.496 ;
    END
  END in_data[65]
  PIN in_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.568 0.084 77.592 ;
    END
  END in_data[66]
  PIN in_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.664 0.084 77.688 ;
    END
  END in_data[67]
  PIN in_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.76 0.084 77.784 ;
    END
  END in_data[68]
  PIN in_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.856 0.084 77.88 ;
    END
  END in_data[69]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.808 0.084 71.832 ;
    END
  END in_data[6]
  PIN in_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.952 0.084 77.976 ;
    END
  END in_data[70]
  PIN in_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.048 0.084 78.072 ;
    END
  END in_data[71]
  PIN in_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.144 0.084 78.168 ;
    END
  END in_data[72]
  PIN in_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.24 0.084 78.264 ;
    END
  END in_data[73]
  PIN in_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.336 0.084 78.36 ;
    END
  END in_data[74]
  PIN in_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.432 0.084 78.456 ;
    END
  END in_data[75]
  PIN in_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.528 0.084 78.552 ;
    END
  END in_data[76]
  PIN in_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.624 0.084 78.648 ;
    END
  END in_data[77]
  PIN in_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.72 0.084 78.744 ;
    END
  END in_data[78]
  PIN in_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.816 0.084 78.84 ;
    END
  END in_data[79]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.904 0.084 71.928 ;
    END
  END in_data[7]
  PIN in_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.912 0.084 78.936 ;
    END
  END in_data[80]
  PIN in_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.008 0.084 79.032 ;
    END
  END in_data[81]
  PIN in_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.104 0.084 79.128 ;
    END
  END in_data[82]
  PIN in_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.2 0.084 79.224 ;
    END
  END in_data[83]
  PIN in_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.296 0.084 79.32 ;
    END
  END in_data[84]
  PIN in_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.392 0.084 79.416 ;
    END
  END in_data[85]
  PIN in_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.488 0.084 79.512 ;
    END
  END in_data[86]
  PIN in_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.584 0.084 79.608 ;
    END
  END in_data[87]
  PIN in_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.68 0.084 79.704 ;
    END
  END in_data[88]
  PIN in_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.776 0.084 79.8 ;
    END
  END in_data[89]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72 0.084 72.024 ;
    END
  END in_data[8]
  PIN in_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.872 0.084 79.896 ;
    END
  END in_data[90]
  PIN in_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.968 0.084 79.992 ;
    END
  END in_data[91]
  PIN in_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.064 0.084 80.088 ;
    END
  END in_data[92]
  PIN in_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.16 0.084 80.184 ;
    END
  END in_data[93]
  PIN in_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.256 0.084 80.28 ;
    END
  END in_data[94]
  PIN in_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.352 0.084 80.376 ;
    END
  END in_data[95]
  PIN in_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.448 0.084 80.472 ;
    END
  END in_data[96]
  PIN in_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.544 0.084 80.568 ;
    END
  END in_data[97]
  PIN in_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.64 0.084 80.664 ;
    END
  END in_data[98]
  PIN in_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.736 0.084 80.76 ;
    END
  END in_data[99]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.096 0.084 72.12 ;
    END
  END in_data[9]
  PIN in_sob
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.52 0.084 83.544 ;
    END
  END in_sob
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.616 0.084 83.64 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 58.368 197.964 58.392 ;
    END
  END out_data[0]
  PIN out_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 67.968 197.964 67.992 ;
    END
  END out_data[100]
  PIN out_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 68.064 197.964 68.088 ;
    END
  END out_data[101]
  PIN out_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 68.16 197.964 68.184 ;
    END
  END out_data[102]
  PIN out_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 68.256 197.964 68.28 ;
    END
  END out_data[103]
  PIN out_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 68.352 197.964 68.376 ;
    END
  END out_data[104]
  PIN out_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 68.448 197.964 68.472 ;
    END
  END out_data[105]
  PIN out_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 68.544 197.964 68.568 ;
    END
  END out_data[106]
  PIN out_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 68.64 197.964 68.664 ;
    END
  END out_data[107]
  PIN out_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 68.736 197.964 68.76 ;
    END
  END out_data[108]
  PIN out_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 68.832 197.964 68.856 ;
    END
  END out_data[109]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 59.328 197.964 59.352 ;
    END
  END out_data[10]
  PIN out_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 68.928 197.964 68.952 ;
    END
  END out_data[110]
  PIN out_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 69.024 197.964 69.048 ;
    END
  END out_data[111]
  PIN out_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 69.12 197.964 69.144 ;
    END
  END out_data[112]
  PIN out_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 69.216 197.964 69.24 ;
    END
  END out_data[113]
  PIN out_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 69.312 197.964 69.336 ;
    END
  END out_data[114]
  PIN out_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 69.408 197.964 69.432 ;
    END
  END out_data[115]
  PIN out_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 69.504 197.964 69.528 ;
    END
  END out_data[116]
  PIN out_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 69.6 197.964 69.624 ;
    END
  END out_data[117]
  PIN out_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 69.696 197.964 69.72 ;
    END
  END out_data[118]
  PIN out_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 69.792 197.964 69.816 ;
    END
  END out_data[119]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 59.424 197.964 59.448 ;
    END
  END out_data[11]
  PIN out_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 69.888 197.964 69.912 ;
    END
  END out_data[120]
  PIN out_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 69.984 197.964 70.008 ;
    END
  END out_data[121]
  PIN out_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 70.08 197.964 70.104 ;
    END
  END out_data[122]
  PIN out_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 70.176 197.964 70.2 ;
    END
  END out_data[123]
  PIN out_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 70.272 197.964 70.296 ;
    END
  END out_data[124]
  PIN out_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 70.368 197.964 70.392 ;
    END
  END out_data[125]
  PIN out_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 70.464 197.964 70.488 ;
    END
  END out_data[126]
  PIN out_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 70.56 197.964 70.584 ;
    END
  END out_data[127]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 59.52 197.964 59.544 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 59.616 197.964 59.64 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 59.712 197.964 59.736 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 59.808 197.964 59.832 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 59.904 197.964 59.928 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 60 197.964 60.024 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 60.096 197.964 60.12 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 60.192 197.964 60.216 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 58.464 197.964 58.488 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 60.288 197.964 60.312 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 60.384 197.964 60.408 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 60.48 197.964 60.504 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 60.576 197.964 60.6 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 60.672 197.964 60.696 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 60.768 197.964 60.792 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 60.864 197.964 60.888 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 60.96 197.964 60.984 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 61.056 197.964 61.08 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 61.152 197.964 61.176 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 58.56 197.964 58.584 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 61.248 197.964 61.272 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 61.344 197.964 61.368 ;
    END
  END out_data[31]
  PIN out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 61.44 197.964 61.464 ;
    END
  END out_data[32]
  PIN out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 61.536 197.964 61.56 ;
    END
  END out_data[33]
  PIN out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 61.632 197.964 61.656 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 61.728 197.964 61.752 ;
    END
  END out_data[35]
  PIN out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 61.824 197.964 61.848 ;
    END
  END out_data[36]
  PIN out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 61.92 197.964 61.944 ;
    END
  END out_data[37]
  PIN out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 62.016 197.964 62.04 ;
    END
  END out_data[38]
  PIN out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 62.112 197.964 62.136 ;
    END
  END out_data[39]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 58.656 197.964 58.68 ;
    END
  END out_data[3]
  PIN out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 62.208 197.964 62.232 ;
    END
  END out_data[40]
  PIN out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 62.304 197.964 62.328 ;
    END
  END out_data[41]
  PIN out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 62.4 197.964 62.424 ;
    END
  END out_data[42]
  PIN out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 62.496 197.964 62.52 ;
    END
  END out_data[43]
  PIN out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 62.592 197.964 62.616 ;
    END
  END out_data[44]
  PIN out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 62.688 197.964 62.712 ;
    END
  END out_data[45]
  PIN out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 62.784 197.964 62.808 ;
    END
  END out_data[46]
  PIN out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 62.88 197.964 62.904 ;
    END
  END out_data[47]
  PIN out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 62.976 197.964 63 ;
    END
  END out_data[48]
  PIN out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 63.072 197.964 63.096 ;
    END
  END out_data[49]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 58.752 197.964 58.776 ;
    END
  END out_data[4]
  PIN out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 63.168 197.964 63.192 ;
    END
  END out_data[50]
  PIN out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 63.264 197.964 63.288 ;
    END
  END out_data[51]
  PIN out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 63.36 197.964 63.384 ;
    END
  END out_data[52]
  PIN out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 63.456 197.964 63.48 ;
    END
  END out_data[53]
  PIN out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 63.552 197.964 63.576 ;
    END
  END out_data[54]
  PIN out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 63.648 197.964 63.672 ;
    END
  END out_data[55]
  PIN out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 63.744 197.964 63.768 ;
    END
  END out_data[56]
  PIN out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 63.84 197.964 63.864 ;
    END
  END out_data[57]
  PIN out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 63.936 197.964 63.96 ;
    END
  END out_data[58]
  PIN out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 64.032 197.964 64.056 ;
    END
  END out_data[59]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 58.848 197.964 58.872 ;
    END
  END out_data[5]
  PIN out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 64.128 197.964 64.152 ;
    END
  END out_data[60]
  PIN out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 64.224 197.964 64.248 ;
    END
  END out_data[61]
  PIN out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 64.32 197.964 64.344 ;
    END
  END out_data[62]
  PIN out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 64.416 197.964 64.44 ;
    END
  END out_data[63]
  PIN out_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 64.512 197.964 64.536 ;
    END
  END out_data[64]
  PIN out_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 64.608 197.964 64.632 ;
    END
  END out_data[65]
  PIN out_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 64.704 197.964 64.728 ;
    END
  END out_data[66]
  PIN out_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 64.8 197.964 64.824 ;
    END
  END out_data[67]
  PIN out_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 64.896 197.964 64.92 ;
    END
  END out_data[68]
  PIN out_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 64.992 197.964 65.016 ;
    END
  END out_data[69]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 58.944 197.964 58.968 ;
    END
  END out_data[6]
  PIN out_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 65.088 197.964 65.112 ;
    END
  END out_data[70]
  PIN out_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 65.184 197.964 65.208 ;
    END
  END out_data[71]
  PIN out_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 65.28 197.964 65.304 ;
    END
  END out_data[72]
  PIN out_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 65.376 197.964 65.4 ;
    END
  END out_data[73]
  PIN out_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 65.472 197.964 65.496 ;
    END
  END out_data[74]
  PIN out_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 65.568 197.964 65.592 ;
    END
  END out_data[75]
  PIN out_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 65.664 197.964 65.688 ;
    END
  END out_data[76]
  PIN out_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 65.76 197.964 65.784 ;
    END
  END out_data[77]
  PIN out_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 65.856 197.964 65.88 ;
    END
  END out_data[78]
  PIN out_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 65.952 197.964 65.976 ;
    END
  END out_data[79]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 59.04 197.964 59.064 ;
    END
  END out_data[7]
  PIN out_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 66.048 197.964 66.072 ;
    END
  END out_data[80]
  PIN out_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 66.144 197.964 66.168 ;
    END
  END out_data[81]
  PIN out_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 66.24 197.964 66.264 ;
    END
  END out_data[82]
  PIN out_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 66.336 197.964 66.36 ;
    END
  END out_data[83]
  PIN out_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 66.432 197.964 66.456 ;
    END
  END out_data[84]
  PIN out_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 66.528 197.964 66.552 ;
    END
  END out_data[85]
  PIN out_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 66.624 197.964 66.648 ;
    END
  END out_data[86]
  PIN out_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 66.72 197.964 66.744 ;
    END
  END out_data[87]
  PIN out_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 66.816 197.964 66.84 ;
    END
  END out_data[88]
  PIN out_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 66.912 197.964 66.936 ;
    END
  END out_data[89]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 59.136 197.964 59.16 ;
    END
  END out_data[8]
  PIN out_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 67.008 197.964 67.032 ;
    END
  END out_data[90]
  PIN out_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 67.104 197.964 67.128 ;
    END
  END out_data[91]
  PIN out_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 67.2 197.964 67.224 ;
    END
  END out_data[92]
  PIN out_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 67.296 197.964 67.32 ;
    END
  END out_data[93]
  PIN out_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 67.392 197.964 67.416 ;
    END
  END out_data[94]
  PIN out_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 67.488 197.964 67.512 ;
    END
  END out_data[95]
  PIN out_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 67.584 197.964 67.608 ;
    END
  END out_data[96]
  PIN out_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 67.68 197.964 67.704 ;
    END
  END out_data[97]
  PIN out_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 67.776 197.964 67.8 ;
    END
  END out_data[98]
  PIN out_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 67.872 197.964 67.896 ;
    END
  END out_data[99]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 59.232 197.964 59.256 ;
    END
  END out_data[9]
  PIN out_sob
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 70.656 197.964 70.68 ;
    END
  END out_sob
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  197.88 70.752 197.964 70.776 ;
    END
  END out_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.072 0 99.096 0.084 ;
    END
  END ring_clk
  PIN ring_shift
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.168 0 99.192 0.084 ;
    END
  END ring_shift
  PIN ring_si
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.264 0 99.288 0.084 ;
    END
  END ring_si
  PIN ring_so
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.36 0 99.384 0.084 ;
    END
  END ring_so
  PIN ring_upd
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.456 0 99.48 0.084 ;
    END
  END ring_upd
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.552 0 99.576 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.648 0 99.672 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.744 0 99.768 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.84 0 99.864 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.936 0 99.96 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.032 0 100.056 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.128 0 100.152 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.224 0 100.248 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.32 0 100.344 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.416 0 100.44 0.084 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.512 0 100.536 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.608 0 100.632 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.704 0 100.728 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.8 0 100.824 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.896 0 100.92 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.992 0 101.016 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.088 0 101.112 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.184 0 101.208 0.084 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.28 0 101.304 0.084 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 2.896 5.680 192.440 7.680 ;
        RECT 2.896 16.480 192.440 18.480 ;
        RECT 2.896 27.280 192.440 29.280 ;
        RECT 2.896 38.080 192.440 40.080 ;
        RECT 2.896 48.880 192.440 50.880 ;
        RECT 2.896 59.680 192.440 61.680 ;
        RECT 2.896 70.480 192.440 72.480 ;
        RECT 2.896 81.280 192.440 83.280 ;
        RECT 2.896 92.080 192.440 94.080 ;
        RECT 2.896 102.880 192.440 104.880 ;
        RECT 2.896 113.680 192.440 115.680 ;
        RECT 2.896 124.480 192.440 126.480 ;
        RECT 2.896 135.280 192.440 137.280 ;
      LAYER M9 ;
        RECT 5.680 1.071 7.680 140.949 ;
        RECT 16.480 1.071 18.480 140.949 ;
        RECT 27.280 1.071 29.280 140.949 ;
        RECT 38.080 1.071 40.080 140.949 ;
        RECT 48.880 1.071 50.880 140.949 ;
        RECT 59.680 1.071 61.680 140.949 ;
        RECT 70.480 1.071 72.480 140.949 ;
        RECT 81.280 1.071 83.280 140.949 ;
        RECT 92.080 1.071 94.080 140.949 ;
        RECT 102.880 1.071 104.880 140.949 ;
        RECT 113.680 1.071 115.680 140.949 ;
        RECT 124.480 1.071 126.480 140.949 ;
        RECT 135.280 1.071 137.280 140.949 ;
        RECT 146.080 1.071 148.080 140.949 ;
        RECT 156.880 1.071 158.880 140.949 ;
        RECT 167.680 1.071 169.680 140.949 ;
        RECT 178.480 1.071 180.480 140.949 ;
        RECT 189.280 1.071 191.280 140.949 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.808 2.080 196.752 4.080 ;
        RECT 1.808 12.880 196.752 14.880 ;
        RECT 1.808 23.680 196.752 25.680 ;
        RECT 1.808 34.480 196.752 36.480 ;
        RECT 1.808 45.280 196.752 47.280 ;
        RECT 1.808 56.080 196.752 58.080 ;
        RECT 1.808 66.880 196.752 68.880 ;
        RECT 1.808 77.680 196.752 79.680 ;
        RECT 1.808 88.480 196.752 90.480 ;
        RECT 1.808 99.280 196.752 101.280 ;
        RECT 1.808 110.080 196.752 112.080 ;
        RECT 1.808 120.880 196.752 122.880 ;
        RECT 1.808 131.680 196.752 133.680 ;
      LAYER M9 ;
        RECT 2.080 1.071 4.080 140.949 ;
        RECT 12.880 1.071 14.880 140.949 ;
        RECT 23.680 1.071 25.680 140.949 ;
        RECT 34.480 1.071 36.480 140.949 ;
        RECT 45.280 1.071 47.280 140.949 ;
        RECT 56.080 1.071 58.080 140.949 ;
        RECT 66.880 1.071 68.880 140.949 ;
        RECT 77.680 1.071 79.680 140.949 ;
        RECT 88.480 1.071 90.480 140.949 ;
        RECT 99.280 1.071 101.280 140.949 ;
        RECT 110.080 1.071 112.080 140.949 ;
        RECT 120.880 1.071 122.880 140.949 ;
        RECT 131.680 1.071 133.680 140.949 ;
        RECT 142.480 1.071 144.480 140.949 ;
        RECT 153.280 1.071 155.280 140.949 ;
        RECT 164.080 1.071 166.080 140.949 ;
        RECT 174.880 1.071 176.880 140.949 ;
        RECT 185.680 1.071 187.680 140.949 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 197.964 142.020 ;
    LAYER M2 ;
      RECT 0.000 0.000 197.964 142.020 ;
    LAYER M3 ;
      RECT 0.000 0.000 197.964 142.020 ;
    LAYER M4 ;
      RECT 0.000 0.000 197.964 142.020 ;
    LAYER M5 ;
      RECT 0.000 0.000 197.964 142.020 ;
    LAYER M6 ;
      RECT 0.000 0.000 197.964 142.020 ;
    LAYER M7 ;
      RECT 0.000 0.000 197.964 142.020 ;
  END
END ocmulgee_sdfec
END LIBRARY
