// Result output with a gate between its register and the pin

module tagus_prm (clk, res_hit, res_ready);
  input clk;
  output res_hit;
  input res_ready;

  wire held;
  wire gated;

  SDFHx1_ASAP7_75t_R \u_result_stage.res_hit$_DFFE_PP_  (.CLK(clk),
    .D(held),
    .QN(held),
    .SE(1'b0),
    .SI(1'b0));
  AND2x2_ASAP7_75t_R gate (.A(held),
    .B(res_ready),
    .Y(gated));
  BUFx2_ASAP7_75t_R output1 (.A(gated),
    .Y(res_hit));
endmodule
