VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harlane_ec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2808960 1757700 ) ;
ROW ROW_0 CoreSite 9600 7560 N DO 5812 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 1746360 N DO 5812 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - clk_root sg13g2_buf_16 + PLACED ( 1400160 17640 ) N ;
    - u_core.rx_valid sg13g2_sdfrbpq_1 + PLACED ( 9600 878220 ) N ;
    - u_core.u_residual.valid_out sg13g2_sdfrbpq_1 + PLACED ( 2760000 878220 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
