// Result stage

module prm_result_stage
  import prm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic                  in_hit,
  input  logic [1:0]            in_block,
  input  logic [ENTRY_BITS-1:0] in_entry,
  input  logic [15:0]           in_msg_id,
  input  logic [127:0]          in_desc,

  output logic                  res_valid,
  input  logic                  res_ready,
  output logic                  res_hit,
  output logic [9:0]            res_index,
  output logic [15:0]           res_msg_id,
  output logic [127:0]          res_desc,

  output logic                  credit_return,
  output logic                  hit_taken
);

  // The port register holds one result and the queue the rest of the credits.
  localparam int QUEUE_DEPTH = RESULT_CREDITS - 1;
  localparam int RESULT_WIDTH = 1 + 10 + 16 + 128;

  logic                    taken;
  logic [RESULT_WIDTH-1:0] incoming;
  logic [RESULT_WIDTH-1:0] queue_head;
  logic                    queue_empty;
  logic                    port_free;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]              queue_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    load_queue;
  logic                    load_incoming;
  logic                    push;
  logic                    result_valid_q;

  // form the result, zero on a miss
  assign incoming = {in_hit, {in_block, in_entry} & {10{in_hit}}, in_msg_id, in_desc & {128{in_hit}}};

  // Force the offer low from the edge at which the synchronized reset asserts,
  // as the ready outputs are, so that no result is taken during reset.
  assign res_valid = result_valid_q & rst_n;

  // route it to the port or the queue
  assign taken = res_valid && res_ready;
  assign port_free = !result_valid_q || taken;
  assign load_queue = port_free && !queue_empty;
  assign load_incoming = port_free && queue_empty && in_valid;
  assign push = in_valid && !load_incoming;

  // Every arriving result is written into the slot at the write pointer, so
  // that res_ready stays off the slot gates. A result that goes to the port
  // instead writes a free slot, because the queue is then empty.

  prm_fifo #(
    .WIDTH(RESULT_WIDTH),
    .DEPTH(QUEUE_DEPTH)
  ) u_result_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (push),
    .write    (in_valid),
    .push_data(incoming),
    .pop      (load_queue),
    .head     (queue_head),
    .empty    (queue_empty),
    .count    (queue_count)
  );

  // hold the port until taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else if (port_free) begin
      result_valid_q <= load_queue || load_incoming;
    end
  end

  // Clear the data outputs in reset, so that they read 0 until the first result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {res_hit, res_index, res_msg_id, res_desc} <= '0;
    end else if (load_queue) begin
      {res_hit, res_index, res_msg_id, res_desc} <= queue_head;
    end else if (load_incoming) begin
      {res_hit, res_index, res_msg_id, res_desc} <= incoming;
    end
  end

  // return the credit on the handshake
  assign credit_return = taken;

  // The hit count may lag, so its event leaves from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_taken <= 1'b0;
    end else begin
      hit_taken <= taken && res_hit;
    end
  end

endmodule
