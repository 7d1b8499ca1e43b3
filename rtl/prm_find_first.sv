// Find first three candidates

module prm_find_first
  import prm_pkg::*;
(
  input  logic [PLANE_WIDTH-1:0] candidates,
  output logic [2:0]             hit,
  output logic [ENTRY_BITS-1:0]  first,
  output logic [ENTRY_BITS-1:0]  second,
  output logic [ENTRY_BITS-1:0]  third
);

  localparam int GROUPS = PLANE_WIDTH / 16;

  // Counts are thermometer codes that saturate at three, with bit k set when more than k bits are set.
  function automatic logic [2:0] add_counts(input logic [2:0] low, input logic [2:0] high);
    add_counts[0] = low[0] | high[0];
    add_counts[1] = low[1] | high[1] | (low[0] & high[0]);
    add_counts[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
  endfunction

  logic [PLANE_WIDTH-1:0] real_bits;
  logic [2:0]             group_count [GROUPS];
  logic [3:0]             group_first [GROUPS];
  logic [3:0]             group_second [GROUPS];
  logic [3:0]             group_third [GROUPS];
  logic [2:0]             span [5][GROUPS];
  logic [2:0]             below [GROUPS];
  logic [GROUPS-1:0]      take_first;
  logic [GROUPS-1:0]      take_second;
  logic [GROUPS-1:0]      take_third;
  logic [3:0]             local_second [GROUPS];
  logic [3:0]             local_third [GROUPS];

  // drop entries beyond the block
  for (genvar entry = 0; entry < PLANE_WIDTH; entry++) begin : g_entry
    if (entry < ENTRIES) begin : g_real
      assign real_bits[entry] = candidates[entry];
    end else begin : g_absent
      assign real_bits[entry] = 1'b0;
    end
  end

  // search each group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    prm_find_group u_group (
      .bits  (real_bits[16 * group +: 16]),
      .count (group_count[group]),
      .first (group_first[group]),
      .second(group_second[group]),
      .third (group_third[group])
    );
  end

  // count the candidates below each group
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      span[0][group] = group_count[group];
    end
    for (int level = 0; level < 4; level++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (group >= (1 << level)) begin
          span[level + 1][group] = add_counts(span[level][group - (1 << level)], span[level][group]);
        end else begin
          span[level + 1][group] = span[level][group];
        end
      end
    end
    below[0] = 3'b000;
    for (int group = 1; group < GROUPS; group++) begin
      below[group] = span[4][group - 1];
    end
  end

  assign hit = span[4][GROUPS-1];

  // choose the groups that supply each result
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      take_first[group] = ~below[group][0] & group_count[group][0];
      take_second[group] = ~below[group][1] & (group_count[group][1] | (below[group][0] & group_count[group][0]));
      take_third[group] = ~below[group][2] & (group_count[group][2] | (below[group][0] & group_count[group][1]) | (below[group][1] & group_count[group][0]));
      local_second[group] = below[group][0] ? group_first[group] : group_second[group];
      if (below[group][1]) begin
        local_third[group] = group_first[group];
      end else if (below[group][0]) begin
        local_third[group] = group_second[group];
      end else begin
        local_third[group] = group_third[group];
      end
    end
  end

  // merge the chosen groups
  always_comb begin
    first = '0;
    second = '0;
    third = '0;
    for (int group = 0; group < GROUPS; group++) begin
      first = first | ({ENTRY_BITS{take_first[group]}} & {4'(group), group_first[group]});
      second = second | ({ENTRY_BITS{take_second[group]}} & {4'(group), local_second[group]});
      third = third | ({ENTRY_BITS{take_third[group]}} & {4'(group), local_third[group]});
    end
  end

endmodule
