# A top floorplan with one fault of each kind that the target check must
# name: a die at 1.92:1 and 11.04 mm2, lanes 0 and 1 40 um apart, lanes 2 and 3 with their
# ports on the die's south edge, bank pairs 60 um apart, hclk on the east
# edge and clk_core routed on TopMetal2.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ste_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4600320 2400120 ) ;

ROW ROW_0 CoreSite 1400160 1200060 N DO 1000 BY 1 STEP 480 0 ;

COMPONENTS 12 ;
    - u_lane0 ste_lane + FIXED ( 1400160 1330000 ) N ;
    - u_lane1 ste_lane + FIXED ( 2975520 1330000 ) N ;
    - u_lane2 ste_lane + FIXED ( 1400160 40320 ) N ;
    - u_lane3 ste_lane + FIXED ( 2975520 40320 ) N ;
    - u_frame_store.gen_bank[0].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 40320 ) FS ;
    - u_frame_store.gen_bank[1].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 291660 ) N ;
    - u_frame_store.gen_bank[2].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 523320 ) FS ;
    - u_frame_store.gen_bank[3].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 774660 ) N ;
    - u_frame_store.gen_bank[4].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 1006320 ) FS ;
    - u_frame_store.gen_bank[5].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 1257660 ) N ;
    - u_frame_store.gen_bank[6].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 1489320 ) FS ;
    - u_frame_store.gen_bank[7].u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 1740660 ) N ;
END COMPONENTS

PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -360 ) ( 140 360 )
        + PLACED ( 360 1200060 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -360 ) ( 140 360 )
        + PLACED ( 4599960 1200060 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -140 -360 ) ( 140 360 )
        + PLACED ( 1000320 360 ) N ;
END PINS

NETS 3 ;
    - clk_core ( PIN clk_core ) ( u_lane0 clk_core ) + USE SIGNAL
      + ROUTED TopMetal2 ( 2000 1200060 ) ( 1400000 * ) ;
    - hclk ( PIN hclk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane2 scan_in[0] ) + USE SIGNAL ;
END NETS

END DESIGN
