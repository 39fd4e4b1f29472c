VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kmb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
COMPONENTS 16 ;
    - u_slice0 kmb_slice + FIXED ( 5000 5000 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 200000 150000 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 210000 150000 ) N ;
    - u_link.valid_q SDFHx1_ASAP7_75t_L + PLACED ( 220000 150000 ) N ;
    - u_link.data_q SDFHx1_ASAP7_75t_L + PLACED ( 230000 150000 ) N ;
    - u_link.done_q SDFHx1_ASAP7_75t_L + PLACED ( 240000 150000 ) FS ;
    - _100_ INVx1_ASAP7_75t_L + PLACED ( 250000 150000 ) N ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 260000 150000 ) N ;
    - output1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 270000 150000 ) N ;
    - output2 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 280000 150000 ) N ;
    - input1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 290000 150000 ) N ;
    - _102_ AND2x2_ASAP7_75t_L + PLACED ( 300000 150000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 190000 150000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 310000 150000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 320000 150000 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 330000 150000 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 150000 ) N ;
    - km_credit[0] + NET km_credit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 399990 120000 ) N ;
    - km_valid[0] + NET km_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 399990 121000 ) N ;
    - km_data[0] + NET km_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 399966 122000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 140000 ) N ;
END PINS
NETS 12 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0 A ) + USE CLOCK
      + ROUTED M4 ( 84 150000 ) ( 200100 * ) VIA45 ;
    - clknet_0 ( clkbuf_0 Y ) ( u_gate.u_icg CLK ) ( u_link.done_q CLK ) ( u_slice0 core_clk ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M5 ( 200300 150000 ) ( * 160000 ) VIA45
      NEW M4 ( 200300 160000 ) ( 240200 * ) VIA45
      NEW M4 ( 200300 160000 ) ( 25000 * 24 ) VIA45
      NEW M3 ( 210100 150100 ) RECT ( -20 -12 20 12 ) ;
    - gated_clk ( u_gate.u_icg GCLK ) ( u_link.valid_q CLK ) ( u_link.data_q CLK ) + USE CLOCK
      + ROUTED M3 ( 210500 150000 ) ( * 152000 ) VIA34
      NEW M4 ( 210500 152000 ) ( 230100 * )
      NEW M4 ( 220100 152000 ) ( * 150100 ) ;
    - scan_en ( PIN scan_en ) ( u_gate.u_icg SE ) + USE SIGNAL
      + ROUTED M4 ( 84 140000 ) ( 210200 * ) ;
    - net1 ( u_link.valid_q QN ) ( _100_ A ) + USE SIGNAL ;
    - net2 ( _100_ Y ) ( output1 A ) + USE SIGNAL ;
    - km_valid[0] ( PIN km_valid[0] ) ( output1 Y ) + USE SIGNAL
      + ROUTED M4 ( 270000 150100 ) ( 399958 * ) ;
    - net3 ( u_link.data_q QN ) ( _101_ A ) + USE SIGNAL ;
    - net4 ( _101_ Y ) ( output2 A ) + USE SIGNAL ;
    - km_data[0] ( PIN km_data[0] ) ( output2 Y ) + USE SIGNAL ;
    - km_credit[0] ( PIN km_credit[0] ) ( hold1 A ) + USE SIGNAL ;
    - net5 ( hold1 Y ) ( input1 A ) + USE SIGNAL ;
END NETS
END DESIGN
