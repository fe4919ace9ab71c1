# ks_valid moved onto TopMetal2, the SoC's layer, which the LEF check must reject
/^  PIN ks_valid$/,/^  END ks_valid$/ s/LAYER Metal4 ;/LAYER TopMetal2 ;/
