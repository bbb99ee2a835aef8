// Lane scheduler

module ppu_scheduler #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // Row read register
  input  wire         row_avail,
  input  wire [247:0] row_columns,
  output wire         row_take,

  // Level-1 node port
  input  wire         level1_slot_free,
  output wire         level1_reserve,
  output wire         level1_write,
  output wire [63:0]  level1_word,

  // Tree first and second wave
  input  wire         first_valid,
  input  wire         first_use_beta,
  input  wire [30:0]  first_b,
  input  wire [30:0]  first_c,
  input  wire         second_valid,
  input  wire [30:0]  second_b,
  output wire         lane2_valid,
  output wire [30:0]  lane2_result,
  output wire         lane3_valid,
  output wire [30:0]  lane3_result,

  // Challenges
  input  wire [30:0]  pair_beta,
  input  wire [30:0]  pair_delta,
  input  wire [30:0]  second_beta,
  input  wire [30:0]  beta0,
  input  wire [30:0]  delta0,

  // Lane diagnostic
  input  wire         test_go,
  input  wire [30:0]  test_a,
  input  wire [30:0]  test_b,
  input  wire [30:0]  test_c,
  input  wire [1:0]   test_lane,
  output wire         test_busy,
  output reg          test_done,
  output reg  [30:0]  test_result,
  output reg  [7:0]   test_latency
);

  // Stop elaboration for an unsupported lane count
  // The static lane map is defined for four lanes only, and no system task is allowed here.
  generate
    if (LANES != 4) begin : lane_count_check
      ppu_scheduler_supports_four_lanes_only unsupported_lane_count ();
    end
  endgenerate

  // Column fields
  wire [30:0] column_a = row_columns[30:0];
  wire [30:0] column_b = row_columns[61:31];
  wire [30:0] column_c = row_columns[92:62];
  wire [30:0] column_qm = row_columns[123:93];
  wire [30:0] column_ql = row_columns[154:124];
  wire [30:0] column_qr = row_columns[185:155];
  wire [30:0] column_qo = row_columns[216:186];
  wire [30:0] column_qc = row_columns[247:217];

  wire [2:0]  phase;
  wire        w_issue;
  wire        f_issue;
  wire        out0_issue;
  wire        out1_issue;
  wire [30:0] a_delayed;
  wire [30:0] b_delayed;
  wire [30:0] qr_delayed;
  wire [30:0] u_delayed;
  wire [30:0] leaf_even;
  wire [30:0] leaf_odd;

  wire [3:0]  lane_in_valid;
  wire [30:0] lane0_a;
  wire [30:0] lane0_b;
  wire [30:0] lane0_c;
  wire [30:0] lane1_a;
  wire [30:0] lane1_b;
  wire [30:0] lane1_c;
  wire [30:0] lane2_a;
  wire [30:0] lane2_b;
  wire [30:0] lane2_c;
  wire [30:0] lane3_a;
  wire [30:0] lane3_b;
  wire [30:0] lane3_c;

  wire [3:0]  lane_out_valid;
  wire [3:0]  lane_result_valid;
  wire [30:0] lane0_result;
  wire [30:0] lane1_result;

  reg  [3:0]  test_issue;
  reg  [3:0]  test_select;
  reg         test_active;
  reg  [7:0]  test_count;
  wire [3:0]  test_lane_decode;
  wire        test_return;
  wire [30:0] test_lane_result;
  wire        test_select_clk;
  wire        test_count_clk;
  wire        test_capture_clk;

  // Gate evaluator
  ppu_gate_eval gate (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .row_avail        (row_avail),
    .row_a            (column_a),
    .row_b            (column_b),
    .row_qr           (column_qr),
    .row_take         (row_take),
    .level1_slot_free (level1_slot_free),
    .level1_reserve   (level1_reserve),
    .level1_write     (level1_write),
    .level1_word      (level1_word),
    .lane0_valid      (lane_result_valid[0]),
    .lane0_result     (lane0_result),
    .lane1_valid      (lane_result_valid[1]),
    .lane1_result     (lane1_result),
    .phase            (phase),
    .w_issue          (w_issue),
    .f_issue          (f_issue),
    .out0_issue       (out0_issue),
    .out1_issue       (out1_issue),
    .a_delayed        (a_delayed),
    .b_delayed        (b_delayed),
    .qr_delayed       (qr_delayed),
    .u_delayed        (u_delayed),
    .leaf_even        (leaf_even),
    .leaf_odd         (leaf_odd)
  );

  // Select lane 0 operands: u, w, f or diagnostic
  wire [2:0] lane0_slot = phase & {3{~test_issue[0]}};

  assign lane_in_valid[0] = row_take | w_issue | f_issue | test_issue[0];
  assign lane0_a = ({31{lane0_slot[0]}} & column_qm) | ({31{lane0_slot[1]}} & qr_delayed) | ({31{lane0_slot[2]}} & a_delayed) | ({31{test_issue[0]}} & test_a);
  assign lane0_b = ({31{lane0_slot[0]}} & column_b) | ({31{lane0_slot[1]}} & b_delayed) | ({31{lane0_slot[2]}} & u_delayed) | ({31{test_issue[0]}} & test_b);
  assign lane0_c = ({31{lane0_slot[0]}} & column_ql) | ({31{lane0_slot[1]}} & lane1_result) | ({31{lane0_slot[2]}} & lane0_result) | ({31{test_issue[0]}} & test_c);

  // Select lane 1 operands: v, level-1 out0, out1 or diagnostic
  // The c operand of out1 is zero, so phase 2 selects nothing there.
  wire [2:0] lane1_slot = phase & {3{~test_issue[1]}};

  assign lane_in_valid[1] = row_take | out0_issue | out1_issue | test_issue[1];
  assign lane1_a = ({31{lane1_slot[0]}} & column_qo) | ({31{lane1_slot[1]}} & beta0) | ({31{lane1_slot[2]}} & delta0) | ({31{test_issue[1]}} & test_a);
  assign lane1_b = ({31{lane1_slot[0]}} & column_c) | ({31{lane1_slot[1] | lane1_slot[2]}} & leaf_odd) | ({31{test_issue[1]}} & test_b);
  assign lane1_c = ({31{lane1_slot[0]}} & column_qc) | ({31{lane1_slot[1]}} & leaf_even) | ({31{test_issue[1]}} & test_c);

  // Select lane 2 operands: tree first wave or diagnostic
  wire lane2_beta = first_use_beta & ~test_issue[2];
  wire lane2_delta = ~first_use_beta & ~test_issue[2];

  assign lane_in_valid[2] = first_valid | test_issue[2];
  assign lane2_a = ({31{lane2_beta}} & pair_beta) | ({31{lane2_delta}} & pair_delta) | ({31{test_issue[2]}} & test_a);
  assign lane2_b = test_issue[2] ? test_b : first_b;
  assign lane2_c = test_issue[2] ? test_c : first_c;

  // Select lane 3 operands: tree second wave or diagnostic
  assign lane_in_valid[3] = second_valid | test_issue[3];
  assign lane3_a = test_issue[3] ? test_a : second_beta;
  assign lane3_b = test_issue[3] ? test_b : second_b;
  assign lane3_c = test_issue[3] ? test_c : lane2_result;

  // Multiply-add lanes
  ppu_mac_lane lane0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (lane_in_valid[0]),
    .in_a       (lane0_a),
    .in_b       (lane0_b),
    .in_c       (lane0_c),
    .out_valid  (lane_out_valid[0]),
    .out_result (lane0_result)
  );

  ppu_mac_lane lane1 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (lane_in_valid[1]),
    .in_a       (lane1_a),
    .in_b       (lane1_b),
    .in_c       (lane1_c),
    .out_valid  (lane_out_valid[1]),
    .out_result (lane1_result)
  );

  ppu_mac_lane lane2 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (lane_in_valid[2]),
    .in_a       (lane2_a),
    .in_b       (lane2_b),
    .in_c       (lane2_c),
    .out_valid  (lane_out_valid[2]),
    .out_result (lane2_result)
  );

  ppu_mac_lane lane3 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (lane_in_valid[3]),
    .in_a       (lane3_a),
    .in_b       (lane3_b),
    .in_c       (lane3_c),
    .out_valid  (lane_out_valid[3]),
    .out_result (lane3_result)
  );

  // Hide the diagnostic result from the gate evaluator and the tree
  assign lane_result_valid = lane_out_valid & ~({4{test_active}} & test_select);
  assign lane2_valid = lane_result_valid[2];
  assign lane3_valid = lane_result_valid[3];

  // Issue a diagnostic operation in the cycle after TEST_GO
  assign test_lane_decode = 4'b0001 << test_lane;

  always @(posedge clk) begin
    if (rst)
      test_issue <= 4'b0000;
    else
      test_issue <= {4{test_go}} & test_lane_decode;
  end

  ppu_clock_gate test_select_gate (
    .clk         (clk),
    .enable      (test_go),
    .test_enable (scan_en),
    .gated_clk   (test_select_clk)
  );

  always @(posedge test_select_clk) begin
    test_select <= test_lane_decode;
  end

  assign test_return = test_active & |(lane_out_valid & test_select);

  always @(posedge clk) begin
    if (rst)
      test_active <= 1'b0;
    else if (test_go)
      test_active <= 1'b1;
    else if (test_return)
      test_active <= 1'b0;
  end

  assign test_busy = test_active;

  // Count cycles from issue to result
  // The gate opens on test_active alone, since test_issue is nonzero only in the first cycle of test_active.
  ppu_clock_gate test_count_gate (
    .clk         (clk),
    .enable      (test_active),
    .test_enable (scan_en),
    .gated_clk   (test_count_clk)
  );

  always @(posedge test_count_clk) begin
    if (|test_issue)
      test_count <= 8'd1;
    else
      test_count <= test_count + 8'd1;
  end

  // Capture the diagnostic result and latency
  assign test_lane_result = ({31{test_select[0]}} & lane0_result) | ({31{test_select[1]}} & lane1_result) | ({31{test_select[2]}} & lane2_result) | ({31{test_select[3]}} & lane3_result);

  ppu_clock_gate test_capture_gate (
    .clk         (clk),
    .enable      (test_return | rst),
    .test_enable (scan_en),
    .gated_clk   (test_capture_clk)
  );

  always @(posedge test_capture_clk) begin
    if (rst) begin
      test_result <= 31'd0;
      test_latency <= 8'd0;
    end else begin
      test_result <= test_lane_result;
      test_latency <= test_count;
    end
  end

  always @(posedge clk) begin
    if (rst)
      test_done <= 1'b0;
    else
      test_done <= test_return;
  end

endmodule
