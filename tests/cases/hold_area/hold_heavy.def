# hold_buffer_area.tcl must fail here: hold1 and hold2 take 8.1% of the cell area, over the 7% limit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 40 ;
    - u_inv_0_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - u_inv_0_1 INVx1_ASAP7_75t_L + PLACED ( 1242 1080 ) FS ;
    - u_inv_0_2 INVx1_ASAP7_75t_L + PLACED ( 1404 1080 ) FS ;
    - u_inv_0_3 INVx1_ASAP7_75t_L + PLACED ( 1566 1080 ) FS ;
    - u_inv_0_4 INVx1_ASAP7_75t_L + PLACED ( 1728 1080 ) FS ;
    - u_inv_0_5 INVx1_ASAP7_75t_L + PLACED ( 1890 1080 ) FS ;
    - u_inv_0_6 INVx1_ASAP7_75t_L + PLACED ( 2052 1080 ) FS ;
    - u_inv_0_7 INVx1_ASAP7_75t_L + PLACED ( 2214 1080 ) FS ;
    - u_inv_0_8 INVx1_ASAP7_75t_L + PLACED ( 2376 1080 ) FS ;
    - u_inv_1_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - u_inv_1_1 INVx1_ASAP7_75t_L + PLACED ( 1242 1350 ) N ;
    - u_inv_1_2 INVx1_ASAP7_75t_L + PLACED ( 1404 1350 ) N ;
    - u_inv_1_3 INVx1_ASAP7_75t_L + PLACED ( 1566 1350 ) N ;
    - u_inv_1_4 INVx1_ASAP7_75t_L + PLACED ( 1728 1350 ) N ;
    - u_inv_1_5 INVx1_ASAP7_75t_L + PLACED ( 1890 1350 ) N ;
    - u_inv_1_6 INVx1_ASAP7_75t_L + PLACED ( 2052 1350 ) N ;
    - u_inv_1_7 INVx1_ASAP7_75t_L + PLACED ( 2214 1350 ) N ;
    - u_inv_1_8 INVx1_ASAP7_75t_L + PLACED ( 2376 1350 ) N ;
    - u_inv_2_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1620 ) FS ;
    - u_inv_2_1 INVx1_ASAP7_75t_L + PLACED ( 1242 1620 ) FS ;
    - u_inv_2_2 INVx1_ASAP7_75t_L + PLACED ( 1404 1620 ) FS ;
    - u_inv_2_3 INVx1_ASAP7_75t_L + PLACED ( 1566 1620 ) FS ;
    - u_inv_2_4 INVx1_ASAP7_75t_L + PLACED ( 1728 1620 ) FS ;
    - u_inv_2_5 INVx1_ASAP7_75t_L + PLACED ( 1890 1620 ) FS ;
    - u_inv_2_6 INVx1_ASAP7_75t_L + PLACED ( 2052 1620 ) FS ;
    - u_inv_2_7 INVx1_ASAP7_75t_L + PLACED ( 2214 1620 ) FS ;
    - u_inv_2_8 INVx1_ASAP7_75t_L + PLACED ( 2376 1620 ) FS ;
    - u_inv_3_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - u_inv_3_1 INVx1_ASAP7_75t_L + PLACED ( 1242 1890 ) N ;
    - u_inv_3_2 INVx1_ASAP7_75t_L + PLACED ( 1404 1890 ) N ;
    - u_inv_3_3 INVx1_ASAP7_75t_L + PLACED ( 1566 1890 ) N ;
    - u_inv_3_4 INVx1_ASAP7_75t_L + PLACED ( 1728 1890 ) N ;
    - u_inv_3_5 INVx1_ASAP7_75t_L + PLACED ( 1890 1890 ) N ;
    - u_inv_3_6 INVx1_ASAP7_75t_L + PLACED ( 2052 1890 ) N ;
    - u_inv_3_7 INVx1_ASAP7_75t_L + PLACED ( 2214 1890 ) N ;
    - u_inv_3_8 INVx1_ASAP7_75t_L + PLACED ( 2376 1890 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3240 1080 ) FS ;
    - hold2 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3240 1350 ) N ;
    - place12 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 3240 1620 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 3240 1890 ) N ;
END COMPONENTS
END DESIGN
