// Scheduler and gate evaluator unit testbench

`timescale 1ns/1ps

module scheduler_tb;

  localparam [63:0] P = 64'd2013265921;
  localparam SUSTAINED_ROWS = 768;
  localparam GAP_ROWS = 72;
  localparam STALLED_ROWS = 384;
  localparam TOTAL_ROWS = SUSTAINED_ROWS + GAP_ROWS + STALLED_ROWS;
  localparam RESET_ROWS = 48;
  localparam ALL_ROWS = TOTAL_ROWS + RESET_ROWS;
  localparam ISOLATED_GAP = 14;
  localparam TESTS_PER_LANE = 6;
  localparam CYCLE_LIMIT = 30000;

  reg          clk;
  reg          rst;
  integer      cycle;
  integer      errors;
  integer      seed;

  // Row buffer stub
  reg          row_avail;
  reg  [247:0] row_columns;
  wire         row_take;
  reg  [30:0]  rows [0:ALL_ROWS * 8 - 1];
  integer      row_next;
  integer      row_limit;
  integer      row_gap;
  integer      row_gap_max;

  // Planned row gaps, in idle periods before each row
  reg          gap_plan_active;
  integer      gap_plan [0:GAP_ROWS - 1];
  integer      gap_plan_length;
  integer      gap_plan_index;
  integer      gap_present_at;
  integer      gap_count [0:ISOLATED_GAP];

  // Level-1 slot stub
  reg          level1_slot_free;
  wire         level1_reserve;
  wire         level1_write;
  wire [63:0]  level1_word;
  integer      slots_reserved;
  integer      slots_written;
  integer      slot_limit;
  integer      slot_block_chance;

  // Tree stub
  reg          first_valid;
  reg          first_use_beta;
  reg  [30:0]  first_b;
  reg  [30:0]  first_c;
  reg          first_level_next_valid;
  reg  [4:0]   first_level_next;
  reg          second_valid;
  reg  [30:0]  second_b;
  reg          second_level_next_valid;
  reg  [4:0]   second_level_next;
  wire         lane2_valid;
  wire [30:0]  lane2_result;
  wire         lane3_valid;
  wire [30:0]  lane3_result;
  integer      tree_chance;
  reg          tree_stub_on;

  // Registers stub
  reg          challenge_write;
  reg          challenge_is_delta;
  reg  [4:0]   challenge_index;
  reg  [30:0]  challenge_data;
  wire         challenge_range_error;
  reg  [4:0]   challenge_read_index;
  reg          test_go;
  reg  [30:0]  test_a;
  reg  [30:0]  test_b;
  reg  [30:0]  test_c;
  reg  [1:0]   test_lane;
  wire         test_busy;
  wire         test_done;
  wire [30:0]  test_result;
  wire [7:0]   test_latency;

  wire [30:0]  pair_beta;
  wire [30:0]  pair_delta;
  wire [30:0]  second_beta;
  wire [30:0]  beta0;
  wire [30:0]  delta0;

  // Challenge model
  reg  [30:0]  beta_model [0:23];
  reg  [30:0]  delta_model [0:23];

  // Expected lane issues, indexed by lane * 64 + cycle mod 64
  reg          expect_valid [0:255];
  reg  [92:0]  expect_operands [0:255];
  reg  [63:0]  expect_tag [0:255];

  // Expected results, indexed by cycle mod 64
  reg          expect_leaf [0:63];
  reg  [30:0]  expect_leaf_value [0:63];
  reg          expect_level1 [0:63];
  reg  [63:0]  expect_level1_word [0:63];
  reg          expect_tree [0:127];
  reg  [30:0]  expect_tree_value [0:127];

  // Row reference values
  reg  [30:0]  f_reference [0:ALL_ROWS - 1];
  integer      rows_issued;
  integer      level1_words;
  integer      last_take;
  integer      intervals;
  integer      interval_sum;
  integer      interval_bad;
  integer      eligible_wait;
  integer      tests_done;
  integer      tree_first_ops;
  integer      tree_second_ops;
  integer      range_errors_seen;
  integer      range_errors_expected;

  // Planned tree operations
  reg          plan_first_valid;
  reg  [4:0]   plan_first_level;
  reg          plan_second_valid [0:15];
  reg  [4:0]   plan_second_level [0:15];
  reg  [30:0]  plan_second_t [0:15];

  reg          row_take_seen;
  reg  [4:0]   first_level_previous;

  integer      i;
  integer      j;
  integer      check_lane;
  integer      test_index;
  integer      reset_row_base;
  integer      reset_word_base;

  ppu_scheduler dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .row_avail        (row_avail),
    .row_columns      (row_columns),
    .row_take         (row_take),
    .level1_slot_free (level1_slot_free),
    .level1_reserve   (level1_reserve),
    .level1_write     (level1_write),
    .level1_word      (level1_word),
    .first_valid      (first_valid),
    .first_use_beta   (first_use_beta),
    .first_b          (first_b),
    .first_c          (first_c),
    .second_valid     (second_valid),
    .second_b         (second_b),
    .lane2_valid      (lane2_valid),
    .lane2_result     (lane2_result),
    .lane3_valid      (lane3_valid),
    .lane3_result     (lane3_result),
    .pair_beta        (pair_beta),
    .pair_delta       (pair_delta),
    .second_beta      (second_beta),
    .beta0            (beta0),
    .delta0           (delta0),
    .test_go          (test_go),
    .test_a           (test_a),
    .test_b           (test_b),
    .test_c           (test_c),
    .test_lane        (test_lane),
    .test_busy        (test_busy),
    .test_done        (test_done),
    .test_result      (test_result),
    .test_latency     (test_latency)
  );

  ppu_challenges challenges (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (1'b0),
    .challenge_write         (challenge_write),
    .challenge_is_delta      (challenge_is_delta),
    .challenge_index         (challenge_index),
    .challenge_data          (challenge_data),
    .challenge_range_error   (challenge_range_error),
    .challenge_read_index    (challenge_read_index),
    .first_level_next_valid  (first_level_next_valid),
    .first_level_next        (first_level_next),
    .second_level_next_valid (second_level_next_valid),
    .second_level_next       (second_level_next),
    .pair_beta               (pair_beta),
    .pair_delta              (pair_delta),
    .second_beta             (second_beta),
    .beta0                   (beta0),
    .delta0                  (delta0)
  );

  // Run the core clock at 943 ps
  initial begin
    clk = 1'b0;
    forever #0.4715 clk = ~clk;
  end

  // Compute (a*b + c) mod p as the lane does
  function [30:0] mac;
    input [30:0] a;
    input [30:0] b;
    input [30:0] c;
    reg   [63:0] sum;
    begin
      sum = {33'd0, a} * {33'd0, b} + {33'd0, c};
      mac = sum % P;
    end
  endfunction

  // Compute qM*a*b + qL*a + qR*b + qO*c + qC mod p term by term
  function [30:0] residue;
    input [30:0] a;
    input [30:0] b;
    input [30:0] c;
    input [30:0] qm;
    input [30:0] ql;
    input [30:0] qr;
    input [30:0] qo;
    input [30:0] qc;
    reg   [63:0] sum;
    begin
      sum = ((({33'd0, qm} % P) * ({33'd0, a} % P)) % P) * ({33'd0, b} % P) % P;
      sum = sum + (({33'd0, ql} % P) * ({33'd0, a} % P)) % P;
      sum = sum + (({33'd0, qr} % P) * ({33'd0, b} % P)) % P;
      sum = sum + (({33'd0, qo} % P) * ({33'd0, c} % P)) % P;
      sum = sum + {33'd0, qc} % P;
      residue = sum % P;
    end
  endfunction

  // Draw a 31-bit value, with special values in some of 16 draws
  function [30:0] draw;
    input integer special;
    reg [3:0] kind;
    reg [30:0] value;
    begin
      kind = $urandom % 16;
      if (kind >= special)
        kind = 15;
      value = $urandom;
      case (kind)
        0: draw = 31'd0;
        1: draw = P[30:0] - 31'd1;
        2: draw = P[30:0];
        3: draw = 31'h7fffffff;
        4: draw = P[30:0] + (value % (31'h7fffffff - P[30:0] + 31'd1));
        5: draw = value % 16;
        default: draw = value;
      endcase
    end
  endfunction

  // Report a mismatch
  task fail;
    input [8*96-1:0] message;
    begin
      errors = errors + 1;
      $display("FAIL cycle %0d: %0s", cycle, message);
      if (errors >= 20) begin
        $display("SCHEDULER BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    end
  endtask

  // Book a lane issue that must appear in a later cycle
  task expect_issue;
    input integer issue_lane;
    input integer at;
    input [30:0] a;
    input [30:0] b;
    input [30:0] c;
    input [63:0] tag;
    integer slot;
    begin
      slot = issue_lane * 64 + at % 64;
      if (expect_valid[slot]) begin
        $display("FAIL cycle %0d: bench booked lane %0d twice for cycle %0d", cycle, issue_lane, at);
        errors = errors + 1;
      end
      expect_valid[slot] = 1'b1;
      expect_operands[slot] = {a, b, c};
      expect_tag[slot] = tag;
    end
  endtask

  // Wait for a number of cycles
  task wait_cycles;
    input integer count;
    integer n;
    begin
      for (n = 0; n < count; n = n + 1)
        @(negedge clk);
    end
  endtask

  // Write one challenge through the register port
  task write_challenge;
    input is_delta;
    input [4:0] index;
    input [30:0] value;
    begin
      @(negedge clk);
      challenge_write = 1'b1;
      challenge_is_delta = is_delta;
      challenge_index = index;
      challenge_data = value;
      if (is_delta)
        delta_model[index] = value;
      else
        beta_model[index] = value;
      if ({33'd0, value} >= P)
        range_errors_expected = range_errors_expected + 1;
      @(negedge clk);
      challenge_write = 1'b0;
      if (challenge_range_error !== ({33'd0, value} >= P))
        fail("challenge_range_error does not follow the written value");
    end
  endtask

  // Issue one diagnostic operation and check its result
  task run_test;
    input [1:0] which;
    input [30:0] a;
    input [30:0] b;
    input [30:0] c;
    integer waited;
    begin
      wait_cycles(1 + $urandom % 3);
      test_a = a;
      test_b = b;
      test_c = c;
      test_lane = which;
      test_go = 1'b1;
      expect_issue(which, cycle + 1, a, b, c, {32'd9, 30'd0, which});
      @(negedge clk);
      test_go = 1'b0;
      if (test_busy !== 1'b1)
        fail("test_busy is not set after TEST_GO");
      waited = 0;
      while (test_done !== 1'b1 && waited < 40) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (test_done !== 1'b1)
        fail("diagnostic never completed");
      if (test_busy !== 1'b0)
        fail("test_busy still set with test_done");
      if (test_latency !== 8'd10)
        fail("diagnostic latency is not 10");
      if (test_result !== mac(a, b, c))
        fail("diagnostic result is wrong");
      tests_done = tests_done + 1;
    end
  endtask

  // Drive the row read register and the level-1 slot stub
  always @(negedge clk) begin
    if (rst) begin
      row_avail <= 1'b0;
      level1_slot_free <= 1'b0;
    end else begin
      if (row_avail && !row_take_seen) begin
        row_avail <= 1'b1;
      end else if (row_next < row_limit && row_gap == 0 && cycle >= gap_present_at) begin
        row_avail <= 1'b1;
        row_columns <= {rows[row_next * 8 + 7], rows[row_next * 8 + 6], rows[row_next * 8 + 5], rows[row_next * 8 + 4], rows[row_next * 8 + 3], rows[row_next * 8 + 2], rows[row_next * 8 + 1], rows[row_next * 8]};
        row_next <= row_next + 1;
        row_gap <= row_gap_max == 0 ? 0 : $urandom % (row_gap_max + 1);
      end else begin
        row_avail <= 1'b0;
        row_columns <= {8{$urandom}};
        if (row_gap > 0)
          row_gap <= row_gap - 1;
      end
      level1_slot_free <= (slots_reserved - slots_written < slot_limit) && ($urandom % 100 >= slot_block_chance);
    end
  end

  // Drive tree operations, each planned one cycle ahead
  // The stub drives nothing until tree_stub_on is set, so directed steps own these signals before.
  // With tree_chance at zero it starts no new operation and lets planned second waves drain.
  always @(negedge clk) begin
    if (tree_stub_on) begin
      first_valid <= plan_first_valid;
      first_use_beta <= $urandom % 2;
      first_b <= draw(6);
      first_c <= draw(6);
      plan_first_valid = ($urandom % 100) < tree_chance;
      plan_first_level = 1 + $urandom % 24;
      first_level_next_valid <= plan_first_valid;
      first_level_next <= plan_first_valid ? plan_first_level : $urandom;
      second_valid <= plan_second_valid[cycle % 16];
      second_b <= draw(6);
      second_level_next_valid <= plan_second_valid[(cycle + 1) % 16];
      second_level_next <= plan_second_valid[(cycle + 1) % 16] ? plan_second_level[(cycle + 1) % 16] : $urandom;
    end
  end

  // Check every cycle at the rising edge
  always @(posedge clk) begin
    row_take_seen <= row_take;
    if (!rst) begin
      // Book the operations that issue in this cycle
      if (row_take === 1'b1)
        book_row;
      if (first_valid) begin
        tree_first_ops = tree_first_ops + 1;
        book_first;
      end
      if (second_valid) begin
        tree_second_ops = tree_second_ops + 1;
        book_second;
      end

      // Compare lane issues with the booked ones
      for (check_lane = 0; check_lane < 4; check_lane = check_lane + 1) begin
        j = check_lane * 64 + cycle % 64;
        if (dut.lane_in_valid[check_lane] !== expect_valid[j]) begin
          $display("FAIL cycle %0d: lane %0d valid %b, expected %b (tag %h)", cycle, check_lane, dut.lane_in_valid[check_lane], expect_valid[j], expect_tag[j]);
          errors = errors + 1;
        end else if (expect_valid[j] && lane_operands(check_lane) !== expect_operands[j]) begin
          $display("FAIL cycle %0d: lane %0d operands %h, expected %h (tag %h)", cycle, check_lane, lane_operands(check_lane), expect_operands[j], expect_tag[j]);
          errors = errors + 1;
        end
        expect_valid[j] = 1'b0;
      end

      // Check leaves as they return from lane 0
      j = cycle % 64;
      if (expect_leaf[j]) begin
        if (dut.lane_result_valid[0] !== 1'b1 || dut.lane0_result !== expect_leaf_value[j])
          fail("leaf f_i from lane 0 is wrong");
        expect_leaf[j] = 1'b0;
      end

      // Check level-1 words
      if (level1_write !== expect_level1[j]) begin
        fail("level1_write at the wrong cycle");
      end else if (level1_write && level1_word !== expect_level1_word[j]) begin
        $display("FAIL cycle %0d: level1_word %h, expected %h", cycle, level1_word, expect_level1_word[j]);
        errors = errors + 1;
      end
      if (level1_write === 1'b1)
        level1_words = level1_words + 1;
      expect_level1[j] = 1'b0;

      // Check tree results, which must never show a diagnostic result
      if (lane2_valid !== expect_tree[j] || lane3_valid !== expect_tree[64 + j]) begin
        fail("tree result valid at the wrong cycle");
      end else begin
        if (lane2_valid && lane2_result !== expect_tree_value[j])
          fail("lane 2 result is wrong");
        if (lane3_valid && lane3_result !== expect_tree_value[64 + j])
          fail("lane 3 result is wrong");
      end
      expect_tree[j] = 1'b0;
      expect_tree[64 + j] = 1'b0;

      // Check row issue conditions
      if (level1_reserve !== (row_take & (rows_issued % 2 == 0)))
        fail("level1_reserve does not match an even row issue");
      if (row_take && !(row_avail && (rows_issued % 2 == 1 || level1_slot_free)))
        fail("row issued without a row or a free level-1 slot");
      if (row_avail && (rows_issued % 2 == 1 || level1_slot_free) && !row_take)
        eligible_wait = eligible_wait + 1;
      else
        eligible_wait = 0;
      if (eligible_wait >= 3)
        fail("eligible row waited past phase 0");

      if (row_take === 1'b1 && gap_plan_active)
        follow_gap_plan;

      if (row_take === 1'b1) begin
        if (rows_issued > 0 && rows_issued < SUSTAINED_ROWS) begin
          intervals = intervals + 1;
          interval_sum = interval_sum + cycle - last_take;
          if (cycle - last_take != 3)
            interval_bad = interval_bad + 1;
        end
        last_take = cycle;
        rows_issued = rows_issued + 1;
        slots_reserved = slots_reserved + (level1_reserve ? 1 : 0);
      end
      if (level1_write === 1'b1)
        slots_written = slots_written + 1;
      if (challenge_range_error === 1'b1)
        range_errors_seen = range_errors_seen + 1;
    end
    cycle <= cycle + 1;
    if (errors >= 20) begin
      $display("SCHEDULER BENCH FAIL (%0d errors)", errors);
      $finish;
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("SCHEDULER BENCH FAIL (watchdog at cycle %0d)", cycle);
      $finish;
    end
  end

  // Read a lane's operands
  function [92:0] lane_operands;
    input integer which;
    begin
      case (which)
        0: lane_operands = {dut.lane0_a, dut.lane0_b, dut.lane0_c};
        1: lane_operands = {dut.lane1_a, dut.lane1_b, dut.lane1_c};
        2: lane_operands = {dut.lane2_a, dut.lane2_b, dut.lane2_c};
        default: lane_operands = {dut.lane3_a, dut.lane3_b, dut.lane3_c};
      endcase
    end
  endfunction

  // Book u, v, w, f and the level-1 node of the issued row
  task book_row;
    reg [30:0] a;
    reg [30:0] b;
    reg [30:0] c;
    reg [30:0] qm;
    reg [30:0] ql;
    reg [30:0] qr;
    reg [30:0] qo;
    reg [30:0] qc;
    reg [30:0] u;
    reg [30:0] v;
    reg [30:0] w;
    reg [30:0] f;
    reg [30:0] out0;
    reg [30:0] out1;
    begin
      a = rows[rows_issued * 8];
      b = rows[rows_issued * 8 + 1];
      c = rows[rows_issued * 8 + 2];
      qm = rows[rows_issued * 8 + 3];
      ql = rows[rows_issued * 8 + 4];
      qr = rows[rows_issued * 8 + 5];
      qo = rows[rows_issued * 8 + 6];
      qc = rows[rows_issued * 8 + 7];
      if (row_columns !== {qc, qo, qr, ql, qm, c, b, a})
        fail("issued row differs from the row the bench sent");
      u = mac(qm, b, ql);
      v = mac(qo, c, qc);
      w = mac(qr, b, v);
      f = mac(a, u, w);
      if (f !== residue(a, b, c, qm, ql, qr, qo, qc))
        fail("bench model of u, v, w, f disagrees with the residue");
      f_reference[rows_issued] = residue(a, b, c, qm, ql, qr, qo, qc);
      expect_issue(0, cycle, qm, b, ql, {32'd1, rows_issued});
      expect_issue(1, cycle, qo, c, qc, {32'd2, rows_issued});
      expect_issue(0, cycle + 10, qr, b, v, {32'd3, rows_issued});
      expect_issue(0, cycle + 20, a, u, w, {32'd4, rows_issued});
      expect_leaf[(cycle + 30) % 64] = 1'b1;
      expect_leaf_value[(cycle + 30) % 64] = f_reference[rows_issued];
      if (rows_issued % 2 == 1) begin
        out0 = mac(beta_model[0], f, f_reference[rows_issued - 1]);
        out1 = mac(delta_model[0], f, 31'd0);
        expect_issue(1, cycle + 31, beta_model[0], f, f_reference[rows_issued - 1], {32'd5, rows_issued});
        expect_issue(1, cycle + 32, delta_model[0], f, 31'd0, {32'd6, rows_issued});
        expect_level1[(cycle + 42) % 64] = 1'b1;
        expect_level1_word[(cycle + 42) % 64] = {1'b0, out1, 1'b0, out0};
      end
    end
  endtask

  // Check a planned row gap and present the next row one cycle before its phase 0
  // The first row of a plan is placed by start_gap_plan, so only later rows are checked here.
  task follow_gap_plan;
    integer gap;
    begin
      gap = gap_plan[gap_plan_index];
      if (gap_plan_index > 0) begin
        if (cycle - last_take != 3 * (gap + 1)) begin
          $display("FAIL cycle %0d: row issued %0d cycles after the previous one, planned %0d", cycle, cycle - last_take, 3 * (gap + 1));
          errors = errors + 1;
        end
        gap_count[gap] = gap_count[gap] + 1;
      end
      gap_plan_index = gap_plan_index + 1;
      if (gap_plan_index < gap_plan_length)
        gap_present_at = cycle + 3 * (gap_plan[gap_plan_index] + 1) - 1;
      else
        gap_plan_active = 1'b0;
    end
  endtask

  // Issue rows with planned gaps from a given cycle
  task start_gap_plan;
    input integer length;
    input integer first_present;
    begin
      gap_plan_length = length;
      gap_plan_index = 0;
      gap_present_at = first_present;
      gap_plan_active = 1'b1;
      row_limit = row_next + length;
    end
  endtask

  // Forget every booked issue and result
  task clear_bookings;
    begin
      for (i = 0; i < 256; i = i + 1)
        expect_valid[i] = 1'b0;
      for (i = 0; i < 64; i = i + 1) begin
        expect_leaf[i] = 1'b0;
        expect_level1[i] = 1'b0;
      end
      for (i = 0; i < 128; i = i + 1)
        expect_tree[i] = 1'b0;
      for (i = 0; i < 16; i = i + 1)
        plan_second_valid[i] = 1'b0;
    end
  endtask

  // Book a first-wave operation on lane 2 and plan its second wave
  task book_first;
    reg [30:0] a;
    reg [4:0]  level;
    reg [30:0] t;
    begin
      level = first_level_previous;
      a = first_use_beta ? beta_model[level - 1] : delta_model[level - 1];
      t = mac(a, first_b, first_c);
      expect_issue(2, cycle, a, first_b, first_c, {32'd7, 27'd0, level});
      expect_tree[(cycle + 10) % 64] = 1'b1;
      expect_tree_value[(cycle + 10) % 64] = t;
      if ($urandom % 2) begin
        plan_second_valid[(cycle + 10) % 16] = 1'b1;
        plan_second_level[(cycle + 10) % 16] = 1 + $urandom % 24;
        plan_second_t[(cycle + 10) % 16] = t;
      end
    end
  endtask

  // Book a second-wave operation on lane 3
  task book_second;
    reg [4:0]  level;
    reg [30:0] t;
    begin
      level = plan_second_level[cycle % 16];
      t = plan_second_t[cycle % 16];
      plan_second_valid[cycle % 16] = 1'b0;
      expect_issue(3, cycle, beta_model[level - 1], second_b, t, {32'd8, 27'd0, level});
      expect_tree[64 + (cycle + 10) % 64] = 1'b1;
      expect_tree_value[64 + (cycle + 10) % 64] = mac(beta_model[level - 1], second_b, t);
    end
  endtask

  // Remember the level announced one cycle ahead
  always @(posedge clk) begin
    first_level_previous <= first_level_next;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("scheduler bench: seed %0d", seed);
    i = $urandom(seed);

    errors = 0;
    cycle = 0;
    rows_issued = 0;
    level1_words = 0;
    last_take = 0;
    intervals = 0;
    interval_sum = 0;
    interval_bad = 0;
    eligible_wait = 0;
    tests_done = 0;
    tree_first_ops = 0;
    tree_second_ops = 0;
    range_errors_seen = 0;
    range_errors_expected = 0;
    row_next = 0;
    row_limit = 0;
    row_gap = 0;
    row_gap_max = 0;
    gap_plan_active = 1'b0;
    gap_plan_length = 0;
    gap_plan_index = 0;
    gap_present_at = 0;
    for (i = 0; i <= ISOLATED_GAP; i = i + 1)
      gap_count[i] = 0;
    slots_reserved = 0;
    slots_written = 0;
    slot_limit = 16;
    slot_block_chance = 0;
    tree_chance = 0;
    tree_stub_on = 1'b0;
    row_take_seen = 1'b0;
    row_columns = 248'd0;
    challenge_write = 1'b0;
    challenge_is_delta = 1'b0;
    challenge_index = 5'd0;
    challenge_data = 31'd0;
    challenge_read_index = 5'd0;
    test_go = 1'b0;
    test_a = 31'd0;
    test_b = 31'd0;
    test_c = 31'd0;
    test_lane = 2'd0;
    first_valid = 1'b0;
    second_valid = 1'b0;
    first_level_next_valid = 1'b0;
    second_level_next_valid = 1'b0;
    plan_first_valid = 1'b0;
    first_use_beta = 1'b0;
    first_b = 31'd0;
    first_c = 31'd0;
    first_level_next = 5'd0;
    second_b = 31'd0;
    second_level_next = 5'd0;
    for (i = 0; i < 256; i = i + 1)
      expect_valid[i] = 1'b0;
    for (i = 0; i < 64; i = i + 1) begin
      expect_leaf[i] = 1'b0;
      expect_level1[i] = 1'b0;
    end
    for (i = 0; i < 128; i = i + 1)
      expect_tree[i] = 1'b0;
    for (i = 0; i < 16; i = i + 1)
      plan_second_valid[i] = 1'b0;
    for (i = 0; i < 24; i = i + 1) begin
      beta_model[i] = 31'd0;
      delta_model[i] = 31'd0;
    end

    // Draw the rows, with directed ones first
    for (i = 0; i < ALL_ROWS * 8; i = i + 1)
      rows[i] = draw(6);
    for (i = 0; i < 8; i = i + 1) begin
      rows[i] = 31'h7fffffff;
      rows[8 + i] = P[30:0];
      rows[16 + i] = P[30:0] - 31'd1;
      rows[24 + i] = 31'd0;
    end
    for (i = 0; i < 8; i = i + 1)
      rows[32 + i] = 31'd0;
    rows[32 + 5] = 31'd12345;
    rows[32 + 1] = 31'd678;

    // Reset
    rst = 1'b1;
    wait_cycles(6);
    rst = 1'b0;
    wait_cycles(2);

    // Check that reset cleared the challenges
    $display("challenges: reset values");
    for (i = 0; i < 24; i = i + 1) begin
      challenge_read_index = i;
      wait_cycles(2);
      if (pair_beta !== 31'd0 || pair_delta !== 31'd0)
        fail("challenge not zero after reset");
    end

    // Write every challenge, some at or above p
    $display("challenges: writes and range errors");
    for (i = 0; i < 24; i = i + 1) begin
      write_challenge(1'b0, i, draw(6));
      write_challenge(1'b1, i, draw(6));
    end
    write_challenge(1'b0, 0, 31'd7);
    write_challenge(1'b1, 0, P[30:0] + 31'd5);
    wait_cycles(2);
    if (range_errors_seen != range_errors_expected)
      fail("range error pulse count is wrong");
    $display("challenges: %0d range errors flagged", range_errors_seen);
    if (beta0 !== beta_model[0] || delta0 !== delta_model[0])
      fail("beta0 or delta0 differs from entry 0");

    // Read every pair back by index
    $display("challenges: read back by index");
    for (i = 23; i >= 0; i = i - 1) begin
      challenge_read_index = i;
      wait_cycles(2);
      if (pair_beta !== beta_model[i] || pair_delta !== delta_model[i])
        fail("pair read back by index is wrong");
    end

    // Select pairs by level, a new level every cycle
    $display("challenges: selection by tree level");
    for (i = 0; i < 48; i = i + 1) begin
      @(negedge clk);
      first_level_next_valid = 1'b1;
      first_level_next = 1 + (i * 7) % 24;
      second_level_next_valid = 1'b1;
      second_level_next = 1 + (i * 5) % 24;
      @(posedge clk);
      #0.1;
      if (pair_beta !== beta_model[(i * 7) % 24] || pair_delta !== delta_model[(i * 7) % 24])
        fail("pair selected by level is wrong");
      if (second_beta !== beta_model[(i * 5) % 24])
        fail("second_beta selected by level is wrong");
    end
    @(negedge clk);
    first_level_next_valid = 1'b0;
    second_level_next_valid = 1'b0;
    second_level_next = 5'd3;
    wait_cycles(2);
    if (second_beta !== beta_model[(47 * 5) % 24])
      fail("second_beta did not hold without second_level_next_valid");

    // Issue rows back to back
    $display("rows: %0d rows with no stall", SUSTAINED_ROWS);
    row_limit = SUSTAINED_ROWS;
    while (rows_issued < SUSTAINED_ROWS)
      @(negedge clk);
    $display("rows: interval %0d.%02d cycles over %0d rows, %0d intervals not 3", interval_sum / intervals, (interval_sum * 100 / intervals) % 100, intervals + 1, interval_bad);
    if (interval_bad != 0 || intervals != SUSTAINED_ROWS - 1)
      fail("sustained rows did not issue every 3 cycles");

    // Issue isolated rows and rows after gaps of 1, 2, 4 and 7 idle periods
    // Gaps of 7 periods or more let every delay line stop before the next row arrives.
    $display("rows: %0d rows with planned gaps", GAP_ROWS);
    for (i = 0; i < GAP_ROWS; i = i + 1) begin
      if (i < 4 || i >= GAP_ROWS - 4)
        gap_plan[i] = ISOLATED_GAP;
      else if (i < 20)
        gap_plan[i] = (i - 4) / 4 == 0 ? 1 : (i - 4) / 4 == 1 ? 2 : (i - 4) / 4 == 2 ? 4 : 7;
      else
        case ($urandom % 5)
          0: gap_plan[i] = 0;
          1: gap_plan[i] = 1;
          2: gap_plan[i] = 2;
          3: gap_plan[i] = 4;
          default: gap_plan[i] = 7;
        endcase
    end
    start_gap_plan(GAP_ROWS, last_take + 3 * (ISOLATED_GAP + 1) - 1);
    while (rows_issued < SUSTAINED_ROWS + GAP_ROWS)
      @(negedge clk);
    $display("rows: gaps of 0, 1, 2, 4, 7 and %0d periods seen %0d, %0d, %0d, %0d, %0d and %0d times", ISOLATED_GAP, gap_count[0], gap_count[1], gap_count[2], gap_count[4], gap_count[7], gap_count[ISOLATED_GAP]);
    if (gap_count[1] < 4 || gap_count[2] < 4 || gap_count[4] < 4 || gap_count[7] < 4 || gap_count[ISOLATED_GAP] < 6)
      fail("planned row gaps were not all exercised");

    // Issue rows with gaps, level-1 slot stalls and tree traffic
    $display("rows: %0d rows with gaps, slot stalls and tree operations", STALLED_ROWS);
    row_gap_max = 7;
    slot_limit = 2;
    slot_block_chance = 30;
    tree_chance = 60;
    tree_stub_on = 1'b1;
    row_limit = TOTAL_ROWS;
    while (rows_issued < SUSTAINED_ROWS + GAP_ROWS + STALLED_ROWS / 2)
      @(negedge clk);
    slot_limit = 1;
    slot_block_chance = 0;
    row_gap_max = 25;
    while (rows_issued < TOTAL_ROWS)
      @(negedge clk);
    tree_chance = 0;
    wait_cycles(60);
    $display("rows: %0d rows issued, %0d level-1 words, %0d first-wave and %0d second-wave tree operations", rows_issued, level1_words, tree_first_ops, tree_second_ops);
    if (level1_words != TOTAL_ROWS / 2)
      fail("level-1 word count is wrong");
    if (rows_issued != TOTAL_ROWS)
      fail("not every row issued");

    // Run the lane diagnostic on every lane
    $display("diagnostic: %0d operations on each lane", TESTS_PER_LANE);
    for (test_index = 0; test_index < 4; test_index = test_index + 1) begin
      run_test(test_index, 31'h7fffffff, 31'h7fffffff, 31'h7fffffff);
      for (i = 1; i < TESTS_PER_LANE; i = i + 1)
        run_test(test_index, draw(6), draw(6), draw(6));
    end
    $display("diagnostic: %0d operations, latency %0d", tests_done, test_latency);
    wait_cycles(20);

    // Check that nothing is left booked
    for (i = 0; i < 256; i = i + 1)
      if (expect_valid[i])
        fail("a booked lane issue never happened");
    for (i = 0; i < 64; i = i + 1)
      if (expect_leaf[i] || expect_level1[i] || expect_tree[i] || expect_tree[64 + i])
        fail("a booked result never arrived");

    // Reset while rows are in the delay lines
    $display("reset: during back-to-back rows");
    row_gap_max = 0;
    slot_limit = 16;
    row_limit = TOTAL_ROWS + 16;
    while (rows_issued < TOTAL_ROWS + 9)
      @(negedge clk);
    wait_cycles($urandom % 12);
    $display("reset: asserted in cycle %0d with %0d rows issued", cycle, rows_issued);
    rst = 1'b1;
    row_limit = 0;
    wait_cycles(6);

    // Release reset and issue an even row in the first cycle after it
    // Reset zeroes every challenge, so the level-1 words that follow use beta0 = delta0 = 0.
    #0.1;
    rst = 1'b0;
    clear_bookings;
    for (i = 0; i < 24; i = i + 1) begin
      beta_model[i] = 31'd0;
      delta_model[i] = 31'd0;
    end
    rows_issued = row_next + row_next % 2;
    row_next = rows_issued;
    slots_reserved = 0;
    slots_written = 0;
    eligible_wait = 0;
    reset_word_base = level1_words;
    gap_plan[0] = 0;
    for (i = 1; i < RESET_ROWS / 2; i = i + 1)
      if (i < 9)
        gap_plan[i] = 0;
      else
        case ($urandom % 5)
          0: gap_plan[i] = 0;
          1: gap_plan[i] = 1;
          2: gap_plan[i] = 2;
          3: gap_plan[i] = 4;
          default: gap_plan[i] = 7;
        endcase
    start_gap_plan(RESET_ROWS / 2, cycle + 3 * (ISOLATED_GAP + 1));
    row_columns = {rows[row_next * 8 + 7], rows[row_next * 8 + 6], rows[row_next * 8 + 5], rows[row_next * 8 + 4], rows[row_next * 8 + 3], rows[row_next * 8 + 2], rows[row_next * 8 + 1], rows[row_next * 8]};
    row_avail = 1'b1;
    level1_slot_free = 1'b1;
    row_next = row_next + 1;
    reset_row_base = rows_issued;
    @(posedge clk);
    #0.1;
    if (rows_issued != reset_row_base + 1)
      fail("row presented in the first cycle after reset did not issue");

    // Check that reset zeroed every challenge
    $display("reset: challenges read back");
    for (i = 0; i < 24; i = i + 1) begin
      challenge_read_index = i;
      wait_cycles(2);
      if (pair_beta !== 31'd0 || pair_delta !== 31'd0)
        fail("challenge not zero after reset");
    end
    if (beta0 !== 31'd0 || delta0 !== 31'd0)
      fail("beta0 or delta0 not zero after reset");

    // Finish the rows after reset
    while (rows_issued < reset_row_base + RESET_ROWS / 2)
      @(negedge clk);
    wait_cycles(60);
    $display("reset: %0d rows and %0d level-1 words after reset", rows_issued - reset_row_base, level1_words - reset_word_base);
    if (level1_words - reset_word_base != RESET_ROWS / 4)
      fail("level-1 word count after reset is wrong");
    for (i = 0; i < 256; i = i + 1)
      if (expect_valid[i])
        fail("a booked lane issue never happened after reset");
    for (i = 0; i < 64; i = i + 1)
      if (expect_leaf[i] || expect_level1[i] || expect_tree[i] || expect_tree[64 + i])
        fail("a booked result never arrived after reset");

    if (errors == 0) begin
      $display("SCHEDULER BENCH PASS");
    end else begin
      $display("SCHEDULER BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
