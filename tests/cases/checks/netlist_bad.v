module fjc_tile_lane (a, b, clk, y);
  input [1:0] a;
  input b;
  input clk;
  output y;
  wire n1, n2;
  wire \lane.sum[0] ;

  // Adder and its register
  FAx1_ASAP7_75t_SL u_add (.A(a[0]), .B(a[1]), .CI(b), .SN(n1), .CON(\lane.sum[0] ));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL \u_q_reg[0] (.CLK(clk), .D(n2), .QN(y));
  XOR2x2_ASAP7_75t_L u_xor (.A(a[0]), .B(b), .Y());
endmodule

module fjc_tile (adc_data, clk, out_data);
  input [3:0] adc_data;
  input clk;
  output [1:0] out_data;
  wire [1:0] lane_out;

  fjc_tile_lane u_lane_0 (.a(adc_data[1:0]), .b(adc_data[2]), .clk(clk), .y(lane_out[0]));
  fjc_tile_lane u_lane_1 (.a(adc_data[3:2]), .b(adc_data[1]), .clk(clk), .y(lane_out[1]));
  BUFx2_ASAP7_75t_R u_out_0 (.A(lane_out[0]), .Y(out_data[0]));
  BUFx2_ASAP7_75t_R u_out_1 (.A(lane_out[1]), .Y(out_data[1]));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  assign unused = 1'b0;
endmodule
