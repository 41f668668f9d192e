VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ste_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4566240 2283120 ) ;
COMPONENTS 10 ;
    - clkbuf_0__00905_ sg13g2_buf_8 + SOURCE TIMING + PLACED ( 3440160 1149120 ) N ;
    - DECAP_0_1 sg13g2_decap_8 + SOURCE DIST + LOCKED ( 3436800 1149120 ) N ;
    - DECAP_0_2 sg13g2_decap_4 + SOURCE DIST + LOCKED ( 3434880 1149120 ) N ;
    - DECAP_1_1 sg13g2_decap_8 + SOURCE DIST + LOCKED ( 3440160 1152900 ) FS ;
    - FILLER_0_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 3431040 1149120 ) N ;
    - FILLER_1_1 sg13g2_fill_1 + SOURCE DIST + PLACED ( 3443520 1152900 ) FS ;
    - u_lane0 ste_lane + FIXED ( 1598880 1292760 ) N ;
    - u_lane1 ste_lane + FIXED ( 3064800 1292760 ) N ;
    - u_lane2 ste_lane + FIXED ( 1598880 30240 ) FS ;
    - u_lane3 ste_lane + FIXED ( 3064800 30240 ) FS ;
END COMPONENTS
END DESIGN
