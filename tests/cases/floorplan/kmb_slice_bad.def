VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kmb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 103788 130140 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1882 BY 474 STEP 54 270 ;
COMPONENTS 20 ;
    - u_bank0/u_ram fakeram_256x128 + FIXED ( 1080 1080 ) N ;
    - u_table_way0/u_ram fakeram_256x64 + FIXED ( 1080 85080 ) FN ;
    - u_bank1/u_ram fakeram_256x128 + FIXED ( 85988 1080 ) N ;
    - u_table_way1/u_ram fakeram_256x64 + FIXED ( 85988 85080 ) N ;
    - u_bank2/u_ram fakeram_256x128 + FIXED ( 35174 45060 ) N ;
    - u_bank3/u_ram fakeram_256x128 + FIXED ( 51894 45060 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - u_clkbuf BUFx4_ASAP7_75t_L + PLACED ( 40000 1350 ) N ;
    - u_sebuf BUFx2_ASAP7_75t_L + PLACED ( 42000 1350 ) N ;
    - u_outbuf BUFx2_ASAP7_75t_L + PLACED ( 44000 1350 ) N ;
    - u_walk/state_q_reg[0] SDFHx1_ASAP7_75t_L + PLACED ( 30000 3240 ) N ;
    - u_walk/count_q_reg[0] SDFHx1_ASAP7_75t_L + PLACED ( 30000 3510 ) FS ;
    - u_walk/state_q_reg[1] SDFHx1_ASAP7_75t_L + PLACED ( 33000 3240 ) N ;
    - u_walk/count_q_reg[1] SDFHx1_ASAP7_75t_L + PLACED ( 33000 3510 ) FS ;
    - u_walk/state_q_reg[2] SDFHx1_ASAP7_75t_L + PLACED ( 36000 3240 ) N ;
    - u_walk/count_q_reg[2] SDFHx1_ASAP7_75t_L + PLACED ( 36000 3510 ) FS ;
    - u_walk/state_q_reg[3] SDFHx1_ASAP7_75t_L + PLACED ( 39000 3240 ) N ;
    - u_walk/count_q_reg[3] SDFHx1_ASAP7_75t_L + PLACED ( 39000 3510 ) FS ;
    - u_walk/out_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 50000 3240 ) N ;
    - u_scanbuf BUFx2_ASAP7_75t_L + PLACED ( 46000 1350 ) N ;
END COMPONENTS
PINS 15 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 5000 12 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 7000 12 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 9000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 11000 12 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 13000 12 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 15000 12 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 17000 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 19000 12 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 21000 12 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 23000 12 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 25000 12 ) N ;
    - ins_valid + NET ins_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 27000 12 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 29000 130128 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -40000 -144 ) ( 40000 144 )
        + FIXED ( 51894 60000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -40000 -144 ) ( 40000 144 )
        + FIXED ( 51894 70000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 60000 ) ( 102708 60000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 102708 1080 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 70000 ) ( 102708 70000 ) ;
END SPECIALNETS
NETS 22 ;
    - clk_buf ( u_bank0/u_ram clk ) ( u_table_way0/u_ram clk ) ( u_bank1/u_ram clk ) ( u_table_way1/u_ram clk ) ( u_bank2/u_ram clk ) ( u_bank3/u_ram clk ) ( u_clkbuf Y ) ( u_walk/state_q_reg\[0\] CLK ) ( u_walk/count_q_reg\[0\] CLK ) ( u_walk/state_q_reg\[1\] CLK ) ( u_walk/count_q_reg\[1\] CLK ) ( u_walk/state_q_reg\[2\] CLK ) ( u_walk/count_q_reg\[2\] CLK ) ( u_walk/state_q_reg\[3\] CLK ) ( u_walk/count_q_reg\[3\] CLK ) ( u_walk/out_q_reg CLK ) + USE SIGNAL ;
    - core_clk ( u_clkbuf A ) ( PIN core_clk ) + USE SIGNAL ;
    - scan_en ( u_sebuf A ) ( PIN scan_en ) + USE SIGNAL ;
    - se_buf ( u_sebuf Y ) ( u_walk/state_q_reg\[0\] SE ) ( u_walk/count_q_reg\[0\] SE ) ( u_walk/state_q_reg\[1\] SE ) ( u_walk/count_q_reg\[1\] SE ) ( u_walk/state_q_reg\[2\] SE ) ( u_walk/count_q_reg\[2\] SE ) ( u_walk/state_q_reg\[3\] SE ) ( u_walk/count_q_reg\[3\] SE ) ( u_walk/out_q_reg SE ) + USE SIGNAL ;
    - ins_valid ( u_walk/state_q_reg\[0\] D ) ( u_walk/count_q_reg\[0\] D ) ( u_walk/state_q_reg\[1\] D ) ( u_walk/count_q_reg\[1\] D ) ( u_walk/state_q_reg\[2\] D ) ( u_walk/count_q_reg\[2\] D ) ( u_walk/state_q_reg\[3\] D ) ( u_walk/count_q_reg\[3\] D ) ( u_walk/out_q_reg D ) ( PIN ins_valid ) + USE SIGNAL
      + ROUTED M7 ( 25000 300 ) ( 25000 20000 ) ;
    - scan_in[0] ( u_walk/state_q_reg\[0\] SI ) ( PIN scan_in[0] ) + USE SIGNAL ;
    - chain_0_1 ( u_walk/state_q_reg\[0\] QN ) ( u_walk/count_q_reg\[0\] SI ) + USE SIGNAL ;
    - chain_0_2 ( u_walk/count_q_reg\[0\] QN ) ( u_outbuf A ) + USE SIGNAL ;
    - scan_out[0] ( u_outbuf Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( u_walk/state_q_reg\[1\] SI ) ( PIN scan_in[1] ) + USE SIGNAL ;
    - chain_1_1 ( u_walk/state_q_reg\[1\] QN ) ( u_walk/count_q_reg\[1\] SI ) + USE SIGNAL ;
    - scan_out[1] ( u_walk/count_q_reg\[1\] QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( u_walk/state_q_reg\[2\] SI ) ( PIN scan_in[2] ) + USE SIGNAL ;
    - chain_2_1 ( u_walk/state_q_reg\[2\] QN ) ( u_walk/count_q_reg\[2\] SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) + USE SIGNAL ;
    - chain_2_2 ( u_walk/count_q_reg\[2\] QN ) + USE SIGNAL ;
    - scan_in[3] ( u_walk/state_q_reg\[3\] SI ) ( PIN scan_in[3] ) + USE SIGNAL ;
    - chain_3_1 ( u_walk/state_q_reg\[3\] QN ) ( u_walk/count_q_reg\[3\] SI ) + USE SIGNAL ;
    - chain_3_2 ( u_walk/count_q_reg\[3\] QN ) ( u_walk/out_q_reg SI ) + USE SIGNAL ;
    - out_valid ( u_walk/out_q_reg QN ) ( u_scanbuf A ) ( PIN out_valid ) + USE SIGNAL ;
    - scan_out[3] ( u_scanbuf Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
END NETS
END DESIGN
