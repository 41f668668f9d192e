# A lane floorplan with one fault of each kind that the floorplan check
# must catch: a square core, the lower window buffer turned with its pins
# to the core edge, a row under that buffer, scan_out[0] on the north edge
# and on TopMetal2, no power grid, and one chain of eight.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ste_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000320 1000080 ) ;

ROW ROW_0 CoreSite 20160 20160 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 825120 972140 FS DO 323 BY 1 STEP 480 0 ;

COMPONENTS 4 ;
    - u_buffer_north RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 857140 ) N ;
    - u_buffer_south RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 20160 20160 ) N ;
    - u_first sg13g2_sdfrbpq_1 + PLACED ( 900000 400000 ) N ;
    - u_second sg13g2_sdfrbpq_1 + PLACED ( 920000 400000 ) N ;
END COMPONENTS

PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 910000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 920000 999080 ) N ;
END PINS

NETS 4 ;
    - clk_core ( PIN clk_core ) ( u_first CLK ) ( u_second CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SCD ) + USE SIGNAL ;
    - first_q ( u_first Q ) ( u_second SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_second Q ) + USE SIGNAL ;
END NETS

END DESIGN
