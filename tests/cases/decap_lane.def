VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ste_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1440960 960120 ) ;
COMPONENTS 9 ;
    - g_engine\[0\].u_engine.g_staged\[0\].u_gate.u_gate sg13g2_slgcp_1 + PLACED ( 673920 597240 ) N ;
    - DECAP_0_1 sg13g2_decap_8 + SOURCE DIST + LOCKED ( 667200 597240 ) N ;
    - DECAP_0_2 sg13g2_decap_8 + SOURCE DIST + LOCKED ( 670560 597240 ) N ;
    - DECAP_0_3 sg13g2_decap_4
      + SOURCE DIST + LOCKED ( 665280 597240 ) N ;
    - DECAP_1_1 sg13g2_decap_8 + SOURCE DIST + LOCKED ( 673920 601020 ) FS ;
    - FILLER_0_1 sg13g2_fill_8 + SOURCE DIST + PLACED ( 661440 597240 ) N ;
    - FILLER_0_2 sg13g2_fill_2 + SOURCE DIST + PLACED ( 660480 597240 ) N ;
    - FILLER_0_3 sg13g2_fill_1 + SOURCE DIST + PLACED ( 660000 597240 ) N ;
    - FILLER_1_1 sg13g2_fill_4 + SOURCE DIST + PLACED ( 677280 601020 ) FS ;
END COMPONENTS
END DESIGN
