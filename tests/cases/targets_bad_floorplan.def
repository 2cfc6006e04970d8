VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2747520 1844640 ) ;
ROW ROW_BOTTOM CoreSite 10080 11340 N DO 5682 BY 1 STEP 480 0 ;
ROW ROW_TOP CoreSite 10080 1829520 FS DO 5682 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_hist.u_bank0.g_1024.u_sram RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 520800 11340 ) FS ;
    - u_hist.u_bank1.g_1024.u_sram RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1286400 11340 ) FS ;
    - u_hist.u_bank2.g_1024.u_sram RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 2051520 11340 ) FS ;
    - u_hist.u_bank3.g_1024.u_sram RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 520800 1447930 ) FS ;
    - u_hist.u_bank4.g_1024.u_sram RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1286400 1447930 ) N ;
    - u_hist.u_bank5.g_1024.u_sram RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 2051520 1447930 ) N ;
    - u_fft.u_dly256.g_256.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 480060 ) FS ;
    - u_fft.u_dly128.u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 10080 744660 ) N ;
    - u_fft.u_dly64.g_256.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 892080 ) FS ;
    - u_ingest.u_ovl.g_512.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 1145340 ) N ;
    - u_readout.valid_q sg13g2_dfrbpq_1 + PLACED ( 1200000 600000 ) N ;
END COMPONENTS
PINS 3 ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 300000 0 ) N ;
    - rd_valid + NET rd_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -500 -100 ) ( 0 100 ) + PLACED ( 2747520 922320 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 200160 0 ) N ;
END PINS
NETS 3 ;
    - smp_valid ( PIN smp_valid ) + USE SIGNAL ;
    - rd_valid ( PIN rd_valid ) ( u_readout.valid_q Q ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
