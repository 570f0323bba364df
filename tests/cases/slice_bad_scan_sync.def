VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 27108 28080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 502 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 502 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 502 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- u_west fakeregfile_64x64 + FIXED ( 2160 0 ) FN ;
- u_east fakeregfile_64x64 + FIXED ( 16588 0 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 10584 0 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 10584 27540 ) N ;
- f0 SDFHx1_ASAP7_75t_R + PLACED ( 10584 2700 ) N ;
- f1 SDFHx1_ASAP7_75t_R + PLACED ( 10584 5400 ) N ;
- u_hold HB1xp67_ASAP7_75t_R + PLACED ( 12204 5400 ) N ;
- f2 SDFHx1_ASAP7_75t_R + PLACED ( 14904 8100 ) N ;
- u_and AND2x2_ASAP7_75t_SL + PLACED ( 14904 10800 ) N ;
- u_clk_buf BUFx2_ASAP7_75t_R + PLACED ( 12960 13500 ) N ;
- u_flag_sync.first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10584 16200 ) N ;
- u_flag_sync.second$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10584 18900 ) N ;
- u_out_inv INVx1_ASAP7_75t_R + PLACED ( 12204 18900 ) N ;
END COMPONENTS
PINS 13 ;
- disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 5000 ) N ;
- snp_valid + NET snp_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 7000 ) N ;
- h2d_valid + NET h2d_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 9000 ) N ;
- egr_valid + NET egr_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 27108 5000 ) N ;
- cpl_valid + NET cpl_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 27108 7000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 12000 0 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 12500 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 11000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 11500 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 13000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 13500 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 14000 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 14500 0 ) N ;
END PINS
NETS 21 ;
- core_clk ( PIN core_clk ) ( u_clk_buf A ) + USE CLOCK ;
- clk_leaf ( u_clk_buf Y ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( u_flag_sync.first$_DFF_P_ CLK )
  ( u_flag_sync.second$_DFF_P_ CLK ) ( u_west rclk ) ( u_west wclk ) ( u_east rclk ) ( u_east wclk ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( f0 SE ) ( f1 SE ) ( f2 SE ) ( u_flag_sync.first$_DFF_P_ SE ) ( u_flag_sync.second$_DFF_P_ SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( f0 SI )
  + ROUTED M5 ( 11000 0 ) ( * 2835 ) VIA45
    NEW M4 ( 11000 2835 ) ( 10900 * ) ;
- f0_qn ( f0 QN ) ( f1 SI ) ( f1 D ) ;
- f1_qn ( f1 QN ) ( u_hold A ) ;
- f1_hold ( u_hold Y ) ( f2 SI ) ( f2 D ) ;
- scan_out[0] ( f2 QN ) ( PIN scan_out[0] )
  + ROUTED M4 ( 15800 8235 ) ( 16100 * ) VIA45
    NEW M5 ( 16100 8235 ) ( * 8600 ) VIA56
    NEW M6 ( 16100 8600 ) ( 11500 * ) VIA56
    NEW M5 ( 11500 8600 ) ( * 0 ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_flag_sync.second$_DFF_P_ SI ) ;
- sync_first ( u_flag_sync.first$_DFF_P_ QN ) ( u_flag_sync.second$_DFF_P_ D ) ( u_out_inv A ) ;
- sync_second ( u_flag_sync.second$_DFF_P_ QN ) ( u_flag_sync.first$_DFF_P_ SI ) ;
- scan_out[1] ( u_out_inv Y ) ( PIN scan_out[1] ) ;
- read_data ( u_west rdata_out[0] ) ( f0 D ) ;
- write_data ( u_and Y ) ( u_east wdata_in[0] ) ;
- disp_valid ( PIN disp_valid ) ( u_and A )
  + ROUTED M4 ( 0 5000 ) ( 14950 * ) ;
- snp_valid ( PIN snp_valid ) ( u_and B ) ;
- cpl_valid ( PIN cpl_valid ) ( u_flag_sync.first$_DFF_P_ D ) ;
- h2d_valid ( PIN h2d_valid ) ;
- egr_valid ( PIN egr_valid ) ;
- core_rst_n ( PIN core_rst_n ) ;
- test_mode ( PIN test_mode ) ;
END NETS
END DESIGN
