// Descriptor store with its SRAM clock gates held open

module prm_desc_store
  import prm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  post_issue,
  input  logic [1:0]            post_block,
  input  logic [ENTRY_BITS-1:0] post_entry,
  input  logic [127:0]          post_desc,
  input  logic                  read_valid,
  input  logic [1:0]            read_block,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [127:0]          read_desc
);

  // A post writes in slot s + 5 of its first slot, where no lookup reads.
  localparam int WRITE_SLOTS = 5;

  logic                  write_line [1:WRITE_SLOTS];
  logic [1:0]            carry_block;
  logic [ENTRY_BITS-1:0] carry_entry;
  logic [127:0]          carry_desc;
  logic [1:0]            write_block;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [127:0]          write_desc;
  logic                  write_now;
  logic [1:0]            data_block;
  logic [127:0]          ram_read [BLOCKS];

  // time the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 1; slot <= WRITE_SLOTS; slot++) begin
        write_line[slot] <= 1'b0;
      end
    end else begin
      write_line[1] <= post_issue;
      for (int slot = 2; slot <= WRITE_SLOTS; slot++) begin
        write_line[slot] <= write_line[slot-1];
      end
    end
  end

  // Posts issue at least two slots apart, so each stage may hold a post for two cycles. The write stage
  // holds it in s + 4 and s + 5.
  always_ff @(posedge clk) begin
    if (write_line[1]) begin
      carry_block <= post_block;
      carry_entry <= post_entry;
      carry_desc <= post_desc;
    end
    if (write_line[3]) begin
      write_block <= carry_block;
      write_entry <= carry_entry;
      write_desc <= carry_desc;
    end
  end

  assign write_now = write_line[WRITE_SLOTS];

  // drive one macro per block
  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic                  reading;
    logic                  writing;
    logic [ENTRY_BITS-1:0] address;
    logic                  ram_clk;

    assign reading = read_valid && read_block == 2'(block);
    assign writing = write_now && write_block == 2'(block);
    assign address = writing ? write_entry : read_entry;

    // Clock the macro only in the cycles that it reads or writes. Scan shift runs it.
    prm_clock_gate u_ram_gate (
      .clk      (clk),
      .enable   (1'b1),
      .scan_en  (scan_en),
      .gated_clk(ram_clk)
    );

    prm_desc_ram u_ram (
      .clk       (ram_clk),
      .enable    (reading || writing),
      .write     (writing),
      .address   (address),
      .write_data(write_desc),
      .read_data (ram_read[block])
    );
  end

  // select the block read last cycle
  always_ff @(posedge clk) begin
    data_block <= read_block;
  end

  assign read_desc = ram_read[data_block];

endmodule
