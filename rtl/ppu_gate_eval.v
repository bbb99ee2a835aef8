// Gate evaluator

module ppu_gate_eval (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // Row read register
  input  wire         row_avail,
  input  wire [30:0]  row_a,
  input  wire [30:0]  row_b,
  input  wire [30:0]  row_qr,
  output wire         row_take,

  // Level-1 node port
  input  wire         level1_slot_free,
  output wire         level1_reserve,
  output wire         level1_write,
  output wire [63:0]  level1_word,

  // Results of lanes 0 and 1
  input  wire         lane0_valid,
  input  wire [30:0]  lane0_result,
  input  wire         lane1_valid,
  input  wire [30:0]  lane1_result,

  // Static slots of lanes 0 and 1
  output reg  [2:0]   phase,
  output wire         w_issue,
  output wire         f_issue,
  output reg          out0_issue,
  output reg          out1_issue,
  output wire [30:0]  a_delayed,
  output wire [30:0]  b_delayed,
  output wire [30:0]  qr_delayed,
  output wire [30:0]  u_delayed,
  output reg  [30:0]  leaf_even,
  output reg  [30:0]  leaf_odd
);

  localparam [2:0] ROW_SHIFTS = 3'd6;
  localparam [1:0] U_SHIFTS = 2'd3;
  localparam ROW_STAGES = ROW_SHIFTS + 1;
  localparam OPERAND_STAGES = 4;
  localparam U_STAGES = U_SHIFTS + 1;

  reg         row_odd;
  reg         leaf_odd_next;
  reg  [2:0]  row_shifts_left;
  reg  [1:0]  u_shifts_left;
  reg  [31 * ROW_STAGES - 1:0] a_line;
  reg  [31 * OPERAND_STAGES - 1:0] b_line;
  reg  [31 * OPERAND_STAGES - 1:0] qr_line;
  reg  [31 * U_STAGES - 1:0] u_line;
  reg  [30:0] out0_result;

  wire        row_shift;
  wire        u_shift;
  wire        row_line_clk;
  wire        u_line_clk;
  wire        f_return;
  wire        out0_return;
  wire        leaf_even_clk;
  wire        leaf_odd_clk;
  wire        out0_result_clk;

  // Rotate the one-hot issue phase
  always @(posedge clk) begin
    if (rst)
      phase <= 3'b001;
    else
      phase <= {phase[1:0], phase[2]};
  end

  // Issue a row at phase 0
  // An even row also reserves the level-1 slot that its pair will fill.
  assign row_take = phase[0] & row_avail & (row_odd | level1_slot_free);
  assign level1_reserve = row_take & ~row_odd;

  always @(posedge clk) begin
    if (rst)
      row_odd <= 1'b0;
    else if (row_take)
      row_odd <= ~row_odd;
  end

  // Shift the row lines at phase 0 while a row is in them
  // A row issued in cycle c0 enters stage 0 at the end of c0 and moves one stage a period, so stage k
  // holds it from c0+3k+1 to c0+3k+3. w reads b and qR at c0+10 (stage 3) and f reads a at c0+20
  // (stage 6). The count keeps the lines shifting through gaps between rows, because a row left short
  // of its stage would give w or f another row's operand. Each issue restarts it, since the newest row
  // needs the most shifts.
  assign row_shift = phase[0] & (row_take | (row_shifts_left != 3'd0));

  ppu_clock_gate row_line_gate (
    .clk         (clk),
    .enable      (row_shift | rst),
    .test_enable (scan_en),
    .gated_clk   (row_line_clk)
  );

  always @(posedge row_line_clk) begin
    if (rst)
      row_shifts_left <= 3'd0;
    else if (row_take)
      row_shifts_left <= ROW_SHIFTS;
    else
      row_shifts_left <= row_shifts_left - 3'd1;
  end

  // Delay a to f, and b and qR to w
  always @(posedge row_line_clk) begin
    a_line <= {a_line[31 * (ROW_STAGES - 1) - 1:0], row_a};
    b_line <= {b_line[31 * (OPERAND_STAGES - 1) - 1:0], row_b};
    qr_line <= {qr_line[31 * (OPERAND_STAGES - 1) - 1:0], row_qr};
  end

  assign a_delayed = a_line[31 * ROW_STAGES - 1 -: 31];
  assign b_delayed = b_line[31 * OPERAND_STAGES - 1 -: 31];
  assign qr_delayed = qr_line[31 * OPERAND_STAGES - 1 -: 31];

  // Shift the u line at phase 1 while a u value is in it
  // u is captured from lane 0 at c0+10 and read by f at c0+20, after shifts at c0+13, c0+16 and c0+19.
  assign u_shift = phase[1] & (w_issue | (u_shifts_left != 2'd0));

  ppu_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (u_shift | rst),
    .test_enable (scan_en),
    .gated_clk   (u_line_clk)
  );

  always @(posedge u_line_clk) begin
    if (rst)
      u_shifts_left <= 2'd0;
    else if (w_issue)
      u_shifts_left <= U_SHIFTS;
    else
      u_shifts_left <= u_shifts_left - 2'd1;
  end

  // Delay u to f
  always @(posedge u_line_clk) begin
    u_line <= {u_line[31 * (U_STAGES - 1) - 1:0], lane0_result};
  end

  assign u_delayed = u_line[31 * U_STAGES - 1 -: 31];

  // Issue w when u returns and f when w returns
  // Lane 0 results return at phase 1 (u), phase 2 (w) and phase 0 (f).
  assign w_issue = lane0_valid & phase[1];
  assign f_issue = lane0_valid & phase[2];
  assign f_return = lane0_valid & phase[0];

  // Capture leaves in row order
  always @(posedge clk) begin
    if (rst)
      leaf_odd_next <= 1'b0;
    else if (f_return)
      leaf_odd_next <= ~leaf_odd_next;
  end

  ppu_clock_gate leaf_even_gate (
    .clk         (clk),
    .enable      (f_return & ~leaf_odd_next),
    .test_enable (scan_en),
    .gated_clk   (leaf_even_clk)
  );

  ppu_clock_gate leaf_odd_gate (
    .clk         (clk),
    .enable      (f_return & leaf_odd_next),
    .test_enable (scan_en),
    .gated_clk   (leaf_odd_clk)
  );

  always @(posedge leaf_even_clk) begin
    leaf_even <= lane0_result;
  end

  always @(posedge leaf_odd_clk) begin
    leaf_odd <= lane0_result;
  end

  // Issue out0 and out1 of the level-1 node after its odd leaf
  always @(posedge clk) begin
    if (rst) begin
      out0_issue <= 1'b0;
      out1_issue <= 1'b0;
    end else begin
      out0_issue <= f_return & leaf_odd_next;
      out1_issue <= out0_issue;
    end
  end

  // Keep out0 for the cycle in which out1 returns
  // out0 returns at phase 2 exactly one cycle before out1, so out0_result is read only under
  // level1_write. It stays unknown from reset until the first out0.
  assign out0_return = lane1_valid & phase[2];

  ppu_clock_gate out0_result_gate (
    .clk         (clk),
    .enable      (out0_return),
    .test_enable (scan_en),
    .gated_clk   (out0_result_clk)
  );

  always @(posedge out0_result_clk) begin
    out0_result <= lane1_result;
  end

  // Push the level-1 word when out1 returns
  assign level1_write = lane1_valid & phase[0];
  assign level1_word = {1'b0, lane1_result, 1'b0, out0_result};

endmodule
