// Header and post ingress

module prm_ingress
  import prm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  hdr_valid,
  output logic                  hdr_ready,
  input  logic [KEY_BITS-1:0]   hdr_key,
  input  logic [15:0]           hdr_msg_id,

  input  logic                  post_valid,
  output logic                  post_ready,
  input  logic [KEY_BITS-1:0]   post_key,
  input  logic                  post_src_wild,
  input  logic                  post_tag_wild,
  input  logic [127:0]          post_desc,

  input  logic                  intake_open,
  input  logic                  credit_return,
  input  logic [1:0]            reserve_block,
  input  logic [ENTRY_BITS-1:0] reserve_entry,
  input  logic                  post_room,
  input  logic                  post_pause,
  output logic                  header_accepted,
  output logic                  post_accepted,

  output logic                  next_valid,
  output logic                  next_post,
  input  logic                  next_pop,
  output logic                  queues_empty,
  output logic [KEY_BITS-1:0]   head_hdr_key,
  output logic [15:0]           head_msg_id,
  output logic [KEY_BITS-1:0]   head_post_key,
  output logic [1:0]            head_post_wild,
  output logic [127:0]          head_post_desc,
  output logic [1:0]            head_post_block,
  output logic [ENTRY_BITS-1:0] head_post_entry
);

  // Every queued header holds a credit, so a header queue as deep as the credits never refuses one.
  localparam int HEADER_DEPTH = RESULT_CREDITS;
  localparam int POST_DEPTH = 2;
  localparam int ORDER_BITS = 6;
  localparam int CREDIT_BITS = $clog2(RESULT_CREDITS + 1);
  localparam int HEADER_WIDTH = ORDER_BITS + 16 + KEY_BITS;
  localparam int POST_WIDTH = ORDER_BITS + 2 + ENTRY_BITS + 128 + 2 + KEY_BITS;
  localparam int HEADER_COUNT_BITS = $clog2(HEADER_DEPTH + 1);
  localparam int POST_COUNT_BITS = $clog2(POST_DEPTH + 1);

  logic                         hdr_ready_q;
  logic                         post_ready_q;
  logic [CREDIT_BITS-1:0]       outstanding;
  logic [CREDIT_BITS-1:0]       outstanding_after_accept;
  logic                         credits_left;
  logic                         credits_left_after_return;
  logic [ORDER_BITS-1:0]        order;
  (* keep *) logic [ORDER_BITS-1:0] order_one;
  (* keep *) logic [ORDER_BITS-1:0] order_two;
  logic [ORDER_BITS-1:0]        post_order;
  logic [ORDER_BITS-1:0]        header_order;
  logic [HEADER_WIDTH-1:0]      header_entry;
  logic [HEADER_WIDTH-1:0]      header_head;
  logic                         header_empty;
  logic [HEADER_COUNT_BITS-1:0] header_count;
  logic [POST_WIDTH-1:0]        post_entry;
  logic [POST_WIDTH-1:0]        post_head;
  logic                         post_empty;
  logic [POST_COUNT_BITS-1:0]   post_count;
  logic [POST_COUNT_BITS-1:0]   post_count_kept;
  logic [POST_COUNT_BITS-1:0]   post_count_added;
  logic                         post_space_kept;
  logic                         post_space_added;
  logic [ORDER_BITS-1:0]        head_header_order;
  logic [ORDER_BITS-1:0]        head_post_order;
  logic [ORDER_BITS-1:0]        order_gap;
  logic                         pop_header;
  logic                         pop_post;

  // gate the readies with the reset flop
  assign hdr_ready = hdr_ready_q & rst_n;
  assign post_ready = post_ready_q & rst_n;

  assign header_accepted = hdr_valid & hdr_ready;
  assign post_accepted = post_valid & post_ready;

  // count the credits in use
  assign outstanding_after_accept = outstanding + CREDIT_BITS'(header_accepted);
  assign credits_left = outstanding_after_accept < CREDIT_BITS'(RESULT_CREDITS);
  assign credits_left_after_return = outstanding_after_accept <= CREDIT_BITS'(RESULT_CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (credit_return) begin
      outstanding <= outstanding_after_accept - 1'b1;
    end else begin
      outstanding <= outstanding_after_accept;
    end
  end

  // The return comes late from the result port, so it only selects between two ready terms.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_ready_q <= 1'b0;
    end else begin
      hdr_ready_q <= intake_open & (credit_return ? credits_left_after_return : credits_left);
    end
  end

  // number the accepted operations, post first
  // Both acceptances come late from the ports, so they select among sums made from the flops.
  assign order_one = order + 1'b1;
  assign order_two = order + 2'd2;
  assign post_order = order;
  assign header_order = post_accepted ? order_one : order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
    end else if (post_accepted && header_accepted) begin
      order <= order_two;
    end else if (post_accepted || header_accepted) begin
      order <= order_one;
    end
  end

  // queue the headers
  assign header_entry = {header_order, hdr_msg_id, hdr_key};

  prm_fifo #(
    .WIDTH(HEADER_WIDTH),
    .DEPTH(HEADER_DEPTH)
  ) u_header_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (header_accepted),
    .write    (header_accepted),
    .push_data(header_entry),
    .pop      (pop_header),
    .head     (header_head),
    .empty    (header_empty),
    .count    (header_count)
  );

  assign {head_header_order, head_msg_id, head_hdr_key} = header_head;

  // queue the posts with their reserved entries
  assign post_entry = {post_order, reserve_block, reserve_entry, post_desc, post_tag_wild, post_src_wild, post_key};

  prm_fifo #(
    .WIDTH(POST_WIDTH),
    .DEPTH(POST_DEPTH)
  ) u_post_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (post_accepted),
    .write    (post_accepted),
    .push_data(post_entry),
    .pop      (pop_post),
    .head     (post_head),
    .empty    (post_empty),
    .count    (post_count)
  );

  assign {head_post_order, head_post_block, head_post_entry, head_post_desc, head_post_wild, head_post_key} = post_head;

  // offer the oldest head
  assign order_gap = head_post_order - head_header_order;
  assign next_valid = !header_empty || !post_empty;
  assign next_post = !post_empty && (header_empty || order_gap[ORDER_BITS-1]);
  assign queues_empty = header_empty && post_empty;

  assign pop_header = next_pop && !next_post;
  assign pop_post = next_pop && next_post;

  // refuse posts when the queue fills or posts are paused
  // The accepted post comes late from the port, so it selects between the two counts' tests.
  assign post_count_kept = post_count - POST_COUNT_BITS'(pop_post);
  assign post_count_added = post_count_kept + 1'b1;
  assign post_space_kept = post_count_kept < POST_COUNT_BITS'(POST_DEPTH);
  assign post_space_added = post_count_added < POST_COUNT_BITS'(POST_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_ready_q <= 1'b0;
    end else begin
      post_ready_q <= intake_open & post_room & !post_pause & (post_accepted ? post_space_added : post_space_kept);
    end
  end

endmodule
