// Find-first group of sixteen

module prm_find_group (
  input  logic [15:0] bits,
  output logic [2:0]  count,
  output logic [3:0]  first,
  output logic [3:0]  second,
  output logic [3:0]  third
);

  // Counts are thermometer codes that saturate at three, with bit k set when more than k bits are set.
  function automatic logic [2:0] add_counts(input logic [2:0] low, input logic [2:0] high);
    add_counts[0] = low[0] | high[0];
    add_counts[1] = low[1] | high[1] | (low[0] & high[0]);
    add_counts[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
  endfunction

  logic [2:0] nibble_count [4];
  logic [1:0] nibble_first [4];
  logic [1:0] nibble_second [4];
  logic [1:0] nibble_third [4];
  logic [2:0] lower_pair;
  logic [2:0] upper_pair;
  logic [2:0] below [4];
  logic [3:0] take_first;
  logic [3:0] take_second;
  logic [3:0] take_third;
  logic [1:0] local_second [4];
  logic [1:0] local_third [4];

  // search each nibble
  always_comb begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      logic [3:0] quad;
      quad = bits[4 * nibble +: 4];
      nibble_count[nibble][0] = |quad;
      nibble_count[nibble][1] = (quad[0] & quad[1]) | (quad[0] & quad[2]) | (quad[0] & quad[3]) |
                                (quad[1] & quad[2]) | (quad[1] & quad[3]) | (quad[2] & quad[3]);
      nibble_count[nibble][2] = (quad[0] & quad[1] & quad[2]) | (quad[0] & quad[1] & quad[3]) |
                                (quad[0] & quad[2] & quad[3]) | (quad[1] & quad[2] & quad[3]);
      nibble_first[nibble] = quad[0] ? 2'd0 : quad[1] ? 2'd1 : quad[2] ? 2'd2 : 2'd3;
      nibble_second[nibble] = (quad[0] & quad[1]) ? 2'd1 : ((quad[0] | quad[1]) & quad[2]) ? 2'd2 : 2'd3;
      nibble_third[nibble] = (quad[0] & quad[1] & quad[2]) ? 2'd2 : 2'd3;
    end
  end

  // count the bits below each nibble
  assign lower_pair = add_counts(nibble_count[0], nibble_count[1]);
  assign upper_pair = add_counts(nibble_count[2], nibble_count[3]);
  assign below[0] = 3'b000;
  assign below[1] = nibble_count[0];
  assign below[2] = lower_pair;
  assign below[3] = add_counts(lower_pair, nibble_count[2]);
  assign count = add_counts(lower_pair, upper_pair);

  // choose the nibbles that supply each result
  always_comb begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      take_first[nibble] = ~below[nibble][0] & nibble_count[nibble][0];
      take_second[nibble] = ~below[nibble][1] & (nibble_count[nibble][1] | (below[nibble][0] & nibble_count[nibble][0]));
      take_third[nibble] = ~below[nibble][2] & (nibble_count[nibble][2] | (below[nibble][0] & nibble_count[nibble][1]) |
                                                (below[nibble][1] & nibble_count[nibble][0]));
      local_second[nibble] = below[nibble][0] ? nibble_first[nibble] : nibble_second[nibble];
      if (below[nibble][1]) begin
        local_third[nibble] = nibble_first[nibble];
      end else if (below[nibble][0]) begin
        local_third[nibble] = nibble_second[nibble];
      end else begin
        local_third[nibble] = nibble_third[nibble];
      end
    end
  end

  // merge the chosen nibbles
  always_comb begin
    first = '0;
    second = '0;
    third = '0;
    for (int nibble = 0; nibble < 4; nibble++) begin
      first = first | ({4{take_first[nibble]}} & {2'(nibble), nibble_first[nibble]});
      second = second | ({4{take_second[nibble]}} & {2'(nibble), local_second[nibble]});
      third = third | ({4{take_third[nibble]}} & {2'(nibble), local_third[nibble]});
    end
  end

endmodule
