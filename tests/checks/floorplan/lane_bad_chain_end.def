VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bmrx_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1350 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1890 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_L + FIXED ( 5292 1080 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + FIXED ( 5292 1350 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_L + FIXED ( 5292 1620 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_L + FIXED ( 5292 1890 ) N ;
    - state_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1188 1080 ) N ;
    - count_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2538 1080 ) N ;
    - ring_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3888 1080 ) N ;
    - u_cfg_sync.sync$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 1188 1350 ) N ;
    - u_cfg_sync.meta$_SDFF_PP0_ SDFHx1_ASAP7_75t_L + PLACED ( 2538 1350 ) N ;
    - lockup_1 DLLx1_ASAP7_75t_L + PLACED ( 1188 1620 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 2000 1890 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 2270 1890 ) N ;
    - buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 2540 1890 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 2810 1890 ) N ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 3200 1890 ) N ;
    - inverter_1 INVx1_ASAP7_75t_L + PLACED ( 3362 1890 ) N ;
    - inverter_2 INVx1_ASAP7_75t_L + PLACED ( 3524 1890 ) N ;
END COMPONENTS
PINS 13 ;
    - dsp_clk + NET dsp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 3240 3240 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 1500 3240 ) N ;
    - busy + NET busy + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 4500 3240 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 1000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 2000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 2500 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 3000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 3500 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -18 ) ( 9 18 )
        + PLACED ( 4000 0 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 2000 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 6480 2000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -9 -18 ) ( 9 18 )
        + PLACED ( 3000 1600 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -9 -18 ) ( 9 18 )
        + PLACED ( 3500 1600 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 1000 0 ) ( 1000 3000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 1000 0 ) ( 1000 3000 ) ;
END SPECIALNETS
NETS 20 ;
    - dsp_clk ( PIN dsp_clk ) ( buffer_3 A ) + USE SIGNAL ;
    - clock_leaf ( buffer_3 Y ) ( state_q$_DFF_P_ CLK ) ( count_q\[0\]$_DFF_P_ CLK ) ( u_cfg_sync.sync$_SDFF_PP0_ CLK ) ( u_cfg_sync.meta$_SDFF_PP0_ CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( ring_q$_DFF_P_ CLK ) ( lockup_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( state_q$_DFF_P_ SE ) ( count_q\[0\]$_DFF_P_ SE ) ( ring_q$_DFF_P_ SE ) ( u_cfg_sync.sync$_SDFF_PP0_ SE ) ( u_cfg_sync.meta$_SDFF_PP0_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( buffer_0 A ) + USE SIGNAL ;
    - chain_0_in ( buffer_0 Y ) ( state_q$_DFF_P_ SI ) + USE SIGNAL ;
    - f0_q ( state_q$_DFF_P_ QN ) ( count_q\[0\]$_DFF_P_ SI ) ( count_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - f1_q ( count_q\[0\]$_DFF_P_ QN ) ( buffer_1 A ) ( inverter_1 A ) + USE SIGNAL ;
    - scan_out[0] ( buffer_1 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( ring_q$_DFF_P_ SI ) + USE SIGNAL ;
    - f2_q ( ring_q$_DFF_P_ QN ) ( lockup_1 D ) ( inverter_2 A ) + USE SIGNAL ;
    - lockup_q ( lockup_1 Q ) ( u_cfg_sync.sync$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - f3_q ( u_cfg_sync.sync$_SDFF_PP0_ QN ) ( u_cfg_sync.meta$_SDFF_PP0_ SI ) ( u_cfg_sync.meta$_SDFF_PP0_ D ) + USE SIGNAL ;
    - f4_q ( u_cfg_sync.meta$_SDFF_PP0_ QN ) ( buffer_2 A ) + USE SIGNAL ;
    - scan_out[1] ( buffer_2 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) ( inverter_0 A ) + USE SIGNAL ;
    - sample ( inverter_0 Y ) ( state_q$_DFF_P_ D ) + USE SIGNAL ;
    - busy ( inverter_1 Y ) ( PIN busy ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) ( ring_q$_DFF_P_ D ) ( u_cfg_sync.sync$_SDFF_PP0_ D ) + USE SIGNAL ;
    - ring_out_valid ( inverter_2 Y ) ( PIN ring_out_valid ) + USE SIGNAL ;
END NETS
END DESIGN
