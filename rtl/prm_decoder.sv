// Entry decoder

module prm_decoder
  import prm_pkg::*;
(
  input  logic [ENTRY_BITS-1:0]  entry,
  input  logic                   enable,
  output logic [PLANE_WIDTH-1:0] hot
);

  logic [15:0] low_hot;
  logic [15:0] high_hot;

  // predecode each nibble
  always_comb begin
    low_hot = '0;
    high_hot = '0;
    low_hot[entry[3:0]] = enable;
    high_hot[entry[7:4]] = 1'b1;
  end

  // combine the nibbles
  for (genvar high = 0; high < 16; high++) begin : g_high
    for (genvar low = 0; low < 16; low++) begin : g_low
      assign hot[16 * high + low] = high_hot[high] & low_hot[low];
    end
  end

endmodule
