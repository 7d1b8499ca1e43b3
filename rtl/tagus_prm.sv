// Tagus-PRM top level

module tagus_prm
  import prm_pkg::*;
(
  input  logic          clk,
  input  logic          ctl_clk,
  input  logic          rst_n,
  input  logic          ctl_rst_n,

  input  logic          hdr_valid,
  output logic          hdr_ready,
  input  logic [59:0]   hdr_key,
  input  logic [15:0]   hdr_msg_id,

  input  logic          post_valid,
  output logic          post_ready,
  input  logic [59:0]   post_key,
  input  logic          post_src_wild,
  input  logic          post_tag_wild,
  input  logic [127:0]  post_desc,

  output logic          res_valid,
  input  logic          res_ready,
  output logic          res_hit,
  output logic [9:0]    res_index,
  output logic [15:0]   res_msg_id,
  output logic [127:0]  res_desc,

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]   scan_out
);

  logic                                core_rst_n;
  logic                                ctl_rst_n_sync;

  logic                                flush_req;
  logic                                flush_ack;
  logic                                core_running;
  logic                                core_clearing;
  logic                                core_flushing;
  logic                                post_pause;

  logic                                intake_open;
  logic                                credit_return;
  logic                                hit_taken;
  logic                                header_accepted;
  logic                                post_accepted;
  logic                                post_refused;
  logic                                next_valid;
  logic                                next_post;
  logic                                next_pop;
  logic                                queues_empty;
  logic [KEY_BITS-1:0]                 head_hdr_key;
  logic [15:0]                         head_msg_id;
  logic [KEY_BITS-1:0]                 head_post_key;
  logic [1:0]                          head_post_wild;
  logic [127:0]                        head_post_desc;
  logic [1:0]                          head_post_block;
  logic [ENTRY_BITS-1:0]               head_post_entry;

  logic [1:0]                          reserve_block;
  logic [ENTRY_BITS-1:0]               reserve_entry;
  logic                                post_room;
  logic                                post_full;
  logic [1:0]                          filling_block;
  logic [35:0]                         block_live;
  logic [35:0]                         block_fill;
  logic [7:0]                          block_state;
  logic [BLOCKS*BLOCKS-1:0]            block_older;
  logic                                alloc_restart;
  logic                                consume_done;
  logic [1:0]                          consume_block;

  logic                                cmd_valid;
  logic [1:0]                          cmd_op;
  logic [BLOCKS-1:0]                   cmd_sel;
  logic [KEY_BITS-1:0]                 cmd_key;
  logic [1:0]                          cmd_wild;
  logic [ENTRY_BITS-1:0]               cmd_entry;

  logic [BLOCKS-1:0]                   cand_valid;
  logic [BLOCKS-1:0][2:0]              cand_hit;
  logic [BLOCKS-1:0][ENTRY_BITS-1:0]   cand_first;
  logic [BLOCKS-1:0][ENTRY_BITS-1:0]   cand_second;
  logic [BLOCKS-1:0][ENTRY_BITS-1:0]   cand_third;

  logic                                win_hit;
  logic [1:0]                          win_block;
  logic [ENTRY_BITS-1:0]               win_entry;
  logic [BLOCKS-1:0]                   claim_valid;
  logic                                result_valid;
  logic                                result_hit;
  logic [1:0]                          result_block;
  logic [ENTRY_BITS-1:0]               result_entry;
  logic [15:0]                         result_msg_id;
  logic [127:0]                        read_desc;

  logic                                post_issue;
  logic [1:0]                          post_block;
  logic [ENTRY_BITS-1:0]               post_entry;
  logic [127:0]                        issue_desc;

  logic [31:0]                         post_refused_count;
  logic [31:0]                         posts_count;
  logic [31:0]                         headers_count;
  logic [31:0]                         hits_count;

  logic [7:0]                          part_scan_out;

  // synchronize the resets
  prm_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_rst_n)
  );

  prm_reset_sync u_ctl_reset_sync (
    .clk      (ctl_clk),
    .rst_n_in (ctl_rst_n),
    .rst_n_out(ctl_rst_n_sync)
  );

  // accept headers and posts
  prm_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_key        (hdr_key),
    .hdr_msg_id     (hdr_msg_id),
    .post_valid     (post_valid),
    .post_ready     (post_ready),
    .post_key       (post_key),
    .post_src_wild  (post_src_wild),
    .post_tag_wild  (post_tag_wild),
    .post_desc      (post_desc),
    .intake_open    (intake_open),
    .credit_return  (credit_return),
    .reserve_block  (reserve_block),
    .reserve_entry  (reserve_entry),
    .post_room      (post_room),
    .post_pause     (post_pause),
    .header_accepted(header_accepted),
    .post_accepted  (post_accepted),
    .next_valid     (next_valid),
    .next_post      (next_post),
    .next_pop       (next_pop),
    .queues_empty   (queues_empty),
    .head_hdr_key   (head_hdr_key),
    .head_msg_id    (head_msg_id),
    .head_post_key  (head_post_key),
    .head_post_wild (head_post_wild),
    .head_post_desc (head_post_desc),
    .head_post_block(head_post_block),
    .head_post_entry(head_post_entry)
  );

  // allocate entries
  prm_allocator u_allocator (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .restart      (alloc_restart),
    .post_accepted(post_accepted),
    .consume_done (consume_done),
    .consume_block(consume_block),
    .reserve_block(reserve_block),
    .reserve_entry(reserve_entry),
    .post_room    (post_room),
    .post_full    (post_full),
    .filling_block(filling_block),
    .block_live   (block_live),
    .block_fill   (block_fill),
    .block_state  (block_state),
    .block_older  (block_older)
  );

  // issue one operation per slot
  prm_scheduler u_scheduler (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .flush_req      (flush_req),
    .flush_ack      (flush_ack),
    .core_running   (core_running),
    .core_clearing  (core_clearing),
    .core_flushing  (core_flushing),
    .intake_open    (intake_open),
    .next_valid     (next_valid),
    .next_post      (next_post),
    .next_pop       (next_pop),
    .queues_empty   (queues_empty),
    .head_hdr_key   (head_hdr_key),
    .head_msg_id    (head_msg_id),
    .head_post_key  (head_post_key),
    .head_post_wild (head_post_wild),
    .head_post_desc (head_post_desc),
    .head_post_block(head_post_block),
    .head_post_entry(head_post_entry),
    .alloc_restart  (alloc_restart),
    .consume_done   (consume_done),
    .consume_block  (consume_block),
    .win_hit        (win_hit),
    .win_block      (win_block),
    .win_entry      (win_entry),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_sel        (cmd_sel),
    .cmd_key        (cmd_key),
    .cmd_wild       (cmd_wild),
    .cmd_entry      (cmd_entry),
    .post_issue     (post_issue),
    .post_block     (post_block),
    .post_entry     (post_entry),
    .post_desc      (issue_desc),
    .result_msg_id  (result_msg_id)
  );

  // match in the four blocks
  prm_part u_part0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_sel    (cmd_sel[0]),
    .cmd_key    (cmd_key),
    .cmd_wild   (cmd_wild),
    .cmd_entry  (cmd_entry),
    .claim_valid(claim_valid[0]),
    .claim_entry(win_entry),
    .cand_valid (cand_valid[0]),
    .cand_hit   (cand_hit[0]),
    .cand_first (cand_first[0]),
    .cand_second(cand_second[0]),
    .cand_third (cand_third[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (part_scan_out[1:0])
  );

  prm_part u_part1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_sel    (cmd_sel[1]),
    .cmd_key    (cmd_key),
    .cmd_wild   (cmd_wild),
    .cmd_entry  (cmd_entry),
    .claim_valid(claim_valid[1]),
    .claim_entry(win_entry),
    .cand_valid (cand_valid[1]),
    .cand_hit   (cand_hit[1]),
    .cand_first (cand_first[1]),
    .cand_second(cand_second[1]),
    .cand_third (cand_third[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (part_scan_out[3:2])
  );

  prm_part u_part2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_sel    (cmd_sel[2]),
    .cmd_key    (cmd_key),
    .cmd_wild   (cmd_wild),
    .cmd_entry  (cmd_entry),
    .claim_valid(claim_valid[2]),
    .claim_entry(win_entry),
    .cand_valid (cand_valid[2]),
    .cand_hit   (cand_hit[2]),
    .cand_first (cand_first[2]),
    .cand_second(cand_second[2]),
    .cand_third (cand_third[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (part_scan_out[5:4])
  );

  prm_part u_part3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_sel    (cmd_sel[3]),
    .cmd_key    (cmd_key),
    .cmd_wild   (cmd_wild),
    .cmd_entry  (cmd_entry),
    .claim_valid(claim_valid[3]),
    .claim_entry(win_entry),
    .cand_valid (cand_valid[3]),
    .cand_hit   (cand_hit[3]),
    .cand_first (cand_first[3]),
    .cand_second(cand_second[3]),
    .cand_third (cand_third[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (part_scan_out[7:6])
  );

  // The top's own chains are stitched after placement.
  assign scan_out = {4'b0000, part_scan_out};

  // pick the oldest match
  prm_block_select u_block_select (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cand_valid  (cand_valid),
    .cand_hit    (cand_hit),
    .cand_first  (cand_first),
    .cand_second (cand_second),
    .cand_third  (cand_third),
    .block_older (block_older),
    .win_hit     (win_hit),
    .win_block   (win_block),
    .win_entry   (win_entry),
    .claim_valid (claim_valid),
    .result_valid(result_valid),
    .result_hit  (result_hit),
    .result_block(result_block),
    .result_entry(result_entry)
  );

  // keep the descriptors
  prm_desc_store u_desc_store (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .post_issue(post_issue),
    .post_block(post_block),
    .post_entry(post_entry),
    .post_desc (issue_desc),
    .read_valid(win_hit),
    .read_block(win_block),
    .read_entry(win_entry),
    .read_desc (read_desc)
  );

  // return the results
  prm_result_stage u_result_stage (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (result_valid),
    .in_hit       (result_hit),
    .in_block     (result_block),
    .in_entry     (result_entry),
    .in_msg_id    (result_msg_id),
    .in_desc      (read_desc),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_hit      (res_hit),
    .res_index    (res_index),
    .res_msg_id   (res_msg_id),
    .res_desc     (res_desc),
    .credit_return(credit_return),
    .hit_taken    (hit_taken)
  );

  // count the events
  assign post_refused = post_valid && !post_ready && post_full;

  prm_counters u_counters (
    .clk               (clk),
    .rst_n_sync        (core_rst_n),
    .post_refused      (post_refused),
    .post_accepted     (post_accepted),
    .header_accepted   (header_accepted),
    .hit_taken         (hit_taken),
    .post_refused_count(post_refused_count),
    .posts_count       (posts_count),
    .headers_count     (headers_count),
    .hits_count        (hits_count)
  );

  // serve the registers
  prm_regfile u_regfile (
    .ctl_clk           (ctl_clk),
    .ctl_rst_n_sync    (ctl_rst_n_sync),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .flush_req         (flush_req),
    .flush_ack         (flush_ack),
    .post_pause        (post_pause),
    .core_running      (core_running),
    .core_clearing     (core_clearing),
    .core_flushing     (core_flushing),
    .post_full         (post_full),
    .filling_block     (filling_block),
    .block_live        (block_live),
    .block_fill        (block_fill),
    .block_state       (block_state),
    .post_refused_count(post_refused_count),
    .posts_count       (posts_count),
    .headers_count     (headers_count),
    .hits_count        (hits_count)
  );

endmodule
