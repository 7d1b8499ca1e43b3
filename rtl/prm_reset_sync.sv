// Reset synchronizer

module prm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // These flops have no reset because the raw reset passes through them as
  // data. Assertion is therefore synchronized as well as release.
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
  end

  assign rst_n_out = stage2_q;

endmodule
