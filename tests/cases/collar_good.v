module collar_good (clk, scan_en, scan_in, func_in, test_in, read_out);
 input clk;
 input scan_en;
 input scan_in;
 input [5:0] func_in;
 input [5:0] test_in;
 output [1:0] read_out;

 wire mode;
 wire select;
 wire select_n;
 wire test_ce;
 wire test_we;
 wire test_addr0;
 wire test_addr1;
 wire test_data;
 wire func_ce;
 wire func_we;
 wire func_addr0;
 wire func_addr1;
 wire func_data0;
 wire func_data1;
 wire ce_mux;
 wire ce_pin;
 wire we_test;
 wire we_func;
 wire we_pin;
 wire addr0_mux;
 wire addr0_pin;
 wire addr1_mux;
 wire addr1_pin;
 wire data_test;
 wire data0_pin;
 wire data1_pin;
 wire read0;
 wire read1;
 wire read0_buffered;
 wire read1_inverted;

 // COMMAND REGISTER
 SDFHx1_ASAP7_75t_R bist_mode_q (.CLK(clk), .D(test_in[0]), .SE(scan_en), .SI(scan_in), .QN(mode));
 SDFHx1_ASAP7_75t_R bist_ce_q (.CLK(clk), .D(test_in[1]), .SE(scan_en), .SI(scan_in), .QN(test_ce));
 SDFHx1_ASAP7_75t_R bist_we_q (.CLK(clk), .D(test_in[2]), .SE(scan_en), .SI(scan_in), .QN(test_we));
 SDFHx1_ASAP7_75t_R bist_addr0_q (.CLK(clk), .D(test_in[3]), .SE(scan_en), .SI(scan_in), .QN(test_addr0));
 SDFHx1_ASAP7_75t_R bist_addr1_q (.CLK(clk), .D(test_in[4]), .SE(scan_en), .SI(scan_in), .QN(test_addr1));
 SDFHx1_ASAP7_75t_R bist_data_q (.CLK(clk), .D(test_in[5]), .SE(scan_en), .SI(scan_in), .QN(test_data));
 BUFx4_ASAP7_75t_R select_buffer (.A(mode), .Y(select));
 INVx2_ASAP7_75t_R select_inverter (.A(mode), .Y(select_n));

 // FUNCTIONAL DRIVERS
 SDFHx1_ASAP7_75t_R ce_q (.CLK(clk), .D(func_in[0]), .SE(scan_en), .SI(scan_in), .QN(func_ce));
 SDFHx1_ASAP7_75t_R we_q (.CLK(clk), .D(func_in[1]), .SE(scan_en), .SI(scan_in), .QN(func_we));
 SDFHx1_ASAP7_75t_R addr0_q (.CLK(clk), .D(func_in[2]), .SE(scan_en), .SI(scan_in), .QN(func_addr0));
 SDFHx1_ASAP7_75t_R addr1_q (.CLK(clk), .D(func_in[3]), .SE(scan_en), .SI(scan_in), .QN(func_addr1));
 SDFHx1_ASAP7_75t_R data0_q (.CLK(clk), .D(func_in[4]), .SE(scan_en), .SI(scan_in), .QN(func_data0));
 SDFHx1_ASAP7_75t_R data1_q (.CLK(clk), .D(func_in[5]), .SE(scan_en), .SI(scan_in), .QN(func_data1));

 // COLLAR, ONE FORM A PIN
 AO22x1_ASAP7_75t_R ce_collar (.A1(select_n), .A2(test_ce), .B1(select), .B2(func_ce), .Y(ce_mux));
 BUFx2_ASAP7_75t_R ce_buffer (.A(ce_mux), .Y(ce_pin));
 NAND2xp5_ASAP7_75t_R we_collar_test (.A(select), .B(test_we), .Y(we_test));
 NAND2xp5_ASAP7_75t_R we_collar_func (.A(select_n), .B(func_we), .Y(we_func));
 NAND2xp5_ASAP7_75t_R we_collar (.A(we_test), .B(we_func), .Y(we_pin));
 OAI22xp5_ASAP7_75t_R addr0_collar (.A1(select), .A2(test_addr0), .B1(select_n), .B2(func_addr0), .Y(addr0_mux));
 INVx1_ASAP7_75t_R addr0_inverter (.A(addr0_mux), .Y(addr0_pin));
 AOI22xp5_ASAP7_75t_R addr1_collar (.A1(select), .A2(test_addr1), .B1(select_n), .B2(func_addr1), .Y(addr1_mux));
 INVx1_ASAP7_75t_R addr1_inverter (.A(addr1_mux), .Y(addr1_pin));
 AND2x2_ASAP7_75t_R data_collar_test (.A(select), .B(test_data), .Y(data_test));
 AO21x1_ASAP7_75t_R data0_collar (.A1(select_n), .A2(func_data0), .B(data_test), .Y(data0_pin));
 AO21x1_ASAP7_75t_R data1_collar (.A1(select_n), .A2(func_data1), .B(data_test), .Y(data1_pin));

 // MACRO AND READ-DATA FLOPS
 collar_ram_4x2 u_macro (.clk(clk), .ce_in(ce_pin), .we_in(we_pin), .addr_in({addr1_pin, addr0_pin}),
    .wd_in({data1_pin, data0_pin}), .rd_out({read1, read0}));
 BUFx2_ASAP7_75t_R read0_buffer (.A(read0), .Y(read0_buffered));
 INVx1_ASAP7_75t_R read1_inverter (.A(read1), .Y(read1_inverted));
 SDFHx1_ASAP7_75t_R read0_q (.CLK(clk), .D(read0_buffered), .SE(scan_en), .SI(scan_in), .QN(read_out[0]));
 SDFHx1_ASAP7_75t_R read1_q (.CLK(clk), .D(read1_inverted), .SE(scan_en), .SI(scan_in), .QN(read_out[1]));
endmodule
