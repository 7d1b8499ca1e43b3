// Four-state reset bench

`timescale 1ns / 1ps

module xprop_tb;

  localparam real PERIOD_NS = 1.2;
  localparam int SYNC_EDGES = 2;
  localparam int READY_WAIT = 400;

  // Toggle ctl_clk at every clk rise
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      ctl_clk = ~ctl_clk;
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Hold ports X until reset
  logic         rst_n = 1'bx;
  logic         ctl_rst_n = 1'bx;
  logic         hdr_valid = 1'bx;
  logic         hdr_ready;
  logic [59:0]  hdr_key = 'x;
  logic [15:0]  hdr_msg_id = 'x;
  logic         post_valid = 1'bx;
  logic         post_ready;
  logic [59:0]  post_key = 'x;
  logic         post_src_wild = 1'bx;
  logic         post_tag_wild = 1'bx;
  logic [127:0] post_desc = 'x;
  logic         res_valid;
  logic         res_ready = 1'bx;
  logic         res_hit;
  logic [9:0]   res_index;
  logic [15:0]  res_msg_id;
  logic [127:0] res_desc;
  logic         axi_awvalid = 1'bx;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = 'x;
  logic         axi_wvalid = 1'bx;
  logic         axi_wready;
  logic [31:0]  axi_wdata = 'x;
  logic [3:0]   axi_wstrb = 'x;
  logic         axi_bvalid;
  logic         axi_bready = 1'bx;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'bx;
  logic         axi_arready;
  logic [11:0]  axi_araddr = 'x;
  logic         axi_rvalid;
  logic         axi_rready = 1'bx;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = 'x;
  logic [11:0]  scan_out;

  tagus_prm dut (
    .clk(clk),
    .ctl_clk(ctl_clk),
    .rst_n(rst_n),
    .ctl_rst_n(ctl_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_key(hdr_key),
    .hdr_msg_id(hdr_msg_id),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_key(post_key),
    .post_src_wild(post_src_wild),
    .post_tag_wild(post_tag_wild),
    .post_desc(post_desc),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_hit(res_hit),
    .res_index(res_index),
    .res_msg_id(res_msg_id),
    .res_desc(res_desc),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Track the reset windows
  int core_edges = -1;
  int ctl_edges = -1;
  bit core_open = 1'b0;
  bit ctl_open = 1'b0;
  int core_samples = 0;
  int ctl_samples = 0;
  int unknowns = 0;

  task automatic flag(string name, string value);
    unknowns++;
    if (unknowns <= 20) $error("xprop_tb: %s is %s at %0.1f ns", name, value, $realtime);
  endtask

  // Sample outputs at rising edges
  // The synchronized reset takes effect SYNC_EDGES edges after the input
  // falls, and checking starts at the second edge after that. The values read
  // at an edge are those from before it, since the design's flops update later.
  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_edges < 0) core_edges = 0;
    if (core_edges >= 0) core_edges++;
    if (core_edges >= SYNC_EDGES + 2 && !core_open) begin
      core_open = 1'b1;
      $display("xprop_tb: clk outputs checked from %0.1f ns", $realtime);
    end
    if (core_open) begin
      core_samples++;
      if ($isunknown(hdr_ready)) flag("hdr_ready", $sformatf("%b", hdr_ready));
      if ($isunknown(post_ready)) flag("post_ready", $sformatf("%b", post_ready));
      if ($isunknown(res_valid)) flag("res_valid", $sformatf("%b", res_valid));
      if ($isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out));
      if (res_valid === 1'b1 && $isunknown({res_hit, res_index, res_msg_id, res_desc})) begin
        flag("result with res_valid", $sformatf("%h", {res_hit, res_index, res_msg_id, res_desc}));
      end
    end
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst_n === 1'b0 && ctl_edges < 0) ctl_edges = 0;
    if (ctl_edges >= 0) ctl_edges++;
    if (ctl_edges >= SYNC_EDGES + 2 && !ctl_open) begin
      ctl_open = 1'b1;
      $display("xprop_tb: ctl_clk outputs checked from %0.1f ns", $realtime);
    end
    if (ctl_open) begin
      ctl_samples++;
      if ($isunknown(axi_awready)) flag("axi_awready", $sformatf("%b", axi_awready));
      if ($isunknown(axi_wready)) flag("axi_wready", $sformatf("%b", axi_wready));
      if ($isunknown(axi_bvalid)) flag("axi_bvalid", $sformatf("%b", axi_bvalid));
      if ($isunknown(axi_arready)) flag("axi_arready", $sformatf("%b", axi_arready));
      if ($isunknown(axi_rvalid)) flag("axi_rvalid", $sformatf("%b", axi_rvalid));
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) flag("axi_bresp with axi_bvalid", $sformatf("%b", axi_bresp));
      if (axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp})) begin
        flag("axi_rdata with axi_rvalid", $sformatf("%b", {axi_rdata, axi_rresp}));
      end
    end
  end

  // Result data outputs (release 1.2): known from the check on, and 0 from
  // the edge after the first one that samples the synchronized core reset low
  // until the first result. The model of the synchronizer reads rst_n at each
  // edge after the checks of that edge, as the design's flops do.
  logic core_sync1 = 1'bx;
  logic core_sync2 = 1'bx;
  bit zero_due = 1'b0;
  bit core_in_reset = 1'b0;
  int data_samples = 0;
  int zero_samples = 0;
  int zero_windows = 0;

  always @(posedge clk) begin
    if (core_open) begin
      data_samples++;
      if ($isunknown({res_hit, res_index, res_msg_id, res_desc})) begin
        flag("result data", $sformatf("%h", {res_hit, res_index, res_msg_id, res_desc}));
      end
      if (zero_due && core_sync2 === 1'b1 && res_valid === 1'b1) begin
        zero_due = 1'b0;
      end
      if (zero_due) begin
        zero_samples++;
        if ({res_hit, res_index, res_msg_id, res_desc} !== '0) begin
          flag("result data before the first result after reset",
               $sformatf("%h, not 0", {res_hit, res_index, res_msg_id, res_desc}));
        end
      end
    end
    if (core_sync2 === 1'b0) begin
      if (!core_in_reset) zero_windows++;
      core_in_reset = 1'b1;
      zero_due = 1'b1;
    end else begin
      core_in_reset = 1'b0;
    end
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
  end

  int pause_faults = 0;

`ifdef XPROP_POST_PAUSE
  // Post pause (release 1.5): POST_PAUSE and post_ready are sampled after
  // both resets (phase 0), after the core reset alone (1) and after the
  // control reset alone (2), and each phase must hold samples.
  int pause_phase = 0;
  int pause_samples [3] = '{0, 0, 0};

  always @(posedge clk) begin
    if (core_open && ctl_open) begin
      pause_samples[pause_phase]++;
      if ($isunknown(dut.u_regfile.post_pause_q)) begin
        flag($sformatf("u_regfile.post_pause_q in phase %0d", pause_phase), $sformatf("%b", dut.u_regfile.post_pause_q));
      end
    end
  end

  task automatic pause_fault(string text);
    pause_faults++;
    $error("xprop_tb: %s at %0.1f ns", text, $realtime);
  endtask

  // Write CONTROL.POST_PAUSE and read it back
  task automatic pause_write(logic value);
    axi_write(12'h008, {30'b0, value, 1'b0});
    axi_read(12'h008);
    if (axi_rdata !== {30'b0, value, 1'b0}) pause_fault($sformatf("CONTROL reads %h after a write of POST_PAUSE %b", axi_rdata, value));
    if (dut.u_regfile.post_pause_q !== value) pause_fault($sformatf("post_pause_q is %b, written %b", dut.u_regfile.post_pause_q, value));
  endtask

  // Hold post_ready low while paused, with the headers going on
  task automatic wait_paused();
    int cycles = 0;
    while (hdr_ready !== 1'b1 && cycles < READY_WAIT) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= READY_WAIT) $error("xprop_tb: hdr_ready still low after %0d cycles", cycles);
    repeat (20) begin
      @(negedge clk);
      if (post_ready !== 1'b0) pause_fault($sformatf("post_ready is %b while paused", post_ready));
    end
    if (dut.u_regfile.post_pause_q !== 1'b1) pause_fault($sformatf("post_pause_q is %b after the core reset alone, not kept at 1", dut.u_regfile.post_pause_q));
    $display("xprop_tb: hdr_ready high after %0d cycles, post_ready held low by the pause", cycles);
  endtask
`endif

  // Wait for both readies
  task automatic wait_ready();
    int cycles = 0;
    while (!(hdr_ready === 1'b1 && post_ready === 1'b1) && cycles < READY_WAIT) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= READY_WAIT) $error("xprop_tb: hdr_ready and post_ready still low after %0d cycles", cycles);
    else $display("xprop_tb: readies high after %0d cycles", cycles);
  endtask

  // Offer one post
  // Each handshake waits READY_WAIT edges at most, so that an unknown ready
  // ends the run with an error rather than at the check's time limit.
  task automatic post(logic [59:0] key, logic [127:0] desc);
    @(negedge clk);
    post_valid = 1'b1;
    post_key = key;
    post_src_wild = 1'b0;
    post_tag_wild = 1'b0;
    post_desc = desc;
    for (int cycles = 0; cycles < READY_WAIT; cycles++) begin
      @(posedge clk);
      if (post_ready === 1'b1) break;
    end
    if (post_ready !== 1'b1) $error("xprop_tb: post_ready not high within %0d cycles", READY_WAIT);
    @(negedge clk);
    post_valid = 1'b0;
    post_key = 'x;
    post_src_wild = 1'bx;
    post_tag_wild = 1'bx;
    post_desc = 'x;
  endtask

  // Offer one header
  task automatic header(logic [59:0] key, logic [15:0] msg_id);
    @(negedge clk);
    hdr_valid = 1'b1;
    hdr_key = key;
    hdr_msg_id = msg_id;
    for (int cycles = 0; cycles < READY_WAIT; cycles++) begin
      @(posedge clk);
      if (hdr_ready === 1'b1) break;
    end
    if (hdr_ready !== 1'b1) $error("xprop_tb: hdr_ready not high within %0d cycles", READY_WAIT);
    @(negedge clk);
    hdr_valid = 1'b0;
    hdr_key = 'x;
    hdr_msg_id = 'x;
    repeat (40) begin
      @(posedge clk);
      if (res_valid === 1'b1 && res_msg_id === msg_id) break;
    end
    $display("xprop_tb: header %h gave res_valid %b res_hit %b res_index %h", msg_id, res_valid, res_hit, res_index);
  endtask

  // Write one register
  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    @(negedge ctl_clk);
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    for (int cycles = 0; cycles < READY_WAIT; cycles++) begin
      @(posedge ctl_clk);
      if (axi_awready === 1'b1) break;
    end
    if (axi_awready !== 1'b1) $error("xprop_tb: axi_awready not high within %0d cycles", READY_WAIT);
    @(negedge ctl_clk);
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    repeat (8) begin
      @(posedge ctl_clk);
      if (axi_bvalid === 1'b1) break;
    end
    $display("xprop_tb: write %h gave axi_bvalid %b axi_bresp %b", addr, axi_bvalid, axi_bresp);
  endtask

  // Read one register
  task automatic axi_read(logic [11:0] addr);
    @(negedge ctl_clk);
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    for (int cycles = 0; cycles < READY_WAIT; cycles++) begin
      @(posedge ctl_clk);
      if (axi_arready === 1'b1) break;
    end
    if (axi_arready !== 1'b1) $error("xprop_tb: axi_arready not high within %0d cycles", READY_WAIT);
    @(negedge ctl_clk);
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    repeat (8) begin
      @(posedge ctl_clk);
      if (axi_rvalid === 1'b1) break;
    end
    $display("xprop_tb: read %h gave axi_rvalid %b axi_rdata %h", addr, axi_rvalid, axi_rdata);
  endtask

  initial begin
    // Leave inputs X
    repeat (2) @(negedge clk);

    // Apply both resets
    $display("xprop_tb: both resets applied at %0.1f ns", $realtime);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    hdr_valid = 1'b0;
    post_valid = 1'b0;
    res_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    $display("xprop_tb: both resets released at %0.1f ns", $realtime);

    // Run a little traffic
    wait_ready();
    post(60'h0000_0123_4567_89a, 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210);
    header(60'h0000_0123_4567_89a, 16'h0001);
    header(60'h0fff_0000_0000_001, 16'h0002);
    axi_write(12'h00c, 32'h1234_5678);
    axi_read(12'h00c);
    axi_read(12'h010);

    // Reset each side alone
`ifdef XPROP_POST_PAUSE
    pause_write(1'b1);
`endif
    @(negedge clk);
    rst_n = 1'b0;
    $display("xprop_tb: core reset applied at %0.1f ns", $realtime);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
`ifdef XPROP_POST_PAUSE
    pause_phase = 1;
    wait_paused();
`else
    wait_ready();
`endif
    header(60'h0000_0123_4567_89a, 16'h0003);
    @(negedge ctl_clk);
    ctl_rst_n = 1'b0;
    $display("xprop_tb: control reset applied at %0.1f ns", $realtime);
    repeat (4) @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
`ifdef XPROP_POST_PAUSE
    pause_phase = 2;
`endif
    repeat (4) @(negedge ctl_clk);
    axi_read(12'h000);
`ifdef XPROP_POST_PAUSE
    if (dut.u_regfile.post_pause_q !== 1'b0) pause_fault($sformatf("post_pause_q is %b after the control reset", dut.u_regfile.post_pause_q));
    wait_ready();
    axi_read(12'h008);
`endif
    repeat (20) @(negedge clk);

    $display("xprop_tb: %0d clk samples, %0d ctl_clk samples, %0d unknown", core_samples, ctl_samples, unknowns);
    $display("xprop_tb: result data checked in %0d samples, for 0 in %0d of them over %0d core resets",
             data_samples, zero_samples, zero_windows);
    if (core_samples == 0 || ctl_samples == 0) $error("xprop_tb: no samples taken");
    if (zero_windows < 2 || zero_samples == 0) $error("xprop_tb: result data not checked after both core resets");
`ifdef XPROP_POST_PAUSE
    $display("xprop_tb: post_pause_q and post_ready checked in %0d, %0d and %0d samples after both resets, the core reset alone and the control reset alone, %0d faults",
             pause_samples[0], pause_samples[1], pause_samples[2], pause_faults);
    if (pause_samples[0] == 0 || pause_samples[1] == 0 || pause_samples[2] == 0) pause_fault("post_pause_q not sampled after every reset");
`endif
    if (unknowns == 0 && pause_faults == 0 && core_samples > 0 && ctl_samples > 0 && zero_windows >= 2 && zero_samples > 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
