// Partition netlist without wfe_lane, so that the top's partition instances cannot link
module wfe_lane_spare (clk);
  input clk;
endmodule
