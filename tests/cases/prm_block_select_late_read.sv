// Oldest block select whose winner leaves a cycle late

module prm_block_select
  import prm_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [BLOCKS-1:0]                    cand_valid,
  input  logic [BLOCKS-1:0][2:0]               cand_hit,
  input  logic [BLOCKS-1:0][ENTRY_BITS-1:0]    cand_first,
  input  logic [BLOCKS-1:0][ENTRY_BITS-1:0]    cand_second,
  input  logic [BLOCKS-1:0][ENTRY_BITS-1:0]    cand_third,
  input  logic [BLOCKS*BLOCKS-1:0]             block_older,

  output logic                                 win_hit,
  output logic [1:0]                           win_block,
  output logic [ENTRY_BITS-1:0]                win_entry,
  output logic [BLOCKS-1:0]                    claim_valid,

  output logic                                 result_valid,
  output logic                                 result_hit,
  output logic [1:0]                           result_block,
  output logic [ENTRY_BITS-1:0]                result_entry
);

  logic [BLOCKS*BLOCKS-1:0]         older;
  logic                             win_valid;
  logic [BLOCKS-1:0]                earlier_hot;
  logic [BLOCKS-1:0][2:0]           dropped;
  logic [BLOCKS-1:0][2:0]           kept;
  logic [BLOCKS-1:0]                found;
  logic [BLOCKS-1:0][ENTRY_BITS-1:0] pick;
  logic [BLOCKS-1:0]                chosen;
  logic                             hit_next;
  logic [1:0]                       block_next;
  logic [ENTRY_BITS-1:0]            entry_next;
  logic                             hit_late;
  logic [1:0]                       block_late;
  logic [ENTRY_BITS-1:0]            entry_late;

  // register the age order at the channel mouth
  always_ff @(posedge clk) begin
    older <= block_older;
  end

  // drop the winners of the two previous lookups
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      dropped[block][0] = (claim_valid[block] && cand_first[block] == win_entry) || (earlier_hot[block] && cand_first[block] == result_entry);
      dropped[block][1] = (claim_valid[block] && cand_second[block] == win_entry) || (earlier_hot[block] && cand_second[block] == result_entry);
      dropped[block][2] = (claim_valid[block] && cand_third[block] == win_entry) || (earlier_hot[block] && cand_third[block] == result_entry);
      kept[block] = cand_hit[block] & ~dropped[block];
      found[block] = cand_valid[block] && |kept[block];
      if (kept[block][0]) begin
        pick[block] = cand_first[block];
      end else if (kept[block][1]) begin
        pick[block] = cand_second[block];
      end else begin
        pick[block] = cand_third[block];
      end
    end
  end

  // choose the oldest block with a candidate left
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      chosen[block] = found[block];
      for (int other = 0; other < BLOCKS; other++) begin
        if (found[other] && older[BLOCKS*other + block]) begin
          chosen[block] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    hit_next = |chosen;
    block_next = '0;
    entry_next = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      block_next = block_next | ({2{chosen[block]}} & 2'(block));
      entry_next = entry_next | ({ENTRY_BITS{chosen[block]}} & pick[block]);
    end
  end

  // register the winner and its claim
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_hit <= 1'b0;
      hit_late <= 1'b0;
      claim_valid <= '0;
      result_valid <= 1'b0;
      result_hit <= 1'b0;
      earlier_hot <= '0;
    end else begin
      win_valid <= |cand_valid;
      hit_late <= hit_next;
      win_hit <= hit_late;
      claim_valid <= chosen;
      result_valid <= win_valid;
      result_hit <= win_hit;
      earlier_hot <= claim_valid;
    end
  end

  // The winner passes a second register, so the store reads for a lookup in
  // slot t in t + 6, when it writes a post of slot t + 1.
  always_ff @(posedge clk) begin
    block_late <= block_next;
    entry_late <= entry_next;
    win_block <= block_late;
    win_entry <= entry_late;
    result_block <= win_block;
    result_entry <= win_entry;
  end

endmodule
