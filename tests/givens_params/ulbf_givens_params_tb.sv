// Unit testbench of ulbf_givens_params against the arithmetic of tetepare-ulbf weight formation

`timescale 1ns/1ps

module ulbf_givens_params_tb;

  localparam int RANDOM_OPERATIONS = 4000;
  localparam int TIMEOUT_CYCLES = 200;
  localparam longint D_LIMIT = (64'd1 << 31) - 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        reciprocal = 1'b0;
  logic [31:0] a_i = '0;
  logic [31:0] a_q = '0;
  logic [31:0] b_i = '0;
  logic [31:0] b_q = '0;
  logic [30:0] diagonal = '0;

  wire        done;
  wire [17:0] ca_i;
  wire [17:0] ca_q;
  wire [17:0] cb_i;
  wire [17:0] cb_q;
  wire [30:0] d;
  wire [17:0] recip;
  wire [4:0]  recip_length;

  always #0.5 clk = ~clk;

  ulbf_givens_params dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .reciprocal   (reciprocal),
    .a_i          (a_i),
    .a_q          (a_q),
    .b_i          (b_i),
    .b_q          (b_q),
    .diagonal     (diagonal),
    .done         (done),
    .ca_i         (ca_i),
    .ca_q         (ca_q),
    .cb_i         (cb_i),
    .cb_q         (cb_q),
    .d            (d),
    .recip        (recip),
    .recip_length (recip_length)
  );

  int errors = 0;
  int rotations = 0;
  int reciprocals = 0;
  int singulars = 0;
  int resets = 0;
  int aborted = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // Random numbers (xorshift64), the same on every simulator
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  // Reference arithmetic
  function automatic int bit_length(longint unsigned x);
    int length = 0;
    while (x != 0) begin
      x >>= 1;
      length++;
    end
    return length;
  endfunction

  // Newton's iteration from above, so the reference shares nothing with the digit-by-digit root
  function automatic longint unsigned square_root(longint unsigned x);
    longint unsigned root;
    longint unsigned next;
    if (x == 0)
      return 0;
    root = x;
    next = (root + 1) / 2;
    while (next < root) begin
      root = next;
      next = (root + x / root) / 2;
    end
    return root;
  endfunction

  longint expect_c [4];
  longint expect_d;
  longint expect_recip;
  longint expect_length;
  bit     length_defined;

  // Rotation parameters (weight formation, Rotation parameters), parts in the order aI, aQ, bI, bQ
  function automatic void rotation_reference(longint part [4], output longint c [4], output longint rotation_d);
    longint unsigned magnitude [4];
    longint unsigned combined = 0;
    longint unsigned u [4];
    longint unsigned sum = 0;
    longint unsigned r;
    int shift;
    for (int x = 0; x < 4; x++) begin
      magnitude[x] = part[x] < 0 ? longint'(-part[x]) : longint'(part[x]);
      combined |= magnitude[x];
    end
    shift = bit_length(combined) > 16 ? bit_length(combined) - 16 : 0;
    for (int x = 0; x < 4; x++) begin
      u[x] = magnitude[x] >> shift;
      sum += u[x] * u[x];
    end
    r = square_root(sum);
    if (r * r > sum || (r + 1) * (r + 1) <= sum)
      fail($sformatf("reference square root of %0d gave %0d", sum, r));

    // r = 0 leaves d = 0 from step 5
    if (r == 0) begin
      c[0] = 65536;
      c[1] = 0;
      c[2] = 0;
      c[3] = 0;
      rotation_d = 0;
      return;
    end

    for (int x = 0; x < 4; x++) begin
      c[x] = longint'((u[x] << 16) / r);
      if (part[x] < 0)
        c[x] = -c[x];
    end
    rotation_d = longint'(r << shift);
    if (rotation_d > D_LIMIT)
      rotation_d = D_LIMIT;
  endfunction

  // Row reciprocal (weight formation, Normalization)
  // The chapter gives no m for a diagonal under 256. The module marks it with recip 0, which no
  // other diagonal gives, and the reference model clears such a row exactly as m = 0 would, so
  // we expect recip 0 there and leave recip_length unchecked.
  function automatic void reciprocal_reference(longint unsigned value, output longint m, output longint length, output bit defined);
    longint unsigned top;
    if (value < 256) begin
      m = 0;
      length = 0;
      defined = 1'b0;
      return;
    end
    length = bit_length(value);
    top = (value << 17) >> length;
    m = longint'(((64'd1 << 33) - 1) / top);
    defined = 1'b1;
  endfunction

  // Outstanding operation and held results
  // Every result holds until the next operation of its own kind, so a reciprocal must leave
  // ca, cb and d as the last rotation set them and a rotation must leave recip and recip_length.
  // A reset makes both unknown until they are set again.
  bit     busy = 1'b0;
  bit     busy_reciprocal = 1'b0;
  int     latency = 0;
  bit     rotation_known = 1'b0;
  bit     reciprocal_known = 1'b0;
  longint pending_c [4];
  longint pending_d;
  longint pending_recip;
  longint pending_length;
  bit     pending_defined;
  string  pending_name;
  int     rotation_latency = 0;
  int     reciprocal_latency = 0;
  int     singular_latency = 0;

  function automatic longint signed18(logic [17:0] value);
    return longint'($signed(value));
  endfunction

  function automatic bit differs(string name, longint observed, longint wanted);
    if (observed == wanted)
      return 1'b0;
    fail($sformatf("%s: %s %0d, expected %0d", pending_name, name, observed, wanted));
    return 1'b1;
  endfunction

  // Latency of every operation of a kind, against the first one
  function automatic int same_latency(int first, string kind);
    if (first != 0 && latency != first)
      fail($sformatf("%s: %s took %0d cycles, earlier ones %0d", pending_name, kind, latency, first));
    return first == 0 ? latency : first;
  endfunction

  task automatic finish_operation();
    if (busy_reciprocal) begin
      expect_recip = pending_recip;
      expect_length = pending_length;
      length_defined = pending_defined;
      reciprocal_known = 1'b1;
      reciprocals++;
      if (pending_defined) begin
        reciprocal_latency = same_latency(reciprocal_latency, "reciprocal");
      end else begin
        singulars++;
        singular_latency = same_latency(singular_latency, "singular reciprocal");
      end
    end else begin
      expect_c = pending_c;
      expect_d = pending_d;
      rotation_known = 1'b1;
      rotations++;
      rotation_latency = same_latency(rotation_latency, "rotation");
    end
    busy = 1'b0;
  endtask

  // One cycle: inputs change at the falling edge, after the outputs have been taken
  task automatic tick();
    @(negedge clk);
    if (busy)
      latency++;
    if (done === 1'b1) begin
      if (busy)
        finish_operation();
      else
        fail("done without an operation");
    end else if (done !== 1'b0) begin
      fail("done unknown");
    end else if (busy && latency > TIMEOUT_CYCLES) begin
      fail($sformatf("%s: no done after %0d cycles", pending_name, latency));
      busy = 1'b0;
    end

    // A result found wrong is not checked again until it is next set, to avoid a flood
    if (rotation_known && !(busy && !busy_reciprocal)) begin
      if (differs("ca_i", signed18(ca_i), expect_c[0]) | differs("ca_q", signed18(ca_q), expect_c[1])
          | differs("cb_i", signed18(cb_i), expect_c[2]) | differs("cb_q", signed18(cb_q), expect_c[3])
          | differs("d", longint'(d), expect_d))
        rotation_known = 1'b0;
    end
    if (reciprocal_known && !(busy && busy_reciprocal)) begin
      if (differs("recip", longint'(recip), expect_recip)
          | (length_defined && differs("recip_length", longint'(recip_length), expect_length)))
        reciprocal_known = 1'b0;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      a_i = random64();
      a_q = random64();
      b_i = random64();
      b_q = random64();
      diagonal = random64();
      reciprocal = random64();
      tick();
    end
  endtask

  task automatic wait_done();
    while (busy)
      tick();
  endtask

  // Operations, started in the current cycle, which may be the cycle of the previous done
  task automatic start_rotation(logic [31:0] part_a_i, logic [31:0] part_a_q, logic [31:0] part_b_i, logic [31:0] part_b_q);
    longint part [4];
    part[0] = longint'($signed(part_a_i));
    part[1] = longint'($signed(part_a_q));
    part[2] = longint'($signed(part_b_i));
    part[3] = longint'($signed(part_b_q));
    rotation_reference(part, pending_c, pending_d);
    pending_name = $sformatf("rotation a (%0d, %0d) b (%0d, %0d)", part[0], part[1], part[2], part[3]);
    a_i = part_a_i;
    a_q = part_a_q;
    b_i = part_b_i;
    b_q = part_b_q;
    diagonal = random64();
    reciprocal = 1'b0;
    start = 1'b1;
    busy = 1'b1;
    busy_reciprocal = 1'b0;
    latency = 0;
    tick();
    start = 1'b0;
  endtask

  task automatic start_reciprocal(logic [30:0] value);
    reciprocal_reference(longint'(value), pending_recip, pending_length, pending_defined);
    pending_name = $sformatf("reciprocal of %0d", value);
    a_i = random64();
    a_q = random64();
    b_i = random64();
    b_q = random64();
    diagonal = value;
    reciprocal = 1'b1;
    start = 1'b1;
    busy = 1'b1;
    busy_reciprocal = 1'b1;
    latency = 0;
    tick();
    start = 1'b0;
  endtask

  task automatic rotate(logic [31:0] part_a_i, logic [31:0] part_a_q, logic [31:0] part_b_i, logic [31:0] part_b_q);
    start_rotation(part_a_i, part_a_q, part_b_i, part_b_q);
    wait_done();
  endtask

  task automatic invert(logic [30:0] value);
    start_reciprocal(value);
    wait_done();
  endtask

  // Synchronous reset of a few cycles, which aborts any operation
  task automatic reset(int cycles);
    if (busy)
      aborted++;
    busy = 1'b0;
    rotation_known = 1'b0;
    reciprocal_known = 1'b0;
    start = 1'b0;
    rst_n = 1'b0;
    repeat (cycles)
      tick();
    rst_n = 1'b1;
    resets++;
  endtask

  // Random operands
  function automatic logic [31:0] random_part(int length);
    logic [31:0] value;
    case (random_below(8))
      0: return '0;
      1: return 32'h8000_0000;
      2: return 32'h7fff_ffff;
      default: begin
        value = length >= 32 ? 32'(random64()) : 32'(random64() & ((64'd1 << length) - 1));
        if (length < 32 && (random64() & 1) != 0)
          value = -value;
        return value;
      end
    endcase
  endfunction

  function automatic logic [30:0] random_diagonal();
    int length = random_below(32);
    return 31'(random64() & ((64'd1 << length) - 1));
  endfunction

  task automatic start_random_rotation();
    int length = random_below(33);
    case (random_below(5))

      // Pivot from the previous rotation of a column
      0: start_rotation({1'b0, random_diagonal()}, '0, random_part(length), random_part(length));

      // Phase step
      1: start_rotation(random_part(length), random_part(length), '0, '0);

      // Parts of different lengths
      2: start_rotation(random_part(random_below(33)), random_part(random_below(33)),
                        random_part(random_below(33)), random_part(random_below(33)));

      default: start_rotation(random_part(length), random_part(length), random_part(length), random_part(length));
    endcase
  endtask

  // Edge operands
  localparam int EDGE_ROTATIONS = 30;
  localparam logic [31:0] ROTATION_EDGES [EDGE_ROTATIONS][4] = '{
    '{32'd0, 32'd0, 32'd0, 32'd0},
    '{32'd1, 32'd0, 32'd0, 32'd0},
    '{32'd0, 32'd1, 32'd0, 32'd0},
    '{32'd0, 32'd0, 32'd1, 32'd0},
    '{32'd0, 32'd0, 32'd0, 32'd1},
    '{-32'sd1, 32'd0, 32'd0, 32'd0},
    '{32'd0, 32'd0, 32'd0, -32'sd1},
    '{32'd1, 32'd1, 32'd1, 32'd1},
    '{-32'sd1, -32'sd1, -32'sd1, -32'sd1},
    '{32'd3, 32'd0, -32'sd4, 32'd0},
    '{32'd65535, 32'd0, 32'd0, 32'd0},
    '{32'd65536, 32'd0, 32'd0, 32'd0},
    '{32'd65535, 32'd65535, 32'd65535, 32'd65535},
    '{-32'sd65536, 32'd65535, -32'sd65535, 32'd65536},
    '{32'h7fff_ffff, 32'd0, 32'd0, 32'd0},
    '{32'h8000_0000, 32'd0, 32'd0, 32'd0},
    '{32'd0, 32'h8000_0000, 32'd0, 32'd0},
    '{32'd0, 32'd0, 32'h8000_0000, 32'd0},
    '{32'd0, 32'd0, 32'd0, 32'h8000_0000},
    '{32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000},
    '{32'h7fff_ffff, 32'h7fff_ffff, 32'h7fff_ffff, 32'h7fff_ffff},
    '{32'h8000_0000, 32'h7fff_ffff, 32'h8000_0000, 32'h7fff_ffff},
    '{32'h7fff_ffff, 32'd0, 32'd1, 32'd0},
    '{32'h7fff_ffff, 32'd0, 32'h8000_0000, 32'd0},
    '{32'd1, 32'd0, 32'h7fff_ffff, 32'h8000_0000},
    '{32'h0000_8000, 32'h0000_8000, 32'h0000_8000, 32'h0000_8000},
    '{32'h4000_0000, 32'd0, 32'd0, 32'd0},
    '{32'hc000_0001, 32'h3fff_ffff, 32'hffff_0000, 32'h0001_0000},
    '{32'd12578512, -32'sd2304, -32'sd578288, 32'd1413360},
    '{32'd12670464, 32'd0, 32'd0, 32'd0}
  };

  localparam int EDGE_DIAGONALS = 16;
  localparam logic [30:0] DIAGONAL_EDGES [EDGE_DIAGONALS] = '{
    31'd0, 31'd1, 31'd255, 31'd256, 31'd257, 31'd511, 31'd512, 31'd65535,
    31'd65536, 31'd131071, 31'd131072, 31'd131073, 31'h4000_0000, 31'h5555_5555,
    31'h7fff_fffe, 31'h7fff_ffff
  };

  initial begin
    int seed;
    int length;
    if ($value$plusargs("seed=%d", seed))
      random_state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);

    rst_n = 1'b0;
    repeat (4)
      tick();
    rst_n = 1'b1;

    // Worked example of the formation chapter, against its own figures
    rotate(32'd12578512, -32'sd2304, -32'sd578288, 32'd1413360);
    if (pending_c[0] != 65059 || pending_c[1] != -11 || pending_c[2] != -2989 || pending_c[3] != 7309 || pending_d != 12670464)
      fail("reference disagrees with the worked example");
    if (signed18(ca_i) != 65059 || signed18(ca_q) != -11 || signed18(cb_i) != -2989 || signed18(cb_q) != 7309 || d != 31'd12670464)
      fail("worked example");

    // Edge rotations back to back, then with a gap of one cycle
    for (int gap = 0; gap < 2; gap++) begin
      for (int k = 0; k < EDGE_ROTATIONS; k++) begin
        rotate(ROTATION_EDGES[k][0], ROTATION_EDGES[k][1], ROTATION_EDGES[k][2], ROTATION_EDGES[k][3]);
        idle(gap);
      end
    end

    // Edge diagonals, each between two rotations
    for (int k = 0; k < EDGE_DIAGONALS; k++) begin
      start_random_rotation();
      wait_done();
      invert(DIAGONAL_EDGES[k]);
    end

    // Every diagonal length, smallest and largest
    for (length = 1; length <= 31; length++) begin
      invert(31'((64'd1 << (length - 1))));
      invert(31'((64'd1 << length) - 1));
      start_random_rotation();
      wait_done();
    end

    // Random operations, interleaved, with gaps and resets
    for (int k = 0; k < RANDOM_OPERATIONS; k++) begin
      if (random_below(3) == 0)
        start_reciprocal(random_diagonal());
      else
        start_random_rotation();

      if (random_below(100) == 0) begin
        repeat (random_below(60))
          tick();
        reset(1 + random_below(3));
        continue;
      end
      wait_done();

      case (random_below(5))
        0, 1: ;
        2: idle(1);
        3: idle(2 + random_below(40));
        default: begin
          if (random_below(10) == 0) begin
            idle(random_below(3));
            reset(1 + random_below(3));
          end else begin
            idle(random_below(8));
          end
        end
      endcase
    end
    wait_done();
    idle(4);

    $display("FIGURE rotations %0d", rotations);
    $display("FIGURE reciprocals %0d", reciprocals);
    $display("FIGURE singular_reciprocals %0d", singulars);
    $display("FIGURE resets %0d", resets);
    $display("FIGURE aborted_operations %0d", aborted);
    $display("FIGURE rotation_cycles %0d", rotation_latency);
    $display("FIGURE reciprocal_cycles %0d", reciprocal_latency);
    $display("FIGURE singular_cycles %0d", singular_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
