# check_slvt_share.py must fail here: 3 of the 10 logic cells are SLVT, over 25%; taps and fillers do not count
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsb_stream ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_lvt_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - u_lvt_1 INVx1_ASAP7_75t_L + PLACED ( 1242 1080 ) FS ;
    - u_lvt_2 INVx1_ASAP7_75t_L + PLACED ( 1404 1080 ) FS ;
    - u_lvt_3 INVx1_ASAP7_75t_L + PLACED ( 1566 1080 ) FS ;
    - u_lvt_4 INVx1_ASAP7_75t_L + PLACED ( 1728 1080 ) FS ;
    - u_lvt_5 INVx1_ASAP7_75t_L + PLACED ( 1890 1080 ) FS ;
    - u_lvt_6 INVx1_ASAP7_75t_L + PLACED ( 2052 1080 ) FS ;
    - u_slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 2214 1080 ) FS ;
    - u_slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 2376 1080 ) FS ;
    - u_slvt_2 INVx1_ASAP7_75t_SL + PLACED ( 2538 1080 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2700 1080 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 2808 1080 ) FS ;
END COMPONENTS
END DESIGN
