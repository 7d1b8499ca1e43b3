// Port contract of the descriptor store, bound into every prm_desc_store
//
// The checks see only the store's ports. The store times a post from
// post_issue in cycle s: write_line[1] is high in s + 1, and the edge that
// closes s + 1 takes post_block, post_entry and post_desc into the carry
// stage; the carry moves to the write stage at the edge that closes s + 3, and
// the block's SRAM is enabled for the write in cycle s + 5 (write_line[5]).
// A read enables the SRAM of read_block in the cycle that read_valid is high.
// The store's pipeline registers are cleared by rst_n at the clock edge, so a
// post is dropped if rst_n is low at any edge from the one closing s on.
//
//   post_held      post_issue in s: post_block, post_entry and post_desc in
//                  s + 1 equal those in s, and are known. The store reads them
//                  only at the edge that closes s + 1; it does not need them
//                  held any longer, so a change between s + 2 and the next
//                  post is counted below but is not an error.
//   post_spacing   no post_issue in s + 1. The store's carry and write stages
//                  each hold a post for two cycles, so a post in s + 1 takes
//                  the carry before the first post has left it.
//   read_in_write  no read_valid with read_block equal to the block that the
//                  store writes in that cycle, the post_block of s + 1 in
//                  cycle s + 5. The SRAM then takes the write's address and
//                  the read returns the wrong word.

module prm_desc_store_ports
  import prm_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  post_issue,
  input logic [1:0]            post_block,
  input logic [ENTRY_BITS-1:0] post_entry,
  input logic [127:0]          post_desc,
  input logic                  read_valid,
  input logic [1:0]            read_block
);

  localparam int WRITE_SLOTS = 5;

  // Port-side model of the write time: issue_line[k] is post_issue k cycles
  // back, cleared at an edge with rst_n low as the store's write_line is, and
  // block_line[k] is post_block k - 1 cycles back.
  logic [WRITE_SLOTS:1] issue_line;
  logic [1:0]           block_line [2:WRITE_SLOTS];
  logic                 writing;
  logic [1:0]           write_block;
  bit                   armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      issue_line <= '0;
    end else begin
      issue_line <= {issue_line[WRITE_SLOTS-1:1], post_issue};
    end
    block_line[2] <= post_block;
    for (int slot = 3; slot <= WRITE_SLOTS; slot++) begin
      block_line[slot] <= block_line[slot-1];
    end
    // the model holds from the edge after the first reset edge
    if (rst_n === 1'b0) begin
      armed <= 1'b1;
    end
  end

  assign writing = issue_line[WRITE_SLOTS];
  assign write_block = block_line[WRITE_SLOTS];

  // last cycle's ports, for the counts
  logic                  last_issue;
  logic [1:0]            last_block;
  logic [ENTRY_BITS-1:0] last_entry;
  logic [127:0]          last_desc;
  logic [1:0]            last_write_block;
  logic                  last_writing;
  logic                  last_read_valid;
  logic [1:0]            last_read_block;

  always @(posedge clk) begin
    last_issue <= post_issue;
    last_block <= post_block;
    last_entry <= post_entry;
    last_desc <= post_desc;
    last_writing <= writing;
    last_write_block <= write_block;
    last_read_valid <= read_valid;
    last_read_block <= read_block;
  end

  // counts for the report
  int unsigned failures = 0;
  int unsigned posts = 0;
  int unsigned writes = 0;
  int unsigned reads = 0;
  int unsigned writes_block [BLOCKS];
  int unsigned reads_block [BLOCKS];
  int unsigned reads_beside_write = 0;
  int unsigned reads_before_write = 0;
  int unsigned reads_after_write = 0;
  int unsigned loose_changes = 0;
  bit          post_seen = 1'b0;

  initial begin
    for (int block = 0; block < BLOCKS; block++) begin
      writes_block[block] = 0;
      reads_block[block] = 0;
    end
  end

  always @(posedge clk) begin
    if (armed && rst_n === 1'b1) begin
      if (post_issue === 1'b1) begin
        posts++;
        post_seen = 1'b1;
      end
      // The field register may change between posts; the store does not read it then.
      if (post_seen && post_issue !== 1'b1 && last_issue !== 1'b1
          && {post_block, post_entry, post_desc} !== {last_block, last_entry, last_desc}) begin
        loose_changes++;
      end
    end
    if (armed) begin
      if (writing === 1'b1) begin
        writes++;
        if (!$isunknown(write_block)) begin
          writes_block[write_block]++;
        end
      end
      if (read_valid === 1'b1) begin
        reads++;
        if (!$isunknown(read_block)) begin
          reads_block[read_block]++;
        end
      end
      if (writing === 1'b1 && read_valid === 1'b1 && read_block !== write_block) begin
        reads_beside_write++;
      end
      // reads of the written block one cycle before and one cycle after its write
      if (writing === 1'b1 && last_read_valid === 1'b1 && last_read_block === write_block) begin
        reads_before_write++;
      end
      if (last_writing === 1'b1 && read_valid === 1'b1 && read_block === last_write_block) begin
        reads_after_write++;
      end
    end
  end

  // Stop a run half a cycle after the edge that brings this many failures
  // (plusarg +desc_ports_stop=N), so that a faulty design ends at once with
  // every failure of that edge reported. Zero lets the run go on.
  int unsigned stop_after = 10;
  bit          stop_pending = 1'b0;
  string       scope;

  initial begin
    scope = $sformatf("%m");
    void'($value$plusargs("desc_ports_stop=%d", stop_after));
  end

  function automatic void fail(string check, string message);
    failures++;
    $error("DESC PORTS ERROR %s %s: %s", check, scope, message);
    if (stop_after != 0 && failures >= stop_after) begin
      stop_pending = 1'b1;
    end
  endfunction

  always @(negedge clk) begin
    if (stop_pending) begin
      $display("DESC PORTS %s: stopping after %0d failures", scope, failures);
      $finish;
    end
  end

  // 1. The fields that go with post_issue are still there in the next cycle, when the store takes them.
  post_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      post_issue |=> $stable(post_block) && $stable(post_entry) && $stable(post_desc)
                     && !$isunknown({post_block, post_entry, post_desc}))
    else fail("post_held", $sformatf(
        "post fields changed in the cycle after post_issue, when the store takes them: block %0d -> %0d, entry %0d -> %0d, desc %h -> %h",
        $past(post_block), $sampled(post_block), $past(post_entry), $sampled(post_entry), $past(post_desc), $sampled(post_desc)));

  // The store's stages hold a post for two cycles, so posts are at least two cycles apart.
  post_spacing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      post_issue |=> !post_issue)
    else fail("post_spacing", "post_issue in two cycles in a row");

  // 2. No read of the block that the store writes in the same cycle (s + 5 of the post).
  read_in_write: assert property (@(posedge clk) disable iff (!armed)
      !(writing && read_valid && read_block == write_block))
    else fail("read_in_write", $sformatf("read of block %0d in the cycle that the store writes it",
                                         $sampled(read_block)));

  final begin
    $display("DESC PORTS %m: %0d posts, %0d writes (blocks %0d %0d %0d %0d), %0d reads (blocks %0d %0d %0d %0d)",
             posts, writes, writes_block[0], writes_block[1], writes_block[2], writes_block[3],
             reads, reads_block[0], reads_block[1], reads_block[2], reads_block[3]);
    $display("DESC PORTS %m: reads of the written block %0d a cycle before its write, %0d a cycle after; %0d reads of another block in a write cycle",
             reads_before_write, reads_after_write, reads_beside_write);
    $display("DESC PORTS %m: %0d changes of the post fields between posts, outside the cycle after post_issue (allowed)",
             loose_changes);
    if (failures != 0) begin
      $display("DESC PORTS FAIL %m: %0d assertion failures", failures);
    end else if (posts == 0 || writes == 0 || reads == 0) begin
      $display("DESC PORTS FAIL %m: the checks never fired (%0d posts, %0d writes, %0d reads)", posts, writes, reads);
    end else begin
      $display("DESC PORTS PASS %m");
    end
  end

endmodule

bind prm_desc_store prm_desc_store_ports u_port_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .post_issue(post_issue),
  .post_block(post_block),
  .post_entry(post_entry),
  .post_desc (post_desc),
  .read_valid(read_valid),
  .read_block(read_block)
);
