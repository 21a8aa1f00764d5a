// Broken copy of scan_shift_top.v: the second top flops of chains 0 and 1 take each other's scan input
module scan_shift_top (clk,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clk_root;
 wire clk_part0;
 wire clk_part1;
 wire clk_top;
 wire tie_high;
 wire sync_0;
 wire sync_1;
 wire reset_core;
 wire scan_enable;
 wire in_0;
 wire in_1;
 wire [1:0] part0_out;
 wire [1:0] part1_in;
 wire part1_out_0;
 wire part1_out_1;
 wire top_in_0;
 wire top_in_1;
 wire top_inverted_0;
 wire data_0;
 wire data_1;
 wire _00_;
 wire _01_;
 wire _02_;
 wire \u_top.tail_0[0] ;
 wire \u_top.tail_0[1] ;
 wire \u_top.tail_1[0] ;
 wire \u_top.tail_1[1] ;
 wire \u_top.tail_1[2] ;

 sg13g2_buf_16 clkbuf_0_clk (.A(clk),
    .X(clk_root));
 sg13g2_buf_8 clkbuf_1_0_clk (.A(clk_root),
    .X(clk_part0));
 sg13g2_buf_8 clkbuf_1_1_clk (.A(clk_root),
    .X(clk_part1));
 sg13g2_buf_4 clkbuf_leaf_top_clk (.A(clk_root),
    .X(clk_top));

 sg13g2_tiehi tie_sync (.L_HI(tie_high));
 sg13g2_dfrbpq_1 \u_rst_sync.stage[0]$_DFF_PN0_  (.Q(sync_0),
    .CLK(clk_top),
    .RESET_B(rst_n),
    .D(tie_high));
 sg13g2_dfrbpq_1 \u_rst_sync.stage[1]$_DFF_PN0_  (.Q(sync_1),
    .CLK(clk_top),
    .RESET_B(rst_n),
    .D(sync_0));
 sg13g2_mux2_1 \u_rst_sync.bypass  (.A0(sync_1),
    .A1(rst_n),
    .S(test_mode),
    .X(reset_core));
 sg13g2_buf_2 input_scan_en (.A(scan_en),
    .X(scan_enable));

 sg13g2_buf_1 input_scan_0 (.A(scan_in[0]),
    .X(in_0));
 sg13g2_buf_1 input_scan_1 (.A(scan_in[1]),
    .X(in_1));
 scan_shift_part u_part0 (.clk(clk_part0),
    .rst_n(reset_core),
    .scan_en(scan_enable),
    .test_mode(test_mode),
    .data_in(data_in),
    .data_out(data_0),
    .scan_in({in_1,
    in_0}),
    .scan_out(part0_out));
 sg13g2_dllrq_1 lockup_part0_0 (.Q(part1_in[0]),
    .D(part0_out[0]),
    .GATE_N(clk_part0),
    .RESET_B(tie_high));
 sg13g2_dllrq_1 lockup_part0_1 (.Q(part1_in[1]),
    .D(part0_out[1]),
    .GATE_N(clk_part0),
    .RESET_B(tie_high));
 scan_shift_part u_part1 (.clk(clk_part1),
    .rst_n(reset_core),
    .scan_en(scan_enable),
    .test_mode(test_mode),
    .data_in(data_0),
    .data_out(data_1),
    .scan_in(part1_in),
    .scan_out({part1_out_1,
    part1_out_0}));
 sg13g2_dllrq_1 lockup_part1_0 (.Q(top_in_0),
    .D(part1_out_0),
    .GATE_N(clk_part1),
    .RESET_B(tie_high));
 sg13g2_dllrq_1 lockup_part1_1 (.Q(top_in_1),
    .D(part1_out_1),
    .GATE_N(clk_part1),
    .RESET_B(tie_high));

 sg13g2_sdfrbpq_1 \u_top.tail_0[0]$_DFF_PN0_  (.Q(\u_top.tail_0[0] ),
    .CLK(clk_top),
    .RESET_B(reset_core),
    .SCD(top_in_0),
    .D(data_1),
    .SCE(scan_enable));
 sg13g2_inv_1 scan_inverter_top (.A(\u_top.tail_0[0] ),
    .Y(top_inverted_0));
 sg13g2_sdfrbpq_1 \u_top.tail_0[1]$_DFF_PN0_  (.Q(\u_top.tail_0[1] ),
    .CLK(clk_top),
    .RESET_B(reset_core),
    .SCD(\u_top.tail_1[0] ),
    .D(_00_),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \u_top.tail_1[0]$_DFF_PN0_  (.Q(\u_top.tail_1[0] ),
    .CLK(clk_top),
    .RESET_B(reset_core),
    .SCD(top_in_1),
    .D(\u_top.tail_0[1] ),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \u_top.tail_1[1]$_DFF_PN0_  (.Q(\u_top.tail_1[1] ),
    .CLK(clk_top),
    .RESET_B(reset_core),
    .SCD(top_inverted_0),
    .D(_01_),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \u_top.tail_1[2]$_DFF_PN0_  (.Q(\u_top.tail_1[2] ),
    .CLK(clk_top),
    .RESET_B(reset_core),
    .SCD(\u_top.tail_1[1] ),
    .D(_02_),
    .SCE(scan_enable));

 sg13g2_nor2_1 _03_ (.A(\u_top.tail_0[0] ),
    .B(data_1),
    .Y(_00_));
 sg13g2_xor2_1 _04_ (.A(\u_top.tail_1[0] ),
    .B(\u_top.tail_0[1] ),
    .X(_01_));
 sg13g2_and2_1 _05_ (.A(\u_top.tail_1[1] ),
    .B(data_in),
    .X(_02_));
 sg13g2_or2_1 _06_ (.A(\u_top.tail_1[2] ),
    .B(data_1),
    .X(data_out));
 sg13g2_buf_4 output_scan_0 (.A(\u_top.tail_0[1] ),
    .X(scan_out[0]));
 assign scan_out[1] = \u_top.tail_1[2] ;
endmodule
