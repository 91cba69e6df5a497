module fjc_tile (xe_out, xw_in);
 output [0:0] xe_out;
 input [0:0] xw_in;
 BUFx2_ASAP7_75t_L output1 (.A(net1),
    .Y(xe_out[0]));
 BUFx2_ASAP7_75t_R input1 (.A(xw_in[0]),
    .Y(net2));
endmodule
