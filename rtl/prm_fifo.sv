// Register queue

module prm_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_BITS = $clog2(DEPTH + 1),
  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic                  write,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic                  empty,
  output logic [COUNT_BITS-1:0] count
);

  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]        slots [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  (* keep *) logic [COUNT_BITS-1:0] count_up;
  (* keep *) logic [COUNT_BITS-1:0] count_down;

  // Push and pop come late, so they only select among counts made from the flops.
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count_up;
      end else if (pop && !push) begin
        count <= count_down;
      end
    end
  end

  // Each slot is clocked through its own gate, which saves a hold mux on every storage flop.
  // The owner may write the slot at the write pointer without a push, where
  // that slot is free, because a gate enable is checked against the gate's
  // early clock pin.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_enable;
    logic             slot_clk;
    logic [WIDTH-1:0] slot_data;

    assign slot_enable = write && write_pointer == POINTER_BITS'(slot);

    prm_clock_gate u_gate (
      .clk      (clk),
      .enable   (slot_enable),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= push_data;
    end

    assign slots[slot] = slot_data;
  end

  // The pointer wraps at LAST, so a depth short of a power of two leaves
  // pointer values that it never takes. The read there gives 0.
  if (DEPTH < 2 ** POINTER_BITS) begin : g_past_last
    assign head = read_pointer > LAST ? '0 : slots[read_pointer];
  end else begin : g_in_range
    assign head = slots[read_pointer];
  end
  assign empty = count == '0;

endmodule
