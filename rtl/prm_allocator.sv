// Block allocator

module prm_allocator
  import prm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  restart,
  input  logic                  post_accepted,
  input  logic                  consume_done,
  input  logic [1:0]            consume_block,
  output logic [1:0]            reserve_block,
  output logic [ENTRY_BITS-1:0] reserve_entry,
  output logic                  post_room,
  output logic                  post_full,
  output logic [1:0]            filling_block,
  output logic [35:0]           block_live,
  output logic [35:0]           block_fill,
  output logic [7:0]            block_state,
  output logic [15:0]           block_older
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [8:0] LAST_ENTRY = 9'(ENTRIES - 1);
  localparam logic [8:0] ALL_ENTRIES = 9'(ENTRIES);

  logic [1:0]        state [BLOCKS];
  logic [8:0]        live [BLOCKS];
  logic [1:0]        fill_block;
  logic [8:0]        fill_pointer;
  logic              full_q;
  logic [BLOCKS-1:0] older [BLOCKS];

  logic [1:0]        state_next [BLOCKS];
  logic [8:0]        live_next [BLOCKS];
  logic [1:0]        fill_block_next;
  logic [8:0]        fill_pointer_next;
  logic              full_next;
  logic [BLOCKS-1:0] older_next [BLOCKS];

  // Work out the next state twice, once without and once with an accepted
  // post, because post_accepted comes late from the port and must only
  // select between the two.
  for (genvar taken = 0; taken < 2; taken++) begin : g_case
    (* keep *) logic [1:0]        case_state [BLOCKS];
    (* keep *) logic [8:0]        case_live [BLOCKS];
    (* keep *) logic [1:0]        case_fill_block;
    (* keep *) logic [8:0]        case_fill_pointer;
    (* keep *) logic              case_full;
    (* keep *) logic [BLOCKS-1:0] case_older [BLOCKS];
    logic [1:0]        state_settled [BLOCKS];
    logic [BLOCKS-1:0] emptied;
    logic [BLOCKS-1:0] empty_next;
    logic              block_done;
    logic              need_block;
    logic [1:0]        open_block;

    // count the live entries
    always_comb begin
      for (int block = 0; block < BLOCKS; block++) begin
        case_live[block] = live[block];
        emptied[block] = 1'b0;
        if (taken == 1 && fill_block == 2'(block)) begin
          case_live[block] = case_live[block] + 9'd1;
        end
        if (consume_done && consume_block == 2'(block)) begin
          case_live[block] = case_live[block] - 9'd1;
          emptied[block] = state[block] == FULL && live[block] == 9'd1;
        end
      end
    end

    // advance the fill position
    assign block_done = taken == 1 && fill_pointer == LAST_ENTRY;

    always_comb begin
      for (int block = 0; block < BLOCKS; block++) begin
        state_settled[block] = state[block];
        if (emptied[block]) begin
          state_settled[block] = EMPTY;
        end
        if (block_done && fill_block == 2'(block)) begin
          state_settled[block] = FULL;
        end
        empty_next[block] = state_settled[block] == EMPTY;
      end
    end

    // pick the lowest empty block
    always_comb begin
      open_block = 2'd0;
      for (int block = BLOCKS - 1; block >= 0; block--) begin
        if (empty_next[block]) begin
          open_block = 2'(block);
        end
      end
    end

    assign need_block = block_done || full_q;

    // open it as the youngest block
    always_comb begin
      case_fill_block = fill_block;
      case_fill_pointer = fill_pointer + 9'(taken);
      case_full = full_q;
      for (int block = 0; block < BLOCKS; block++) begin
        case_state[block] = state_settled[block];
        case_older[block] = older[block];
      end
      if (need_block && |empty_next) begin
        case_fill_block = open_block;
        case_fill_pointer = '0;
        case_full = 1'b0;
        for (int block = 0; block < BLOCKS; block++) begin
          case_older[block][open_block] = 2'(block) != open_block;
          case_older[open_block][block] = 1'b0;
        end
        case_state[open_block] = FILLING;
      end else if (need_block) begin
        case_full = 1'b1;
      end
    end
  end

  // select the case
  always_comb begin
    if (post_accepted) begin
      state_next = g_case[1].case_state;
      live_next = g_case[1].case_live;
      fill_block_next = g_case[1].case_fill_block;
      fill_pointer_next = g_case[1].case_fill_pointer;
      full_next = g_case[1].case_full;
      older_next = g_case[1].case_older;
    end else begin
      state_next = g_case[0].case_state;
      live_next = g_case[0].case_live;
      fill_block_next = g_case[0].case_fill_block;
      fill_pointer_next = g_case[0].case_fill_pointer;
      full_next = g_case[0].case_full;
      older_next = g_case[0].case_older;
    end
  end

  // register the state
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      for (int block = 0; block < BLOCKS; block++) begin
        state[block] <= block == 0 ? FILLING : EMPTY;
        live[block] <= '0;
        for (int other = 0; other < BLOCKS; other++) begin
          older[block][other] <= block < other;
        end
      end
      fill_block <= '0;
      fill_pointer <= '0;
      full_q <= 1'b0;
    end else begin
      for (int block = 0; block < BLOCKS; block++) begin
        state[block] <= state_next[block];
        live[block] <= live_next[block];
        older[block] <= older_next[block];
      end
      fill_block <= fill_block_next;
      fill_pointer <= fill_pointer_next;
      full_q <= full_next;
    end
  end

  // reserve the next entry
  assign reserve_block = fill_block;
  assign reserve_entry = fill_pointer[ENTRY_BITS-1:0];
  assign post_room = !full_next;
  assign post_full = full_q;
  assign filling_block = fill_block;

  // report the blocks
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      block_live[9*block +: 9] = live[block];
      block_state[2*block +: 2] = state[block];
      block_older[BLOCKS*block +: BLOCKS] = older[block];
      if (state[block] == FULL) begin
        block_fill[9*block +: 9] = ALL_ENTRIES;
      end else if (state[block] == FILLING) begin
        block_fill[9*block +: 9] = fill_pointer;
      end else begin
        block_fill[9*block +: 9] = '0;
      end
    end
  end

endmodule
