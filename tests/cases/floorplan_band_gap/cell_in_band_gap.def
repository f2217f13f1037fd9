# check_floorplan.py must fail halo here: hold_gap stands between the west band's rows and u_stream1,
# while band_buffer, in the band itself, is allowed
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN umbrail_hsb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 590760 377280 ) ;
ROW CENTER_WEST asap7sc7p5t 200016 188730 N DO 100 BY 1 STEP 54 0 ;
ROW CENTER_EAST asap7sc7p5t 400032 188730 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_bank0 hsb_bank + FIXED ( 173856 288000 ) N ;
    - u_bank1 hsb_bank + FIXED ( 173856 219648 ) N ;
    - u_bank2 hsb_bank + FIXED ( 173856 97344 ) N ;
    - u_bank3 hsb_bank + FIXED ( 173856 28992 ) N ;
    - u_bank4 hsb_bank + FIXED ( 387792 288000 ) N ;
    - u_bank5 hsb_bank + FIXED ( 387792 219648 ) N ;
    - u_bank6 hsb_bank + FIXED ( 387792 97344 ) N ;
    - u_bank7 hsb_bank + FIXED ( 387792 28992 ) N ;
    - u_stream0 hsb_stream + FIXED ( 12960 272160 ) N ;
    - u_stream1 hsb_stream + FIXED ( 12960 192240 ) N ;
    - u_stream2 hsb_stream + FIXED ( 12960 112320 ) N ;
    - u_stream3 hsb_stream + FIXED ( 12960 32400 ) N ;
    - band_buffer BUFx2_ASAP7_75t_L + PLACED ( 8100 210060 ) N ;
    - hold_gap BUFx2_ASAP7_75t_L + PLACED ( 11880 210060 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 294396 42 ) N ;
    - llr1_valid + NET llr1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 210012 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 330012 377238 ) N ;
    - rd_rsp_last + NET rd_rsp_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 590718 190020 ) N ;
END PINS
END DESIGN
