// Match plane with its SRAM clock gate held open

module prm_plane
  import prm_pkg::*;
#(
  parameter bit WILDCARD = 1'b1
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cmd_valid,
  input  logic [1:0]             cmd_op,
  input  logic                   cmd_sel,
  input  logic [CHUNK_BITS-1:0]  cmd_chunk,
  input  logic                   cmd_wild,
  input  logic [ENTRY_BITS-1:0]  cmd_entry,
  output logic [PLANE_WIDTH-1:0] read_word
);

  logic                   command_valid;
  logic [1:0]             command_op;
  logic                   command_sel;
  logic [CHUNK_BITS-1:0]  command_chunk;
  logic                   command_wild;
  logic [ENTRY_BITS-1:0]  command_entry;
  logic                   clearing;
  logic                   looking;
  logic                   targeted;
  logic                   updating;
  logic                   update_valid;
  logic                   update_set;
  logic [CHUNK_BITS-1:0]  update_chunk;
  logic [ENTRY_BITS-1:0]  update_entry;
  logic [PLANE_WIDTH-1:0] update_hot;
  logic [PLANE_WIDTH-1:0] keep_bits;
  logic [PLANE_WIDTH-1:0] set_bits;
  logic                   ram_enable;
  logic                   ram_write;
  logic [CHUNK_BITS-1:0]  ram_address;
  logic [PLANE_WIDTH-1:0] ram_write_data;
  logic                   ram_clk;

  // register the command slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_op <= cmd_op;
    command_sel <= cmd_sel;
    command_chunk <= cmd_chunk;
    command_entry <= cmd_entry;
  end

  // keep the wildcard only where the field has one
  if (WILDCARD) begin : g_wild
    always_ff @(posedge clk) begin
      command_wild <= cmd_wild;
    end
  end else begin : g_no_wild
    assign command_wild = 1'b0;
  end

  // classify the command
  assign clearing = command_valid && command_op == OP_CLEAR;
  assign looking = command_valid && command_op == OP_LOOKUP;
  assign targeted = command_valid && command_sel && (command_op == OP_POST || command_op == OP_CONSUME);

  // A post leaves the planes of a wildcarded field untouched, so it neither reads nor writes them.
  assign updating = targeted && !(command_op == OP_POST && command_wild);

  // hold the update for the write-back cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= updating;
    end
  end

  always_ff @(posedge clk) begin
    update_set <= updating && command_op == OP_POST;
    update_chunk <= command_chunk;
    update_entry <= command_entry;
  end

  // decode the entry while the read is in flight
  prm_decoder u_decoder (
    .entry (update_entry),
    .enable(1'b1),
    .hot   (update_hot)
  );

  // prepare the masks from flops only
  assign keep_bits = ~(update_hot | {PLANE_WIDTH{clearing}});
  assign set_bits = update_hot & {PLANE_WIDTH{update_set}};

  // merge the read word in one gate level
  assign ram_write_data = (read_word & keep_bits) | set_bits;

  // drive the macro
  assign ram_enable = looking || updating || clearing || update_valid;
  assign ram_write = clearing || update_valid;

  always_comb begin
    if (update_valid) begin
      ram_address = update_chunk;
    end else if (clearing) begin
      ram_address = command_entry[CHUNK_BITS-1:0];
    end else begin
      ram_address = command_chunk;
    end
  end

  // Clock the macro only in the cycles that it is enabled: a lookup, the read
  // and the write-back of an update, and a flush sweep. Scan shift runs it.
  prm_clock_gate u_ram_gate (
    .clk      (clk),
    .enable   (1'b1),
    .scan_en  (scan_en),
    .gated_clk(ram_clk)
  );

  prm_plane_ram u_ram (
    .clk       (ram_clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(ram_write_data),
    .read_data (read_word)
  );

endmodule
