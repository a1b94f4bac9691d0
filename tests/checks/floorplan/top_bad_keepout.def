VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN heron_bmrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 142840 96180 ) ;
ROW ROW_0 asap7sc7p5t 540 5940 N DO 2625 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 6210 FS DO 2625 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 6480 N DO 2625 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 6750 FS DO 2625 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 7020 N DO 2625 BY 1 STEP 54 0 ;
COMPONENTS 50 ;
    - u_lane0 bmrx_lane + FIXED ( 2160 2160 ) N ;
    - g_lane_0.u_store.u_ram fakeram_256x128 + FIXED ( 2160 9180 ) N ;
    - u_lane1 bmrx_lane + FIXED ( 19440 2160 ) N ;
    - g_lane_1.u_store.u_ram fakeram_256x128 + FIXED ( 19440 9180 ) N ;
    - u_lane2 bmrx_lane + FIXED ( 36720 2160 ) N ;
    - g_lane_2.u_store.u_ram fakeram_256x128 + FIXED ( 36720 9180 ) N ;
    - u_lane3 bmrx_lane + FIXED ( 54000 2160 ) N ;
    - g_lane_3.u_store.u_ram fakeram_256x128 + FIXED ( 54000 9180 ) N ;
    - u_lane4 bmrx_lane + FIXED ( 71280 2160 ) N ;
    - g_lane_4.u_store.u_ram fakeram_256x128 + FIXED ( 71280 9180 ) N ;
    - u_lane5 bmrx_lane + FIXED ( 88560 2160 ) N ;
    - g_lane_5.u_store.u_ram fakeram_256x128 + FIXED ( 88560 9180 ) N ;
    - u_lane6 bmrx_lane + FIXED ( 105840 2160 ) N ;
    - g_lane_6.u_store.u_ram fakeram_256x128 + FIXED ( 105840 9180 ) N ;
    - u_lane7 bmrx_lane + FIXED ( 123120 2160 ) N ;
    - g_lane_7.u_store.u_ram fakeram_256x128 + FIXED ( 123120 9180 ) N ;
    - clock_select INVx1_ASAP7_75t_SL + PLACED ( 600 5940 ) N ;
    - clock_mux AO22x2_ASAP7_75t_SL + PLACED ( 600 6210 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_SL + PLACED ( 600 6480 ) N ;
    - top_a$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 600 6750 ) N ;
    - top_b$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 600 7020 ) N ;
    - grant_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2100 5940 ) N ;
    - lockup_17 DLLx1_ASAP7_75t_L + PLACED ( 2100 6210 ) N ;
    - ring_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2100 6480 ) N ;
    - g_lane_0.u_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 2100 6750 ) N ;
    - g_lane_1.u_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 2100 7020 ) N ;
    - g_lane_2.u_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 3600 5940 ) N ;
    - g_lane_3.u_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 3600 6210 ) N ;
    - g_lane_4.u_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 3600 6480 ) N ;
    - g_lane_5.u_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 3600 6750 ) N ;
    - g_lane_6.u_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 3600 7020 ) N ;
    - g_lane_7.u_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 5100 5940 ) N ;
    - tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 5100 6210 ) N ;
    - scan_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 5100 6480 ) N ;
    - scan_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 5100 6750 ) N ;
    - scan_buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 5100 7020 ) N ;
    - scan_buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 6600 5940 ) N ;
    - scan_buffer_4 BUFx2_ASAP7_75t_L + PLACED ( 6600 6210 ) N ;
    - scan_buffer_5 BUFx2_ASAP7_75t_L + PLACED ( 6600 6480 ) N ;
    - scan_buffer_6 BUFx2_ASAP7_75t_L + PLACED ( 6600 6750 ) N ;
    - scan_buffer_7 BUFx2_ASAP7_75t_L + PLACED ( 6600 7020 ) N ;
    - scan_buffer_8 BUFx2_ASAP7_75t_L + PLACED ( 8100 5940 ) N ;
    - scan_buffer_9 BUFx2_ASAP7_75t_L + PLACED ( 8100 6210 ) N ;
    - scan_buffer_10 BUFx2_ASAP7_75t_L + PLACED ( 8100 6480 ) N ;
    - scan_buffer_11 BUFx2_ASAP7_75t_L + PLACED ( 8100 6750 ) N ;
    - scan_buffer_12 BUFx2_ASAP7_75t_L + PLACED ( 8100 7020 ) N ;
    - scan_buffer_13 BUFx2_ASAP7_75t_L + PLACED ( 9600 5940 ) N ;
    - scan_buffer_14 BUFx2_ASAP7_75t_L + PLACED ( 9600 6210 ) N ;
    - scan_buffer_15 BUFx2_ASAP7_75t_L + PLACED ( 9600 6480 ) N ;
    - intruder BUFx2_ASAP7_75t_L + PLACED ( 90560 8640 ) N ;
END COMPONENTS
PINS 65 ;
    - dsp_clk + NET dsp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 1000 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 1500 ) N ;
    - dsp_rst_n + NET dsp_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 800 0 ) N ;
    - mac_clk + NET mac_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 20000 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 21000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 22000 ) N ;
    - mac_rst_n + NET mac_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 23000 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 24000 ) N ;
    - gnt_valid + NET gnt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 25000 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 26000 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 27000 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 28000 ) N ;
    - gnt_ready + NET gnt_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 29000 ) N ;
    - ring_out_valid + NET ring_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 30000 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 31000 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 0 32000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 1200 0 ) N ;
    - smp_valid[0] + NET smp_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 3160 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 4160 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 5160 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 6160 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 7160 0 ) N ;
    - sym_valid[0] + NET sym_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 5160 96180 ) N ;
    - smp_valid[1] + NET smp_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 20440 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 21440 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 22440 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 23440 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 24440 0 ) N ;
    - sym_valid[1] + NET sym_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 22440 96180 ) N ;
    - smp_valid[2] + NET smp_valid[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 37720 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 38720 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 39720 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 40720 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 41720 0 ) N ;
    - sym_valid[2] + NET sym_valid[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 39720 96180 ) N ;
    - smp_valid[3] + NET smp_valid[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 55000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 56000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 57000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 58000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 59000 0 ) N ;
    - sym_valid[3] + NET sym_valid[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 57000 96180 ) N ;
    - smp_valid[4] + NET smp_valid[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 72280 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 73280 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 74280 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 75280 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 76280 0 ) N ;
    - sym_valid[4] + NET sym_valid[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 74280 96180 ) N ;
    - smp_valid[5] + NET smp_valid[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 89560 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 90560 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 91560 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 92560 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 93560 0 ) N ;
    - sym_valid[5] + NET sym_valid[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 91560 96180 ) N ;
    - smp_valid[6] + NET smp_valid[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 106840 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 107840 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 108840 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 109840 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 110840 0 ) N ;
    - sym_valid[6] + NET sym_valid[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 108840 96180 ) N ;
    - smp_valid[7] + NET smp_valid[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 124120 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 125120 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 126120 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 127120 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 128120 0 ) N ;
    - sym_valid[7] + NET sym_valid[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 -18 ) ( 9 18 )
        + PLACED ( 126120 96180 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 75 ;
    - dsp_clk ( PIN dsp_clk ) ( clock_mux A1 ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) ( clock_mux B1 ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( clock_mux B2 ) ( clock_select A ) ( g_lane_0.u_gate.u_icg SE ) ( g_lane_1.u_gate.u_icg SE ) ( g_lane_2.u_gate.u_icg SE ) ( g_lane_3.u_gate.u_icg SE ) ( g_lane_4.u_gate.u_icg SE ) ( g_lane_5.u_gate.u_icg SE ) ( g_lane_6.u_gate.u_icg SE ) ( g_lane_7.u_gate.u_icg SE ) + USE SIGNAL ;
    - functional_select ( clock_select Y ) ( clock_mux A2 ) + USE SIGNAL ;
    - clock_root ( clock_mux Y ) ( clock_buffer A ) ( g_lane_0.u_gate.u_icg CLK ) ( g_lane_1.u_gate.u_icg CLK ) ( g_lane_2.u_gate.u_icg CLK ) ( g_lane_3.u_gate.u_icg CLK ) ( g_lane_4.u_gate.u_icg CLK ) ( g_lane_5.u_gate.u_icg CLK ) ( g_lane_6.u_gate.u_icg CLK ) ( g_lane_7.u_gate.u_icg CLK ) + USE SIGNAL ;
    - register_clock ( clock_buffer Y ) ( top_a$_DFF_P_ CLK ) ( top_b$_DFF_P_ CLK ) ( g_lane_0.u_store.u_ram clk ) ( g_lane_1.u_store.u_ram clk ) ( g_lane_2.u_store.u_ram clk ) ( g_lane_3.u_store.u_ram clk ) ( g_lane_4.u_store.u_ram clk ) ( g_lane_5.u_store.u_ram clk ) ( g_lane_6.u_store.u_ram clk ) ( g_lane_7.u_store.u_ram clk ) + USE SIGNAL ;
    - lane_clock_0 ( g_lane_0.u_gate.u_icg GCLK ) ( u_lane0 dsp_clk ) + USE SIGNAL ;
    - lane_clock_1 ( g_lane_1.u_gate.u_icg GCLK ) ( u_lane1 dsp_clk ) + USE SIGNAL ;
    - lane_clock_2 ( g_lane_2.u_gate.u_icg GCLK ) ( u_lane2 dsp_clk ) + USE SIGNAL ;
    - lane_clock_3 ( g_lane_3.u_gate.u_icg GCLK ) ( u_lane3 dsp_clk ) + USE SIGNAL ;
    - lane_clock_4 ( g_lane_4.u_gate.u_icg GCLK ) ( u_lane4 dsp_clk ) + USE SIGNAL ;
    - lane_clock_5 ( g_lane_5.u_gate.u_icg GCLK ) ( u_lane5 dsp_clk ) + USE SIGNAL ;
    - lane_clock_6 ( g_lane_6.u_gate.u_icg GCLK ) ( u_lane6 dsp_clk ) + USE SIGNAL ;
    - lane_clock_7 ( g_lane_7.u_gate.u_icg GCLK ) ( u_lane7 dsp_clk ) + USE SIGNAL ;
    - gate_enable ( tie_high H ) ( g_lane_0.u_gate.u_icg ENA ) ( g_lane_1.u_gate.u_icg ENA ) ( g_lane_2.u_gate.u_icg ENA ) ( g_lane_3.u_gate.u_icg ENA ) ( g_lane_4.u_gate.u_icg ENA ) ( g_lane_5.u_gate.u_icg ENA ) ( g_lane_6.u_gate.u_icg ENA ) ( g_lane_7.u_gate.u_icg ENA ) + USE SIGNAL ;
    - mac_clk ( PIN mac_clk ) ( grant_q$_DFF_P_ CLK ) ( lockup_17 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( ring_q$_DFF_P_ CLK ) ( u_lane0 ring_clk ) ( u_lane1 ring_clk ) ( u_lane2 ring_clk ) ( u_lane3 ring_clk ) ( u_lane4 ring_clk ) ( u_lane5 ring_clk ) ( u_lane6 ring_clk ) ( u_lane7 ring_clk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( top_a$_DFF_P_ SE ) ( top_b$_DFF_P_ SE ) ( grant_q$_DFF_P_ SE ) ( ring_q$_DFF_P_ SE ) ( u_lane0 scan_en ) ( u_lane1 scan_en ) ( u_lane2 scan_en ) ( u_lane3 scan_en ) ( u_lane4 scan_en ) ( u_lane5 scan_en ) ( u_lane6 scan_en ) ( u_lane7 scan_en ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( top_a$_DFF_P_ SI ) + USE SIGNAL ;
    - top_a_q ( top_a$_DFF_P_ QN ) ( top_b$_DFF_P_ SI ) ( top_b$_DFF_P_ D ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( top_b$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( grant_q$_DFF_P_ SI ) + USE SIGNAL ;
    - grant_q ( grant_q$_DFF_P_ QN ) ( lockup_17 D ) ( PIN gnt_ready ) + USE SIGNAL ;
    - lockup_q ( lockup_17 Q ) ( ring_q$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( ring_q$_DFF_P_ QN ) + USE SIGNAL ;
    - gnt_valid ( PIN gnt_valid ) ( grant_q$_DFF_P_ D ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) ( ring_q$_DFF_P_ D ) ( top_a$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_lane0 scan_in[0] ) + USE SIGNAL ;
    - lane_scan_out_0 ( u_lane0 scan_out[0] ) ( scan_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_lane0 scan_in[1] ) + USE SIGNAL ;
    - lane_scan_out_1 ( u_lane0 scan_out[1] ) ( scan_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_lane1 scan_in[0] ) + USE SIGNAL ;
    - lane_scan_out_2 ( u_lane1 scan_out[0] ) ( scan_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_lane1 scan_in[1] ) + USE SIGNAL ;
    - lane_scan_out_3 ( u_lane1 scan_out[1] ) ( scan_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_lane2 scan_in[0] ) + USE SIGNAL ;
    - lane_scan_out_4 ( u_lane2 scan_out[0] ) ( scan_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( scan_buffer_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_lane2 scan_in[1] ) + USE SIGNAL ;
    - lane_scan_out_5 ( u_lane2 scan_out[1] ) ( scan_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( scan_buffer_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_lane3 scan_in[0] ) + USE SIGNAL ;
    - lane_scan_out_6 ( u_lane3 scan_out[0] ) ( scan_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( scan_buffer_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_lane3 scan_in[1] ) + USE SIGNAL ;
    - lane_scan_out_7 ( u_lane3 scan_out[1] ) ( scan_buffer_7 A ) + USE SIGNAL ;
    - scan_out[7] ( scan_buffer_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_lane4 scan_in[0] ) + USE SIGNAL ;
    - lane_scan_out_8 ( u_lane4 scan_out[0] ) ( scan_buffer_8 A ) + USE SIGNAL ;
    - scan_out[8] ( scan_buffer_8 Y ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_lane4 scan_in[1] ) + USE SIGNAL ;
    - lane_scan_out_9 ( u_lane4 scan_out[1] ) ( scan_buffer_9 A ) + USE SIGNAL ;
    - scan_out[9] ( scan_buffer_9 Y ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_lane5 scan_in[0] ) + USE SIGNAL ;
    - lane_scan_out_10 ( u_lane5 scan_out[0] ) ( scan_buffer_10 A ) + USE SIGNAL ;
    - scan_out[10] ( scan_buffer_10 Y ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_lane5 scan_in[1] ) + USE SIGNAL ;
    - lane_scan_out_11 ( u_lane5 scan_out[1] ) ( scan_buffer_11 A ) + USE SIGNAL ;
    - scan_out[11] ( scan_buffer_11 Y ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_lane6 scan_in[0] ) + USE SIGNAL ;
    - lane_scan_out_12 ( u_lane6 scan_out[0] ) ( scan_buffer_12 A ) + USE SIGNAL ;
    - scan_out[12] ( scan_buffer_12 Y ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_lane6 scan_in[1] ) + USE SIGNAL ;
    - lane_scan_out_13 ( u_lane6 scan_out[1] ) ( scan_buffer_13 A ) + USE SIGNAL ;
    - scan_out[13] ( scan_buffer_13 Y ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_lane7 scan_in[0] ) + USE SIGNAL ;
    - lane_scan_out_14 ( u_lane7 scan_out[0] ) ( scan_buffer_14 A ) + USE SIGNAL ;
    - scan_out[14] ( scan_buffer_14 Y ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_lane7 scan_in[1] ) + USE SIGNAL ;
    - lane_scan_out_15 ( u_lane7 scan_out[1] ) ( scan_buffer_15 A ) + USE SIGNAL ;
    - scan_out[15] ( scan_buffer_15 Y ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
