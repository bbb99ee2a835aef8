// Challenge file

module ppu_challenges (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // Register write port
  input  wire        challenge_write,
  input  wire        challenge_is_delta,
  input  wire [4:0]  challenge_index,
  input  wire [30:0] challenge_data,
  output reg         challenge_range_error,

  // Pair selection, by tree level or by register read index
  input  wire [4:0]  challenge_read_index,
  input  wire        first_level_next_valid,
  input  wire [4:0]  first_level_next,
  input  wire        second_level_next_valid,
  input  wire [4:0]  second_level_next,

  output reg  [30:0] pair_beta,
  output reg  [30:0] pair_delta,
  output reg  [30:0] second_beta,
  output wire [30:0] beta0,
  output wire [30:0] delta0
);

  localparam [30:0] P = 31'h78000001;
  localparam COUNT = 24;

  wire [743:0] beta;
  wire [743:0] delta;
  wire        beta_write;
  wire        delta_write;
  wire [30:0] write_data;
  wire [23:0] beta_select;
  wire [23:0] delta_select;
  wire [23:0] beta_clk;
  wire [23:0] delta_clk;
  wire [23:0] pair_select;
  wire [23:0] second_select;
  wire        second_beta_clock;
  reg  [30:0] pair_beta_next;
  reg  [30:0] pair_delta_next;
  reg  [30:0] second_beta_next;
  integer     k;

  // Split writes by group
  assign beta_write = challenge_write & ~challenge_is_delta;
  assign delta_write = challenge_write & challenge_is_delta;

  // Zero the write data during reset
  // Every entry's clock gate opens during reset and loads this zero, which saves a reset gate on each flop.
  assign write_data = challenge_data & {31{~rst}};

  // Gate, write and select each entry
  // Tree levels count from 1, so level t selects entry t-1. The read index selects its entry directly.
  genvar j;

  generate
    for (j = 0; j < COUNT; j = j + 1) begin : entry
      localparam [4:0] INDEX = j;
      localparam [4:0] LEVEL = j + 1;

      reg [30:0] beta_value;
      reg [30:0] delta_value;

      assign beta_select[j] = beta_write & (challenge_index == INDEX);
      assign delta_select[j] = delta_write & (challenge_index == INDEX);
      assign pair_select[j] = first_level_next_valid ? (first_level_next == LEVEL) : (challenge_read_index == INDEX);
      assign second_select[j] = second_level_next == LEVEL;

      // Clock each register on its own write and on reset
      ppu_clock_gate beta_gate (
        .clk         (clk),
        .enable      (beta_select[j] | rst),
        .test_enable (scan_en),
        .gated_clk   (beta_clk[j])
      );

      ppu_clock_gate delta_gate (
        .clk         (clk),
        .enable      (delta_select[j] | rst),
        .test_enable (scan_en),
        .gated_clk   (delta_clk[j])
      );

      // Load one beta and one delta entry
      always @(posedge beta_clk[j]) begin
        beta_value <= write_data;
      end

      always @(posedge delta_clk[j]) begin
        delta_value <= write_data;
      end

      assign beta[31 * j +: 31] = beta_value;
      assign delta[31 * j +: 31] = delta_value;
    end
  endgenerate

  // Flag a written value outside the field
  always @(posedge clk) begin
    if (rst)
      challenge_range_error <= 1'b0;
    else
      challenge_range_error <= challenge_write & (challenge_data >= P);
  end

  // Select one entry of 24 for each pair register
  always @(*) begin
    pair_beta_next = 31'd0;
    pair_delta_next = 31'd0;
    second_beta_next = 31'd0;
    for (k = 0; k < COUNT; k = k + 1) begin
      pair_beta_next = pair_beta_next | ({31{pair_select[k]}} & beta[31 * k +: 31]);
      pair_delta_next = pair_delta_next | ({31{pair_select[k]}} & delta[31 * k +: 31]);
      second_beta_next = second_beta_next | ({31{second_select[k]}} & beta[31 * k +: 31]);
    end
  end

  // Load the pair registers one cycle ahead of use
  always @(posedge clk) begin
    pair_beta <= pair_beta_next;
    pair_delta <= pair_delta_next;
  end

  // Load the second beta on its level valid
  ppu_clock_gate second_beta_gate (
    .clk         (clk),
    .enable      (second_level_next_valid),
    .test_enable (scan_en),
    .gated_clk   (second_beta_clock)
  );

  always @(posedge second_beta_clock) begin
    second_beta <= second_beta_next;
  end

  assign beta0 = beta[30:0];
  assign delta0 = delta[30:0];

endmodule
