VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ste_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1440960 960120 ) ;
COMPONENTS 5 ;
    - g_engine\[0\].u_engine.g_staged\[0\].u_gate.u_gate sg13g2_slgcp_1 + PLACED ( 673920 597240 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 667200 597240 ) N ;
    - FILLER_0_2 sg13g2_fill_4 + SOURCE DIST + PLACED ( 665280 597240 ) N ;
    - FILLER_0_3 sg13g2_fill_2 + SOURCE DIST + PLACED ( 664320 597240 ) N ;
    - FILLER_0_4 sg13g2_fill_1 + SOURCE DIST + PLACED ( 663840 597240 ) N ;
END COMPONENTS
END DESIGN
