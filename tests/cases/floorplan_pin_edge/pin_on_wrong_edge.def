# check_floorplan.py must fail pin_sides here: llr0_valid stands on the east edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN umbrail_hsb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 482922 317250 ) ;
COMPONENTS 12 ;
    - u_bank0 hsb_bank + FIXED ( 114912 231216 ) N ;
    - u_bank1 hsb_bank + FIXED ( 114912 162864 ) N ;
    - u_bank2 hsb_bank + FIXED ( 114912 94512 ) N ;
    - u_bank3 hsb_bank + FIXED ( 114912 26160 ) N ;
    - u_bank4 hsb_bank + FIXED ( 304848 231216 ) N ;
    - u_bank5 hsb_bank + FIXED ( 304848 162864 ) N ;
    - u_bank6 hsb_bank + FIXED ( 304848 94512 ) N ;
    - u_bank7 hsb_bank + FIXED ( 304848 26160 ) N ;
    - u_stream0 hsb_stream + FIXED ( 2184 240864 ) N ;
    - u_stream1 hsb_stream + FIXED ( 2184 162672 ) N ;
    - u_stream2 hsb_stream + FIXED ( 2184 84432 ) N ;
    - u_stream3 hsb_stream + FIXED ( 2184 6240 ) N ;
END COMPONENTS
PINS 14 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 242412 42 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 231996 42 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 235932 317208 ) N ;
    - llr0_valid + NET llr0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 482880 248892 ) W ;
    - llr3_ready + NET llr3_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 14556 ) N ;
    - mac_evt_valid + NET mac_evt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 293628 317208 ) N ;
    - rd_req_valid + NET rd_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 482880 311580 ) N ;
    - rd_rsp_last + NET rd_rsp_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 482880 311532 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 447708 42 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 456684 42 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 454044 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 231180 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 177036 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 231948 42 ) N ;
END PINS
END DESIGN
