// Find-first bench

module prm_find_first_tb;
  import prm_pkg::*;

  localparam int RANDOM_VECTORS = 50000;

  logic [PLANE_WIDTH-1:0] candidates;
  logic [2:0]             hit;
  logic [ENTRY_BITS-1:0]  first;
  logic [ENTRY_BITS-1:0]  second;
  logic [ENTRY_BITS-1:0]  third;
  int                     checks;
  int                     errors;

  prm_find_first dut (
    .candidates(candidates),
    .hit       (hit),
    .first     (first),
    .second    (second),
    .third     (third)
  );

  // compare one vector against a plain scan
  task automatic check(input logic [PLANE_WIDTH-1:0] vector, input string label);
    logic [2:0]            expected_hit;
    logic [ENTRY_BITS-1:0] expected_index [3];
    logic [ENTRY_BITS-1:0] actual_index [3];
    int                    found;

    candidates = vector;
    #1;
    expected_hit = '0;
    expected_index[0] = '0;
    expected_index[1] = '0;
    expected_index[2] = '0;
    found = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (vector[entry] && found < 3) begin
        expected_hit[found] = 1'b1;
        expected_index[found] = ENTRY_BITS'(entry);
        found++;
      end
    end
    actual_index[0] = first;
    actual_index[1] = second;
    actual_index[2] = third;
    checks++;
    if (hit !== expected_hit) begin
      errors++;
      if (errors <= 10) begin
        $display("  mismatch (%s): hit %b, expected %b, vector %h", label, hit, expected_hit, vector);
      end
    end else begin
      for (int rank = 0; rank < 3; rank++) begin
        if (expected_hit[rank] && actual_index[rank] !== expected_index[rank]) begin
          errors++;
          if (errors <= 10) begin
            $display("  mismatch (%s): candidate %0d is %0d, expected %0d, vector %h",
                     label, rank, actual_index[rank], expected_index[rank], vector);
          end
        end
      end
    end
  endtask

  // draw a vector with a given number of set bits
  function automatic logic [PLANE_WIDTH-1:0] scatter(input int count);
    logic [PLANE_WIDTH-1:0] vector;
    vector = '0;
    for (int bit_number = 0; bit_number < count; bit_number++) begin
      vector[$urandom_range(PLANE_WIDTH - 1)] = 1'b1;
    end
    return vector;
  endfunction

  initial begin
    logic [PLANE_WIDTH-1:0] vector;

    checks = 0;
    errors = 0;
    $display("find-first bench, ENTRIES = %0d", ENTRIES);

    // run the fixed patterns
    check('0, "empty");
    check('1, "full");
    for (int entry = 0; entry < PLANE_WIDTH; entry++) begin
      check(PLANE_WIDTH'(1) << entry, "single");
    end
    for (int entry = 0; entry < PLANE_WIDTH - 1; entry++) begin
      check(PLANE_WIDTH'(3) << entry, "pair");
    end
    for (int entry = 0; entry < PLANE_WIDTH - 2; entry++) begin
      check(PLANE_WIDTH'(7) << entry, "triple");
      check(PLANE_WIDTH'(15) << entry, "quad");
    end
    for (int group = 0; group < 16; group++) begin
      check(PLANE_WIDTH'(16'hffff) << (16 * group), "group");
      check(~(PLANE_WIDTH'(16'hffff) << (16 * group)), "group gap");
    end
    check(~((PLANE_WIDTH'(1) << ENTRIES) - 1), "beyond the block");
    check(PLANE_WIDTH'(1) << (ENTRIES - 1) | ~((PLANE_WIDTH'(1) << ENTRIES) - 1), "last entry");
    $display("  fixed patterns: %0d checks, %0d errors", checks, errors);

    // run random vectors of varied density
    for (int vector_number = 0; vector_number < RANDOM_VECTORS; vector_number++) begin
      if (vector_number % 2 == 0) begin
        vector = scatter($urandom_range(6));
      end else begin
        for (int word = 0; word < PLANE_WIDTH / 32; word++) begin
          vector[32 * word +: 32] = $urandom() & $urandom() & $urandom();
        end
      end
      check(vector, "random");
      if ((vector_number + 1) % 10000 == 0) begin
        $display("  random vectors: %0d done, %0d errors", vector_number + 1, errors);
      end
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
