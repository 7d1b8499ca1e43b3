// Control register file

module prm_regfile
  import prm_pkg::ENTRIES;
  import prm_pkg::BLOCKS;
  import prm_pkg::RESULT_CREDITS;
(
  input  logic        ctl_clk,
  input  logic        ctl_rst_n_sync,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        flush_req,
  input  logic        flush_ack,
  output logic        post_pause,

  input  logic        core_running,
  input  logic        core_clearing,
  input  logic        core_flushing,
  input  logic        post_full,
  input  logic [1:0]  filling_block,
  input  logic [35:0] block_live,
  input  logic [35:0] block_fill,
  input  logic [7:0]  block_state,
  input  logic [31:0] post_refused_count,
  input  logic [31:0] posts_count,
  input  logic [31:0] headers_count,
  input  logic [31:0] hits_count
);

  // Word offsets
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CONFIG_WORD = 10'h001;
  localparam logic [9:0] CONTROL_WORD = 10'h002;
  localparam logic [9:0] SCRATCH_WORD = 10'h003;
  localparam logic [9:0] STATUS_WORD = 10'h004;
  localparam logic [9:0] BLOCK0_WORD = 10'h008;
  localparam logic [9:0] BLOCK1_WORD = 10'h009;
  localparam logic [9:0] BLOCK2_WORD = 10'h00A;
  localparam logic [9:0] BLOCK3_WORD = 10'h00B;
  localparam logic [9:0] POST_REFUSED_WORD = 10'h010;
  localparam logic [9:0] POSTS_WORD = 10'h011;
  localparam logic [9:0] HEADERS_WORD = 10'h012;
  localparam logic [9:0] HITS_WORD = 10'h013;

  // Constant registers
  localparam logic [31:0] ID_VALUE = 32'h5052_4D01;
  localparam logic [8:0] ENTRIES_FIELD = 9'(ENTRIES);
  localparam logic [3:0] BLOCKS_FIELD = 4'(BLOCKS);
  localparam logic [4:0] CREDITS_FIELD = 5'(RESULT_CREDITS);
  localparam logic [31:0] CONFIG_VALUE = {3'b0, CREDITS_FIELD, 4'b0, BLOCKS_FIELD, 7'b0, ENTRIES_FIELD};

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [11:0] aw_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        flush_req_q;
  logic [31:0] scratch_q;
  logic        post_pause_q;

  // Drive outputs
  assign axi_awready = awready_q & ctl_rst_n_sync;
  assign axi_wready = wready_q & ctl_rst_n_sync;
  assign axi_arready = ~rvalid_q & ctl_rst_n_sync;
  assign axi_bvalid = bvalid_q & ctl_rst_n_sync;
  assign axi_rvalid = rvalid_q & ctl_rst_n_sync;
  assign axi_bresp = bresp_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = rresp_q;
  assign flush_req = flush_req_q & ctl_rst_n_sync;
  assign post_pause = post_pause_q;

  // Detect handshakes
  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign b_fire = axi_bvalid & axi_bready;
  assign ar_fire = axi_arvalid & axi_arready;
  assign r_fire = axi_rvalid & axi_rready;

  // Pick held or incoming write halves
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        write_go;

  assign write_addr = aw_held_q ? aw_addr_q : axi_awaddr;
  assign write_data = w_held_q ? w_data_q : axi_wdata;
  assign write_strb = w_held_q ? w_strb_q : axi_wstrb;
  assign write_go = (aw_fire | aw_held_q) & (w_fire | w_held_q);

  // Decode write
  logic       write_aligned;
  logic       write_control;
  logic       write_scratch;
  logic       write_flush;
  logic       write_pause;
  logic [1:0] write_resp;

  assign write_aligned = write_addr[1:0] == 2'b00;
  assign write_control = write_aligned & (write_addr[11:2] == CONTROL_WORD);
  assign write_scratch = write_aligned & (write_addr[11:2] == SCRATCH_WORD);
  assign write_flush = write_control & write_strb[0] & write_data[0];
  assign write_pause = write_go & write_control & write_strb[0];
  assign write_resp = (write_control | write_scratch) ? RESP_OKAY : RESP_SLVERR;

  // Run write channels
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n_sync) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      flush_req_q <= 1'b0;
    end else begin
      if (aw_fire) begin
        awready_q <= 1'b0;
        aw_held_q <= 1'b1;
      end
      if (w_fire) begin
        wready_q <= 1'b0;
        w_held_q <= 1'b1;
      end
      if (write_go) begin
        aw_held_q <= 1'b0;
        w_held_q <= 1'b0;
        bresp_q <= write_resp;
      end
      if (write_go && write_flush) begin
        flush_req_q <= 1'b1;
      end
      if (write_go && !write_flush) begin
        bvalid_q <= 1'b1;
      end
      // The flush write is answered only once the core has acknowledged it
      if (flush_req_q && flush_ack) begin
        flush_req_q <= 1'b0;
        bvalid_q <= 1'b1;
      end
      if (b_fire) begin
        bvalid_q <= 1'b0;
        awready_q <= 1'b1;
        wready_q <= 1'b1;
      end
    end
  end

  // Hold write halves
  always_ff @(posedge ctl_clk) begin
    if (aw_fire) begin
      aw_addr_q <= axi_awaddr;
    end
    if (w_fire) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
  end

  // Write scratch bytes
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n_sync) begin
      scratch_q <= '0;
    end else if (write_go && write_scratch) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (write_strb[lane]) begin
          scratch_q[8*lane +: 8] <= write_data[8*lane +: 8];
        end
      end
    end
  end

  // Write the post pause
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n_sync) begin
      post_pause_q <= 1'b0;
    end else if (write_pause) begin
      post_pause_q <= write_data[1];
    end
  end

  // Assemble status words
  logic [31:0] status_value;
  logic [31:0] block_value [4];

  assign status_value = {26'b0, filling_block, post_full, core_flushing, core_clearing, core_running};

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      block_value[n] = {2'b0, block_state[2*n +: 2], 3'b0, block_fill[9*n +: 9], 7'b0, block_live[9*n +: 9]};
    end
  end

  // Decode read
  logic [31:0] read_data;
  logic [1:0]  read_resp;

  always_comb begin
    read_data = '0;
    read_resp = RESP_SLVERR;
    if (axi_araddr[1:0] == 2'b00) begin
      read_resp = RESP_OKAY;
      case (axi_araddr[11:2])
        ID_WORD: read_data = ID_VALUE;
        CONFIG_WORD: read_data = CONFIG_VALUE;
        CONTROL_WORD: read_data = {30'b0, post_pause_q, 1'b0};
        SCRATCH_WORD: read_data = scratch_q;
        STATUS_WORD: read_data = status_value;
        BLOCK0_WORD, BLOCK1_WORD, BLOCK2_WORD, BLOCK3_WORD: read_data = block_value[axi_araddr[3:2]];
        POST_REFUSED_WORD: read_data = post_refused_count;
        POSTS_WORD: read_data = posts_count;
        HEADERS_WORD: read_data = headers_count;
        HITS_WORD: read_data = hits_count;
        default: read_resp = RESP_SLVERR;
      endcase
    end
  end

  // Run read channels
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n_sync) begin
      rvalid_q <= 1'b0;
      rdata_q <= '0;
      rresp_q <= RESP_OKAY;
    end else begin
      if (ar_fire) begin
        rvalid_q <= 1'b1;
        rdata_q <= read_data;
        rresp_q <= read_resp;
      end
      if (r_fire) begin
        rvalid_q <= 1'b0;
      end
    end
  end

endmodule
