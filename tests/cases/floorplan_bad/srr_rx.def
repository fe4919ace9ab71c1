VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN srr_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1581120 994140 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 3262 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 982800 FS DO 400 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
- u_back.u_mem_raw0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 242880 867800 ) N ;
- u_back.u_mem_raw1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 699840 867800 ) N ;
- u_back.u_mem_raw2.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1156800 867800 ) N ;
- u_back.u_mem_raw3.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 242880 699020 ) N ;
- u_back.u_mem_coh.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 669600 699020 ) N ;
- u_back.u_mem_eng.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1156800 699020 ) FS ;
END COMPONENTS
PINS 4 ;
- ks_data[0] + NET ks_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + FIXED ( 650000 0 ) N ;
- ks_ready + NET ks_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + FIXED ( 820000 0 ) N ;
- res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + FIXED ( 800000 0 ) N ;
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal4 ( -100 0 ) ( 100 1000 ) + FIXED ( 100000 994140 ) S ;
END PINS
BLOCKAGES 1 ;
- PLACEMENT + SOFT RECT ( 659520 867800 ) ( 699840 986580 ) ;
END BLOCKAGES
NETS 4 ;
- ks_data[0] ( PIN ks_data[0] ) ;
- ks_ready ( PIN ks_ready ) ;
- res_valid ( PIN res_valid ) ;
- ring_clk ( PIN ring_clk ) ;
END NETS
END DESIGN
