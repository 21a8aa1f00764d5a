// Small stitched partition for the scan shift check: two chains of 3 and 4 flops
module scan_shift_part (clk,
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
 wire clk_leaf;
 wire clk_gated;
 wire clk_deep_1;
 wire clk_deep_2;
 wire clk_deep_3;
 wire clk_deep;
 wire reset_leaf;
 wire scan_enable;
 wire hold_0;
 wire chain_0_b;
 wire inverted_1;
 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire \u_core.state[0] ;
 wire \u_core.state[1] ;
 wire \u_core.state[2] ;
 wire \u_core.count[0] ;
 wire \u_core.count[1] ;
 wire \u_core.count[2] ;
 wire \u_core.count[3] ;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clk_root));
 sg13g2_buf_4 clkbuf_leaf_0_clk (.A(clk_root),
    .X(clk_leaf));
 sg13g2_slgcp_1 \u_core.u_gate.u_cell  (.GATE(data_in),
    .SCE(scan_enable),
    .CLK(clk_root),
    .GCLK(clk_gated));
 sg13g2_buf_1 clkbuf_1_gated (.A(clk_gated),
    .X(clk_deep_1));
 sg13g2_buf_1 clkbuf_2_gated (.A(clk_deep_1),
    .X(clk_deep_2));
 sg13g2_buf_1 clkbuf_3_gated (.A(clk_deep_2),
    .X(clk_deep_3));
 sg13g2_buf_2 clkbuf_leaf_4_gated (.A(clk_deep_3),
    .X(clk_deep));
 sg13g2_buf_4 input_rst (.A(rst_n),
    .X(reset_leaf));
 sg13g2_buf_2 input_scan_en (.A(scan_en),
    .X(scan_enable));

 sg13g2_dlygate4sd3_1 hold_scan_0 (.A(scan_in[0]),
    .X(hold_0));
 sg13g2_sdfrbpq_1 \u_core.state[0]$_DFF_PN0_  (.Q(\u_core.state[0] ),
    .CLK(clk_leaf),
    .RESET_B(reset_leaf),
    .SCD(hold_0),
    .D(_00_),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \u_core.state[1]$_DFF_PN0_  (.Q(\u_core.state[1] ),
    .CLK(clk_leaf),
    .RESET_B(reset_leaf),
    .SCD(\u_core.state[0] ),
    .D(_01_),
    .SCE(scan_enable));
 sg13g2_buf_1 scan_buffer_0 (.A(\u_core.state[1] ),
    .X(chain_0_b));
 sg13g2_sdfrbpq_1 \u_core.state[2]$_DFF_PN0_  (.Q(\u_core.state[2] ),
    .CLK(clk_deep),
    .RESET_B(reset_leaf),
    .SCD(chain_0_b),
    .D(_02_),
    .SCE(scan_enable));

 sg13g2_sdfrbpq_1 \u_core.count[0]$_DFFE_PN0P_  (.Q(\u_core.count[0] ),
    .CLK(clk_leaf),
    .RESET_B(reset_leaf),
    .SCD(scan_in[1]),
    .D(_03_),
    .SCE(scan_enable));
 sg13g2_inv_1 scan_inverter_1 (.A(\u_core.count[0] ),
    .Y(inverted_1));
 sg13g2_sdfrbpq_1 \u_core.count[1]$_DFFE_PN0P_  (.Q(\u_core.count[1] ),
    .CLK(clk_leaf),
    .RESET_B(reset_leaf),
    .SCD(inverted_1),
    .D(_04_),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \u_core.count[2]$_DFFE_PN0P_  (.Q(\u_core.count[2] ),
    .CLK(clk_deep),
    .RESET_B(reset_leaf),
    .SCD(\u_core.count[1] ),
    .D(_05_),
    .SCE(scan_enable));
 sg13g2_sdfrbpq_1 \u_core.count[3]$_DFFE_PN0P_  (.Q(\u_core.count[3] ),
    .CLK(clk_deep),
    .RESET_B(reset_leaf),
    .SCD(\u_core.count[2] ),
    .D(\u_core.count[2] ),
    .SCE(scan_enable));
 sg13g2_buf_2 output_scan_1 (.A(\u_core.count[3] ),
    .X(scan_out[1]));

 sg13g2_xor2_1 _06_ (.A(data_in),
    .B(\u_core.state[2] ),
    .X(_00_));
 sg13g2_nand2_1 _07_ (.A(\u_core.state[0] ),
    .B(test_mode),
    .Y(_01_));
 sg13g2_nor2_1 _08_ (.A(\u_core.state[1] ),
    .B(\u_core.count[3] ),
    .Y(_02_));
 sg13g2_inv_1 _09_ (.A(\u_core.count[0] ),
    .Y(_03_));
 sg13g2_xnor2_1 _10_ (.A(\u_core.count[0] ),
    .B(\u_core.count[1] ),
    .Y(_04_));
 sg13g2_and2_1 _11_ (.A(\u_core.count[1] ),
    .B(\u_core.count[2] ),
    .X(_05_));
 sg13g2_or2_1 _12_ (.A(\u_core.state[2] ),
    .B(\u_core.count[3] ),
    .X(data_out));
 assign scan_out[0] = \u_core.state[2] ;
endmodule
