// Operation scheduler that gives a post one slot, not two

module prm_scheduler
  import prm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  flush_req,
  output logic                  flush_ack,
  output logic                  core_running,
  output logic                  core_clearing,
  output logic                  core_flushing,

  output logic                  intake_open,
  input  logic                  next_valid,
  input  logic                  next_post,
  output logic                  next_pop,
  input  logic                  queues_empty,
  input  logic [KEY_BITS-1:0]   head_hdr_key,
  input  logic [15:0]           head_msg_id,
  input  logic [KEY_BITS-1:0]   head_post_key,
  input  logic [1:0]            head_post_wild,
  input  logic [127:0]          head_post_desc,
  input  logic [1:0]            head_post_block,
  input  logic [ENTRY_BITS-1:0] head_post_entry,

  output logic                  alloc_restart,
  output logic                  consume_done,
  output logic [1:0]            consume_block,

  input  logic                  win_hit,
  input  logic [1:0]            win_block,
  input  logic [ENTRY_BITS-1:0] win_entry,

  output logic                  cmd_valid,
  output logic [1:0]            cmd_op,
  output logic [BLOCKS-1:0]     cmd_sel,
  output logic [KEY_BITS-1:0]   cmd_key,
  output logic [1:0]            cmd_wild,
  output logic [ENTRY_BITS-1:0] cmd_entry,

  output logic                  post_issue,
  output logic [1:0]            post_block,
  output logic [ENTRY_BITS-1:0] post_entry,
  output logic [127:0]          post_desc,

  output logic [15:0]           result_msg_id
);

  // A hit of the lookup in slot s comes back from the block select in s + 6.
  localparam int RETURN_SLOTS = 6;
  localparam int CONSUME_DEPTH = 4;
  localparam int CONSUME_WIDTH = KEY_BITS + 2 + ENTRY_BITS;
  localparam int CLEAR_BITS = 6;

  localparam logic [1:0] CLEAR = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;

  logic [1:0]                   state;
  logic [1:0]                   state_next;
  logic                         flushing;
  logic                         flushing_next;
  logic [CLEAR_BITS-1:0]        clear_word;
  logic [CLEAR_BITS-1:0]        clear_word_next;
  logic                         flush_seen;
  logic                         flush_ack_q;
  logic                         start_flush;
  logic                         drained;

  logic                         hold;
  logic                         consume_waiting;
  logic                         issue_clear;
  logic                         issue_consume;
  logic                         issue_next;
  logic                         issue_post;
  logic [1:0]                   issue_target;
  logic [15:0]                  issue_msg_id;

  logic                         lookup_line [1:RETURN_SLOTS];
  logic [KEY_BITS-1:0]          key_line [1:RETURN_SLOTS];
  logic [15:0]                  msg_line [1:RETURN_SLOTS];
  logic                         lookups_in_flight;

  logic                         return_hit;
  logic [1:0]                   return_block;
  logic [ENTRY_BITS-1:0]        return_entry;
  logic [CONSUME_WIDTH-1:0]     consume_request;
  logic [CONSUME_WIDTH-1:0]     consume_head;
  logic                         consume_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]                   consume_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [KEY_BITS-1:0]          consume_key;
  logic [1:0]                   consume_target;
  logic [ENTRY_BITS-1:0]        consume_entry;

  // sample the flush request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_seen <= 1'b0;
    end else begin
      flush_seen <= flush_req;
    end
  end

  assign start_flush = flush_seen && !flushing && !flush_ack_q;

  // Acknowledge only once the readies have fallen for this flush, and hold it until the request drops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_ack_q <= 1'b0;
    end else begin
      flush_ack_q <= flush_seen && (flush_ack_q || flushing);
    end
  end

  assign flush_ack = !rst_n || flush_ack_q;

  // choose this slot's operation
  assign hold = cmd_valid && cmd_op == OP_CONSUME;
  assign consume_waiting = !consume_empty;
  assign issue_clear = !hold && state == CLEAR;
  assign issue_consume = !hold && state != CLEAR && consume_waiting;
  assign issue_next = !hold && state != CLEAR && !consume_waiting && next_valid;
  assign issue_post = issue_next && next_post;
  assign next_pop = issue_next;

  // wait for every accepted operation and its consume
  always_comb begin
    lookups_in_flight = 1'b0;
    for (int slot = 1; slot <= RETURN_SLOTS; slot++) begin
      lookups_in_flight = lookups_in_flight | lookup_line[slot];
    end
  end

  assign drained = !cmd_valid && queues_empty && consume_empty && !lookups_in_flight;

  // step the clear and flush sequence
  always_comb begin
    state_next = state;
    flushing_next = flushing;
    clear_word_next = clear_word;
    alloc_restart = 1'b0;
    case (state)
      CLEAR: begin
        if (issue_clear) begin
          clear_word_next = clear_word + 1'b1;
          if (&clear_word) begin
            state_next = RUN;
            flushing_next = 1'b0;
          end
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = CLEAR;
          clear_word_next = '0;
          alloc_restart = 1'b1;
        end
      end
      default: begin
      end
    endcase
    // A request that arrives during a clear starts the sequence over, so some words are cleared twice.
    if (start_flush) begin
      state_next = DRAIN;
      flushing_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      flushing <= 1'b0;
      clear_word <= '0;
    end else begin
      state <= state_next;
      flushing <= flushing_next;
      clear_word <= clear_word_next;
    end
  end

  assign intake_open = state_next == RUN;
  assign core_running = rst_n && state == RUN;
  assign core_clearing = rst_n && state == CLEAR;
  assign core_flushing = rst_n && flushing;

  // load the issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_sel <= '0;
    end else begin
      cmd_valid <= issue_clear || issue_consume || issue_next;
      for (int block = 0; block < BLOCKS; block++) begin
        cmd_sel[block] <= (issue_consume && consume_target == 2'(block)) || (issue_post && head_post_block == 2'(block));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_clear) begin
      cmd_op <= OP_CLEAR;
    end else if (issue_consume) begin
      cmd_op <= OP_CONSUME;
    end else if (next_post) begin
      cmd_op <= OP_POST;
    end else begin
      cmd_op <= OP_LOOKUP;
    end
    if (issue_clear) begin
      cmd_entry <= ENTRY_BITS'(clear_word);
    end else if (issue_consume) begin
      cmd_entry <= consume_entry;
    end else begin
      cmd_entry <= head_post_entry;
    end
    if (issue_consume) begin
      cmd_key <= consume_key;
    end else if (next_post) begin
      cmd_key <= head_post_key;
    end else begin
      cmd_key <= head_hdr_key;
    end
    issue_target <= consume_target;
    cmd_wild <= head_post_wild;
    issue_msg_id <= head_msg_id;
  end

  // hold the descriptor through both post slots
  always_ff @(posedge clk) begin
    if (issue_post) begin
      post_block <= head_post_block;
      post_entry <= head_post_entry;
      post_desc <= head_post_desc;
    end
  end

  assign post_issue = cmd_valid && cmd_op == OP_POST;

  // free the entry after the consume's second slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume_done <= 1'b0;
    end else begin
      consume_done <= cmd_valid && cmd_op == OP_CONSUME;
    end
  end

  always_ff @(posedge clk) begin
    consume_block <= issue_target;
  end

  // keep each lookup's key and message until its winner returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 1; slot <= RETURN_SLOTS; slot++) begin
        lookup_line[slot] <= 1'b0;
      end
    end else begin
      lookup_line[1] <= cmd_valid && cmd_op == OP_LOOKUP;
      for (int slot = 2; slot <= RETURN_SLOTS; slot++) begin
        lookup_line[slot] <= lookup_line[slot-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    key_line[1] <= cmd_key;
    msg_line[1] <= issue_msg_id;
    for (int slot = 2; slot <= RETURN_SLOTS; slot++) begin
      key_line[slot] <= key_line[slot-1];
      msg_line[slot] <= msg_line[slot-1];
    end
  end

  assign result_msg_id = msg_line[RETURN_SLOTS];

  // register the returning winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_hit <= 1'b0;
    end else begin
      return_hit <= win_hit;
    end
  end

  always_ff @(posedge clk) begin
    return_block <= win_block;
    return_entry <= win_entry;
  end

  // queue the consumes
  assign consume_request = {key_line[RETURN_SLOTS], return_block, return_entry};

  prm_fifo #(
    .WIDTH(CONSUME_WIDTH),
    .DEPTH(CONSUME_DEPTH)
  ) u_consume_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (return_hit),
    .write    (return_hit),
    .push_data(consume_request),
    .pop      (issue_consume),
    .head     (consume_head),
    .empty    (consume_empty),
    .count    (consume_count)
  );

  assign {consume_key, consume_target, consume_entry} = consume_head;

endmodule
