// Lane routing for the tree testbench

module tree_glue (
    input  wire          clk,
    input  wire          rst,
    input  wire          challenge_write,
    input  wire          challenge_is_delta,
    input  wire [4:0]    challenge_index,
    input  wire [30:0]   challenge_data,

    input  wire          first_valid,
    input  wire          first_use_beta,
    input  wire [30:0]   first_b,
    input  wire [30:0]   first_c,
    input  wire          first_level_next_valid,
    input  wire [4:0]    first_level_next,
    input  wire          second_valid,
    input  wire [30:0]   second_b,
    input  wire          second_level_next_valid,
    input  wire [4:0]    second_level_next,
    output wire          lane2_valid,
    output wire [30:0]   lane2_result,
    output wire          lane3_valid,
    output wire [30:0]   lane3_result,

    input  wire          level1_valid,
    input  wire          level1_use_beta,
    input  wire [30:0]   level1_b,
    input  wire [30:0]   level1_c,
    output wire          lane1_valid,
    output wire [30:0]   lane1_result
);

    wire [30:0] pair_beta;
    wire [30:0] pair_delta;
    wire [30:0] second_beta;
    wire [30:0] beta0;
    wire [30:0] delta0;
    wire        range_error;
    wire        lane0_valid;
    wire [30:0] lane0_result;

    // Select the challenge pairs one cycle ahead
    ppu_challenges u_challenges (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (1'b0),
        .challenge_write         (challenge_write),
        .challenge_is_delta      (challenge_is_delta),
        .challenge_index         (challenge_index),
        .challenge_data          (challenge_data),
        .challenge_range_error   (range_error),
        .challenge_read_index    (5'd0),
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

    // Lane 0 carries gate ops in the unit and stays idle here
    ppu_mac_lane u_lane0 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .in_valid     (1'b0),
        .in_a         (31'd0),
        .in_b         (31'd0),
        .in_c         (31'd0),
        .out_valid    (lane0_valid),
        .out_result   (lane0_result)
    );

    // Lane 1 computes level-1 nodes when the testbench feeds rows
    ppu_mac_lane u_lane1 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .in_valid     (level1_valid),
        .in_a         (level1_use_beta ? beta0 : delta0),
        .in_b         (level1_b),
        .in_c         (level1_c),
        .out_valid    (lane1_valid),
        .out_result   (lane1_result)
    );

    // Lane 2 takes the first wave
    ppu_mac_lane u_lane2 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .in_valid     (first_valid),
        .in_a         (first_use_beta ? pair_beta : pair_delta),
        .in_b         (first_b),
        .in_c         (first_c),
        .out_valid    (lane2_valid),
        .out_result   (lane2_result)
    );

    // Lane 3 takes the second wave with T_k straight from lane 2
    ppu_mac_lane u_lane3 (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .in_valid     (second_valid),
        .in_a         (second_beta),
        .in_b         (second_b),
        .in_c         (lane2_result),
        .out_valid    (lane3_valid),
        .out_result   (lane3_result)
    );

    always @(posedge clk) begin
        if (!rst && lane0_valid)
            $error("lane 0 returned %0d without an op", lane0_result);
        if (!rst && range_error)
            $error("challenge outside the field");
    end

endmodule
