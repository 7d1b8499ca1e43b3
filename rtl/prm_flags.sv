// Valid and wildcard flags

module prm_flags
  import prm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cmd_valid,
  input  logic [1:0]             cmd_op,
  input  logic                   cmd_sel,
  input  logic [1:0]             cmd_wild,
  input  logic [ENTRY_BITS-1:0]  cmd_entry,
  input  logic                   claim_active,
  input  logic [PLANE_WIDTH-1:0] claim_hot,
  output logic [PLANE_WIDTH-1:0] valid,
  output logic [PLANE_WIDTH-1:0] valid_next,
  output logic [PLANE_WIDTH-1:0] source_wild,
  output logic [PLANE_WIDTH-1:0] tag_wild
);

  logic                   command_valid;
  logic [1:0]             command_op;
  logic                   command_sel;
  logic [1:0]             command_wild;
  logic [ENTRY_BITS-1:0]  command_entry;
  logic                   clearing;
  logic                   post_valid;
  logic [1:0]             post_wild;
  logic [ENTRY_BITS-1:0]  post_entry;
  logic [PLANE_WIDTH-1:0] post_hot;
  logic                   flag_enable;
  logic                   flag_clk;

  // register the command slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_op <= cmd_op;
    command_sel <= cmd_sel;
    command_wild <= cmd_wild;
    command_entry <= cmd_entry;
  end

  assign clearing = command_valid && command_op == OP_CLEAR;

  // hold the post for its write cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
    end else begin
      post_valid <= command_valid && command_sel && command_op == OP_POST;
    end
  end

  always_ff @(posedge clk) begin
    post_wild <= command_wild;
    post_entry <= command_entry;
  end

  prm_decoder u_decoder (
    .entry (post_entry),
    .enable(post_valid),
    .hot   (post_hot)
  );

  // gate the flag clock
  assign flag_enable = !rst_n || clearing || post_valid || claim_active;

  prm_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (flag_enable),
    .scan_en  (scan_en),
    .gated_clk(flag_clk)
  );

  // update the flags of real entries
  // valid_next is the value that valid takes at the next edge, for the
  // candidate register that loads at the same edge.
  for (genvar entry = 0; entry < PLANE_WIDTH; entry++) begin : g_entry
    if (entry < ENTRIES) begin : g_real
      assign valid_next[entry] = rst_n && !clearing && (post_hot[entry] || (valid[entry] && !claim_hot[entry]));

      always_ff @(posedge flag_clk) begin
        if (!rst_n || clearing) begin
          valid[entry] <= 1'b0;
        end else if (post_hot[entry]) begin
          valid[entry] <= 1'b1;
        end else if (claim_hot[entry]) begin
          valid[entry] <= 1'b0;
        end
      end

      always_ff @(posedge flag_clk) begin
        if (post_hot[entry]) begin
          source_wild[entry] <= post_wild[0];
          tag_wild[entry] <= post_wild[1];
        end
      end
    end else begin : g_absent
      assign valid[entry] = 1'b0;
      assign valid_next[entry] = 1'b0;
      assign source_wild[entry] = 1'b0;
      assign tag_wild[entry] = 1'b0;
    end
  end

endmodule
