# check_channels.py must fail here: u_bank2 sits 6 um lower, so its channel to u_bank1 is 14 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN umbrail_hsb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 499176 317250 ) ;
COMPONENTS 12 ;
    - u_bank0 hsb_bank + FIXED ( 131136 231216 ) N ;
    - u_bank1 hsb_bank + FIXED ( 131136 162864 ) N ;
    - u_bank2 hsb_bank + FIXED ( 131136 88512 ) N ;
    - u_bank3 hsb_bank + FIXED ( 131136 26160 ) N ;
    - u_bank4 hsb_bank + FIXED ( 321072 231216 ) N ;
    - u_bank5 hsb_bank + FIXED ( 321072 162864 ) N ;
    - u_bank6 hsb_bank + FIXED ( 321072 94512 ) N ;
    - u_bank7 hsb_bank + FIXED ( 321072 26160 ) N ;
    - u_stream0 hsb_stream + FIXED ( 2160 240864 ) N ;
    - u_stream1 hsb_stream + FIXED ( 2160 162672 ) N ;
    - u_stream2 hsb_stream + FIXED ( 2160 84432 ) N ;
    - u_stream3 hsb_stream + FIXED ( 2160 6240 ) N ;
END COMPONENTS
END DESIGN
