// Core event counters

module prm_counters (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        post_refused,
  input  logic        post_accepted,
  input  logic        header_accepted,
  input  logic        hit_taken,
  output logic [31:0] post_refused_count,
  output logic [31:0] posts_count,
  output logic [31:0] headers_count,
  output logic [31:0] hits_count
);

  // Count events, wrapping
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      post_refused_count <= '0;
      posts_count <= '0;
      headers_count <= '0;
      hits_count <= '0;
    end else begin
      if (post_refused) begin
        post_refused_count <= post_refused_count + 32'd1;
      end
      if (post_accepted) begin
        posts_count <= posts_count + 32'd1;
      end
      if (header_accepted) begin
        headers_count <= headers_count + 32'd1;
      end
      if (hit_taken) begin
        hits_count <= hits_count + 32'd1;
      end
    end
  end

endmodule
