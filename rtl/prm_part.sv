// Matcher partition

module prm_part
  import prm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cmd_valid,
  input  logic [1:0]            cmd_op,
  input  logic                  cmd_sel,
  input  logic [KEY_BITS-1:0]   cmd_key,
  input  logic [1:0]            cmd_wild,
  input  logic [ENTRY_BITS-1:0] cmd_entry,
  input  logic                  claim_valid,
  input  logic [ENTRY_BITS-1:0] claim_entry,
  output logic                  cand_valid,
  output logic [2:0]            cand_hit,
  output logic [ENTRY_BITS-1:0] cand_first,
  output logic [ENTRY_BITS-1:0] cand_second,
  output logic [ENTRY_BITS-1:0] cand_third,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]            scan_out
);

  logic [PLANE_WIDTH-1:0] read_word [CHUNKS];
  logic [PLANE_WIDTH-1:0] valid;
  logic [PLANE_WIDTH-1:0] valid_next;
  logic [PLANE_WIDTH-1:0] claim_next_hot;
  logic [PLANE_WIDTH-1:0] source_wild;
  logic [PLANE_WIDTH-1:0] tag_wild;
  logic                   issue_valid;
  logic [1:0]             issue_op;
  logic                   lookup_read;
  logic                   lookup_found;
  logic                   claim_active;
  logic [ENTRY_BITS-1:0]  claim_index;
  logic [PLANE_WIDTH-1:0] claim_hot;
  logic [PLANE_WIDTH-1:0] context_match;
  logic [PLANE_WIDTH-1:0] source_match;
  logic [PLANE_WIDTH-1:0] tag_match;
  logic [PLANE_WIDTH-1:0] candidate;
  logic [PLANE_WIDTH-1:0] pending;
  logic [2:0]             found_hit;
  logic [ENTRY_BITS-1:0]  found_first;
  logic [ENTRY_BITS-1:0]  found_second;
  logic [ENTRY_BITS-1:0]  found_third;

  // Chains are stitched after placement.
  assign scan_out = 2'b00;

  // build the planes
  for (genvar plane = 0; plane < CHUNKS; plane++) begin : g_plane
    logic plane_wild;

    if (plane >= TAG_PLANE) begin : g_tag
      assign plane_wild = cmd_wild[1];
    end else if (plane >= SOURCE_PLANE) begin : g_source
      assign plane_wild = cmd_wild[0];
    end else begin : g_context
      assign plane_wild = 1'b0;
    end

    prm_plane #(
      .WILDCARD(plane >= SOURCE_PLANE)
    ) u_plane (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .cmd_valid(cmd_valid),
      .cmd_op   (cmd_op),
      .cmd_sel  (cmd_sel),
      .cmd_chunk(cmd_key[CHUNK_BITS * plane +: CHUNK_BITS]),
      .cmd_wild (plane_wild),
      .cmd_entry(cmd_entry),
      .read_word(read_word[plane])
    );
  end

  // keep the flags
  prm_flags u_flags (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_sel     (cmd_sel),
    .cmd_wild    (cmd_wild),
    .cmd_entry   (cmd_entry),
    .claim_active(claim_active),
    .claim_hot   (claim_hot),
    .valid       (valid),
    .valid_next  (valid_next),
    .source_wild (source_wild),
    .tag_wild    (tag_wild)
  );

  // track the lookup through the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      lookup_read <= 1'b0;
      lookup_found <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      issue_valid <= cmd_valid;
      lookup_read <= issue_valid && issue_op == OP_LOOKUP;
      lookup_found <= lookup_read;
      cand_valid <= lookup_found;
    end
  end

  always_ff @(posedge clk) begin
    issue_op <= cmd_op;
  end

  // register the claim
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_active <= 1'b0;
    end else begin
      claim_active <= claim_valid;
    end
  end

  always_ff @(posedge clk) begin
    claim_index <= claim_entry;
  end

  prm_decoder u_claim_decoder (
    .entry (claim_index),
    .enable(claim_active),
    .hot   (claim_hot)
  );

  // match the plane words
  always_comb begin
    context_match = '1;
    source_match = '1;
    tag_match = '1;
    for (int plane = 0; plane < CHUNKS; plane++) begin
      if (plane >= TAG_PLANE) begin
        tag_match = tag_match & read_word[plane];
      end else if (plane >= SOURCE_PLANE) begin
        source_match = source_match & read_word[plane];
      end else begin
        context_match = context_match & read_word[plane];
      end
    end
  end

  // register the candidates
  // The claim register and the flags load at the same edge as the candidate
  // register, so the entries that they take out are masked here, ahead of
  // it, and the find-first starts at a flop.
  prm_decoder u_claim_next_decoder (
    .entry (claim_entry),
    .enable(claim_valid),
    .hot   (claim_next_hot)
  );

  always_ff @(posedge clk) begin
    candidate <= {PLANE_WIDTH{lookup_read}} & valid & valid_next & ~claim_next_hot & context_match &
                 (source_match | source_wild) & (tag_match | tag_wild);
  end

  // find the first three
  assign pending = candidate;

  prm_find_first u_find_first (
    .candidates(pending),
    .hit       (found_hit),
    .first     (found_first),
    .second    (found_second),
    .third     (found_third)
  );

  // register the result
  always_ff @(posedge clk) begin
    cand_hit <= found_hit;
    cand_first <= found_first;
    cand_second <= found_second;
    cand_third <= found_third;
  end

endmodule
