# check_floorplan.py must fail utilization here: 100 INVx1 cells fill 75% of four rows
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hsb_stream ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 100 ;
    - u_inv_0_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - u_inv_0_1 INVx1_ASAP7_75t_L + PLACED ( 1242 1080 ) FS ;
    - u_inv_0_2 INVx1_ASAP7_75t_L + PLACED ( 1404 1080 ) FS ;
    - u_inv_0_3 INVx1_ASAP7_75t_L + PLACED ( 1566 1080 ) FS ;
    - u_inv_0_4 INVx1_ASAP7_75t_L + PLACED ( 1728 1080 ) FS ;
    - u_inv_0_5 INVx1_ASAP7_75t_L + PLACED ( 1890 1080 ) FS ;
    - u_inv_0_6 INVx1_ASAP7_75t_L + PLACED ( 2052 1080 ) FS ;
    - u_inv_0_7 INVx1_ASAP7_75t_L + PLACED ( 2214 1080 ) FS ;
    - u_inv_0_8 INVx1_ASAP7_75t_L + PLACED ( 2376 1080 ) FS ;
    - u_inv_0_9 INVx1_ASAP7_75t_L + PLACED ( 2538 1080 ) FS ;
    - u_inv_0_10 INVx1_ASAP7_75t_L + PLACED ( 2700 1080 ) FS ;
    - u_inv_0_11 INVx1_ASAP7_75t_L + PLACED ( 2862 1080 ) FS ;
    - u_inv_0_12 INVx1_ASAP7_75t_L + PLACED ( 3024 1080 ) FS ;
    - u_inv_0_13 INVx1_ASAP7_75t_L + PLACED ( 3186 1080 ) FS ;
    - u_inv_0_14 INVx1_ASAP7_75t_L + PLACED ( 3348 1080 ) FS ;
    - u_inv_0_15 INVx1_ASAP7_75t_L + PLACED ( 3510 1080 ) FS ;
    - u_inv_0_16 INVx1_ASAP7_75t_L + PLACED ( 3672 1080 ) FS ;
    - u_inv_0_17 INVx1_ASAP7_75t_L + PLACED ( 3834 1080 ) FS ;
    - u_inv_0_18 INVx1_ASAP7_75t_L + PLACED ( 3996 1080 ) FS ;
    - u_inv_0_19 INVx1_ASAP7_75t_L + PLACED ( 4158 1080 ) FS ;
    - u_inv_0_20 INVx1_ASAP7_75t_L + PLACED ( 4320 1080 ) FS ;
    - u_inv_0_21 INVx1_ASAP7_75t_L + PLACED ( 4482 1080 ) FS ;
    - u_inv_0_22 INVx1_ASAP7_75t_L + PLACED ( 4644 1080 ) FS ;
    - u_inv_0_23 INVx1_ASAP7_75t_L + PLACED ( 4806 1080 ) FS ;
    - u_inv_0_24 INVx1_ASAP7_75t_L + PLACED ( 4968 1080 ) FS ;
    - u_inv_1_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - u_inv_1_1 INVx1_ASAP7_75t_L + PLACED ( 1242 1350 ) N ;
    - u_inv_1_2 INVx1_ASAP7_75t_L + PLACED ( 1404 1350 ) N ;
    - u_inv_1_3 INVx1_ASAP7_75t_L + PLACED ( 1566 1350 ) N ;
    - u_inv_1_4 INVx1_ASAP7_75t_L + PLACED ( 1728 1350 ) N ;
    - u_inv_1_5 INVx1_ASAP7_75t_L + PLACED ( 1890 1350 ) N ;
    - u_inv_1_6 INVx1_ASAP7_75t_L + PLACED ( 2052 1350 ) N ;
    - u_inv_1_7 INVx1_ASAP7_75t_L + PLACED ( 2214 1350 ) N ;
    - u_inv_1_8 INVx1_ASAP7_75t_L + PLACED ( 2376 1350 ) N ;
    - u_inv_1_9 INVx1_ASAP7_75t_L + PLACED ( 2538 1350 ) N ;
    - u_inv_1_10 INVx1_ASAP7_75t_L + PLACED ( 2700 1350 ) N ;
    - u_inv_1_11 INVx1_ASAP7_75t_L + PLACED ( 2862 1350 ) N ;
    - u_inv_1_12 INVx1_ASAP7_75t_L + PLACED ( 3024 1350 ) N ;
    - u_inv_1_13 INVx1_ASAP7_75t_L + PLACED ( 3186 1350 ) N ;
    - u_inv_1_14 INVx1_ASAP7_75t_L + PLACED ( 3348 1350 ) N ;
    - u_inv_1_15 INVx1_ASAP7_75t_L + PLACED ( 3510 1350 ) N ;
    - u_inv_1_16 INVx1_ASAP7_75t_L + PLACED ( 3672 1350 ) N ;
    - u_inv_1_17 INVx1_ASAP7_75t_L + PLACED ( 3834 1350 ) N ;
    - u_inv_1_18 INVx1_ASAP7_75t_L + PLACED ( 3996 1350 ) N ;
    - u_inv_1_19 INVx1_ASAP7_75t_L + PLACED ( 4158 1350 ) N ;
    - u_inv_1_20 INVx1_ASAP7_75t_L + PLACED ( 4320 1350 ) N ;
    - u_inv_1_21 INVx1_ASAP7_75t_L + PLACED ( 4482 1350 ) N ;
    - u_inv_1_22 INVx1_ASAP7_75t_L + PLACED ( 4644 1350 ) N ;
    - u_inv_1_23 INVx1_ASAP7_75t_L + PLACED ( 4806 1350 ) N ;
    - u_inv_1_24 INVx1_ASAP7_75t_L + PLACED ( 4968 1350 ) N ;
    - u_inv_2_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1620 ) FS ;
    - u_inv_2_1 INVx1_ASAP7_75t_L + PLACED ( 1242 1620 ) FS ;
    - u_inv_2_2 INVx1_ASAP7_75t_L + PLACED ( 1404 1620 ) FS ;
    - u_inv_2_3 INVx1_ASAP7_75t_L + PLACED ( 1566 1620 ) FS ;
    - u_inv_2_4 INVx1_ASAP7_75t_L + PLACED ( 1728 1620 ) FS ;
    - u_inv_2_5 INVx1_ASAP7_75t_L + PLACED ( 1890 1620 ) FS ;
    - u_inv_2_6 INVx1_ASAP7_75t_L + PLACED ( 2052 1620 ) FS ;
    - u_inv_2_7 INVx1_ASAP7_75t_L + PLACED ( 2214 1620 ) FS ;
    - u_inv_2_8 INVx1_ASAP7_75t_L + PLACED ( 2376 1620 ) FS ;
    - u_inv_2_9 INVx1_ASAP7_75t_L + PLACED ( 2538 1620 ) FS ;
    - u_inv_2_10 INVx1_ASAP7_75t_L + PLACED ( 2700 1620 ) FS ;
    - u_inv_2_11 INVx1_ASAP7_75t_L + PLACED ( 2862 1620 ) FS ;
    - u_inv_2_12 INVx1_ASAP7_75t_L + PLACED ( 3024 1620 ) FS ;
    - u_inv_2_13 INVx1_ASAP7_75t_L + PLACED ( 3186 1620 ) FS ;
    - u_inv_2_14 INVx1_ASAP7_75t_L + PLACED ( 3348 1620 ) FS ;
    - u_inv_2_15 INVx1_ASAP7_75t_L + PLACED ( 3510 1620 ) FS ;
    - u_inv_2_16 INVx1_ASAP7_75t_L + PLACED ( 3672 1620 ) FS ;
    - u_inv_2_17 INVx1_ASAP7_75t_L + PLACED ( 3834 1620 ) FS ;
    - u_inv_2_18 INVx1_ASAP7_75t_L + PLACED ( 3996 1620 ) FS ;
    - u_inv_2_19 INVx1_ASAP7_75t_L + PLACED ( 4158 1620 ) FS ;
    - u_inv_2_20 INVx1_ASAP7_75t_L + PLACED ( 4320 1620 ) FS ;
    - u_inv_2_21 INVx1_ASAP7_75t_L + PLACED ( 4482 1620 ) FS ;
    - u_inv_2_22 INVx1_ASAP7_75t_L + PLACED ( 4644 1620 ) FS ;
    - u_inv_2_23 INVx1_ASAP7_75t_L + PLACED ( 4806 1620 ) FS ;
    - u_inv_2_24 INVx1_ASAP7_75t_L + PLACED ( 4968 1620 ) FS ;
    - u_inv_3_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - u_inv_3_1 INVx1_ASAP7_75t_L + PLACED ( 1242 1890 ) N ;
    - u_inv_3_2 INVx1_ASAP7_75t_L + PLACED ( 1404 1890 ) N ;
    - u_inv_3_3 INVx1_ASAP7_75t_L + PLACED ( 1566 1890 ) N ;
    - u_inv_3_4 INVx1_ASAP7_75t_L + PLACED ( 1728 1890 ) N ;
    - u_inv_3_5 INVx1_ASAP7_75t_L + PLACED ( 1890 1890 ) N ;
    - u_inv_3_6 INVx1_ASAP7_75t_L + PLACED ( 2052 1890 ) N ;
    - u_inv_3_7 INVx1_ASAP7_75t_L + PLACED ( 2214 1890 ) N ;
    - u_inv_3_8 INVx1_ASAP7_75t_L + PLACED ( 2376 1890 ) N ;
    - u_inv_3_9 INVx1_ASAP7_75t_L + PLACED ( 2538 1890 ) N ;
    - u_inv_3_10 INVx1_ASAP7_75t_L + PLACED ( 2700 1890 ) N ;
    - u_inv_3_11 INVx1_ASAP7_75t_L + PLACED ( 2862 1890 ) N ;
    - u_inv_3_12 INVx1_ASAP7_75t_L + PLACED ( 3024 1890 ) N ;
    - u_inv_3_13 INVx1_ASAP7_75t_L + PLACED ( 3186 1890 ) N ;
    - u_inv_3_14 INVx1_ASAP7_75t_L + PLACED ( 3348 1890 ) N ;
    - u_inv_3_15 INVx1_ASAP7_75t_L + PLACED ( 3510 1890 ) N ;
    - u_inv_3_16 INVx1_ASAP7_75t_L + PLACED ( 3672 1890 ) N ;
    - u_inv_3_17 INVx1_ASAP7_75t_L + PLACED ( 3834 1890 ) N ;
    - u_inv_3_18 INVx1_ASAP7_75t_L + PLACED ( 3996 1890 ) N ;
    - u_inv_3_19 INVx1_ASAP7_75t_L + PLACED ( 4158 1890 ) N ;
    - u_inv_3_20 INVx1_ASAP7_75t_L + PLACED ( 4320 1890 ) N ;
    - u_inv_3_21 INVx1_ASAP7_75t_L + PLACED ( 4482 1890 ) N ;
    - u_inv_3_22 INVx1_ASAP7_75t_L + PLACED ( 4644 1890 ) N ;
    - u_inv_3_23 INVx1_ASAP7_75t_L + PLACED ( 4806 1890 ) N ;
    - u_inv_3_24 INVx1_ASAP7_75t_L + PLACED ( 4968 1890 ) N ;
END COMPONENTS
END DESIGN
