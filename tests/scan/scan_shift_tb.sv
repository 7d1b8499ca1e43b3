// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_shift_setup_pkg::*;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] chain_in;
  logic [CHAINS-1:0] chain_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  integer trace;

  scan_shift_dut u_dut (
    .shift_clk(shift_clk),
    .chain_in(chain_in),
    .chain_out(chain_out)
  );

  // Toggle the shift clock
  always #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // Shift and record at falling edges
  initial begin
    $readmemb(PATTERN_FILE, pattern);
    trace = $fopen(TRACE_FILE, "w");
    if (trace == 0) $fatal(1, "scan_shift_tb: cannot write %s", TRACE_FILE);
    chain_in = pattern[0];
    for (int edge_count = 0; edge_count < CYCLES; edge_count++) begin
      @(negedge shift_clk);
      $fwrite(trace, "%b\n", chain_out);
      if (edge_count + 1 < CYCLES) chain_in = pattern[edge_count + 1];
      if (edge_count % 500 == 0) $display("scan_shift_tb: edge %0d of %0d", edge_count, CYCLES);
    end
    $fclose(trace);
    $display("scan_shift_tb: done, %0d edges", CYCLES);
    $finish;
  end

endmodule
