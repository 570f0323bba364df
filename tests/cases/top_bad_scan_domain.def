VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 162000 ) ;
ROW ROW_20 asap7sc7p5t 19980 5400 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 19980 8100 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 19980 10800 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 19980 27000 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 19980 54000 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- u_slice_0 sbu_slice + FIXED ( 60000 20000 ) N ;
- u_slice_1 sbu_slice + FIXED ( 60000 32800 ) N ;
- u_slice_2 sbu_slice + FIXED ( 60000 45600 ) N ;
- u_slice_3 sbu_slice + FIXED ( 60000 58400 ) N ;
- u_bias_0 fakeram_256x64 + FIXED ( 2000 2000 ) FN ;
- u_bias_1 fakeram_256x64 + FIXED ( 2000 46000 ) FN ;
- t0 SDFHx1_ASAP7_75t_R + PLACED ( 21060 10800 ) N ;
- t1 SDFHx1_ASAP7_75t_R + PLACED ( 21060 54000 ) N ;
- u_clk_buf BUFx2_ASAP7_75t_R + PLACED ( 25920 27000 ) N ;
- u_apb_sync.first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30240 5400 ) N ;
- u_apb_sync.second$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 30240 8100 ) N ;
- a0 SDFHx1_ASAP7_75t_R + PLACED ( 32400 5400 ) N ;
- u_out_inv INVx1_ASAP7_75t_R + PLACED ( 34560 5400 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 19980 5400 ) N ;
END COMPONENTS
PINS 27 ;
- d2h_req_valid + NET d2h_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 30000 ) N ;
- d2h_data_valid + NET d2h_data_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 32000 ) N ;
- h2d_rsp_valid + NET h2d_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 34000 ) N ;
- snp_req_valid + NET snp_req_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 80000 162000 ) N ;
- snp_rsp_valid + NET snp_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 82000 162000 ) N ;
- mesh_tx_valid + NET mesh_tx_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 120000 60000 ) N ;
- mesh_cpl_valid + NET mesh_cpl_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 120000 62000 ) N ;
- apb_clk + NET apb_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 0 ) N ;
- apb_rst_n + NET apb_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20500 0 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 21000 0 ) N ;
- apb_pready + NET apb_pready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 21500 0 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 0 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 40500 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 41000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 41500 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50500 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 51000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 51500 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 52000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 52500 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 53000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 53500 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 54000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 54500 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 55000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 55500 0 ) N ;
END PINS
BLOCKAGES 9 ;
- PLACEMENT RECT ( 0 112000 ) ( 50000 162000 ) ;
- LAYER M1 RECT ( 0 112000 ) ( 50000 162000 ) ;
- LAYER M2 RECT ( 0 112000 ) ( 25000 162000 ) ;
- LAYER M2 RECT ( 25000 112000 ) ( 50000 162000 ) ;
- LAYER M3 RECT ( 0 112000 ) ( 50000 162000 ) ;
- LAYER M4 RECT ( 0 112000 ) ( 50000 162000 ) ;
- LAYER M5 RECT ( 0 112000 ) ( 50000 162000 ) ;
- LAYER M6 RECT ( 0 112000 ) ( 50000 162000 ) ;
- LAYER M7 RECT ( 0 112000 ) ( 50000 162000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED M8 1600 + SHAPE STRIPE ( 0 130000 ) ( 120000 130000 )
    NEW M9 1600 + SHAPE STRIPE ( 25000 0 ) ( 25000 162000 ) ;
- VSS + USE GROUND
  + ROUTED M8 1600 + SHAPE STRIPE ( 0 140000 ) ( 120000 140000 ) ;
END SPECIALNETS
NETS 34 ;
- core_clk ( PIN core_clk ) ( u_clk_buf A ) + USE CLOCK ;
- clk_leaf ( u_clk_buf Y ) ( a0 CLK ) ( t0 CLK ) ( t1 CLK ) ( u_bias_0 clk ) ( u_bias_1 clk )
  ( u_slice_0 core_clk ) ( u_slice_1 core_clk ) ( u_slice_2 core_clk ) ( u_slice_3 core_clk ) + USE CLOCK ;
- apb_clk ( PIN apb_clk ) ( u_apb_sync.first$_DFF_P_ CLK ) ( u_apb_sync.second$_DFF_P_ CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( t0 SE ) ( t1 SE ) ( a0 SE ) ( u_apb_sync.first$_DFF_P_ SE ) ( u_apb_sync.second$_DFF_P_ SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_slice_0 scan_in[0] ) ;
- scan_out[0] ( u_slice_0 scan_out[0] ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_slice_1 scan_in[0] ) ;
- scan_out[1] ( u_slice_1 scan_out[0] ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_slice_2 scan_in[0] ) ;
- scan_out[2] ( u_slice_2 scan_out[0] ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_slice_3 scan_in[0] ) ;
- scan_out[3] ( u_slice_3 scan_out[0] ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( t0 SI ) ;
- t0_qn ( t0 QN ) ( t1 SI ) ;
- scan_out[4] ( t1 QN ) ( PIN scan_out[4] )
  + ROUTED M4 ( 22300 54135 ) ( 70000 * ) VIA45
    NEW M5 ( 70000 54135 ) ( * 60000 ) VIA56
    NEW M6 ( 70000 60000 ) VIA67
    NEW M7 ( 70000 60000 ) ( * 0 ) ;
- scan_in[5] ( PIN scan_in[5] ) ( u_apb_sync.first$_DFF_P_ SI ) ;
- apb_first ( u_apb_sync.first$_DFF_P_ QN ) ( u_apb_sync.second$_DFF_P_ SI ) ( u_apb_sync.second$_DFF_P_ D ) ;
- apb_second ( u_apb_sync.second$_DFF_P_ QN ) ( a0 SI ) ( a0 D ) ;
- a0_qn ( a0 QN ) ( u_out_inv A ) ;
- scan_out[5] ( u_out_inv Y ) ( PIN scan_out[5] ) ;
- bias_0 ( u_bias_0 rd_out[0] ) ( t0 D ) ;
- bias_1 ( u_bias_1 rd_out[0] ) ( t1 D ) ;
- d2h_req_valid ( PIN d2h_req_valid ) ( u_bias_0 ce_in )
  + ROUTED M4 ( 0 30000 ) ( 21000 * ) ;
- d2h_data_valid ( PIN d2h_data_valid ) ( u_bias_1 ce_in ) ;
- h2d_rsp_valid ( PIN h2d_rsp_valid ) ;
- snp_req_valid ( PIN snp_req_valid ) ( u_apb_sync.first$_DFF_P_ D ) ;
- snp_rsp_valid ( PIN snp_rsp_valid ) ;
- mesh_tx_valid ( PIN mesh_tx_valid ) ;
- mesh_cpl_valid ( PIN mesh_cpl_valid ) ;
- apb_rst_n ( PIN apb_rst_n ) ;
- apb_psel ( PIN apb_psel ) ;
- apb_pready ( PIN apb_pready ) ;
- core_rst_n ( PIN core_rst_n ) ;
- test_mode ( PIN test_mode ) ;
END NETS
END DESIGN
