// Plane SRAM wrapper

module prm_plane_ram
  import prm_pkg::*;
(
  input  logic                   clk,
  input  logic                   enable,
  input  logic                   write,
  input  logic [CHUNK_BITS-1:0]  address,
  input  logic [PLANE_WIDTH-1:0] write_data,
  output logic [PLANE_WIDTH-1:0] read_data
);

  fakeram7_64x256 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
