// Bosham-PPU top level

module bosham_ppu #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         prst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    // Row stream, west
    input  wire         row_valid,
    output wire         row_ready,
    input  wire [255:0] row_data,

    // Result stream, east
    output wire         res_valid,
    input  wire         res_ready,
    output wire [31:0]  res_data,
    output wire         res_last,

    // APB and interrupt, north
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq
);

    localparam LATENCY = 10;

    // Resets
    wire         port_rst;
    wire         rst;
    wire         apb_rst;

    // APB crossing
    wire         request;
    wire         request_write;
    wire [11:2]  request_address;
    wire [31:0]  request_wdata;
    wire         ack;
    wire [31:0]  response_rdata;
    wire         response_error;
    wire         core_active;
    wire         irq_level;

    // Identification
    wire [7:0]   revision;

    // Control
    wire         start;
    wire [4:0]   log_rows;
    wire [24:0]  rows_accepted;
    wire         row_range_error;
    wire         result_done;

    // Challenges
    wire         challenge_write;
    wire         challenge_is_delta;
    wire [4:0]   challenge_index;
    wire [30:0]  challenge_data;
    wire [4:0]   challenge_read_index;
    wire         challenge_range_error;
    wire [30:0]  pair_beta;
    wire [30:0]  pair_delta;
    wire [30:0]  second_beta;
    wire [30:0]  beta0;
    wire [30:0]  delta0;

    // Lane diagnostic
    wire         test_go;
    wire [30:0]  test_a;
    wire [30:0]  test_b;
    wire [30:0]  test_c;
    wire [1:0]   test_lane;
    wire         test_busy;
    wire         test_done;
    wire [30:0]  test_result;
    wire [7:0]   test_latency;

    // Row path
    wire         write_valid;
    wire [247:0] write_columns;
    wire         write_ready;
    wire         row_avail;
    wire [247:0] row_columns;
    wire         row_take;

    // Level-1 nodes
    wire         level1_slot_free;
    wire         level1_reserve;
    wire         level1_write;
    wire [63:0]  level1_word;

    // Tree operations and lane results
    wire         first_valid;
    wire         first_use_beta;
    wire [30:0]  first_b;
    wire [30:0]  first_c;
    wire         first_level_next_valid;
    wire [4:0]   first_level_next;
    wire         second_valid;
    wire [30:0]  second_b;
    wire         second_level_next_valid;
    wire [4:0]   second_level_next;
    wire         lane2_valid;
    wire [30:0]  lane2_result;
    wire         lane3_valid;
    wire [30:0]  lane3_result;

    // Coefficient store
    wire         word0_push;
    wire         word0_macro;
    wire [7:0]   word0_address;
    wire [63:0]  word0_data;
    wire         middle_push;
    wire         middle_macro;
    wire [7:0]   middle_address;
    wire [63:0]  middle_data;
    wire         child_push;
    wire         child_macro;
    wire [7:0]   child_address;
    wire [63:0]  child_data;
    wire         read_request;
    wire         read_macro;
    wire [7:0]   read_address;
    wire         read_grant;
    wire [63:0]  read_data;

    // Result words
    wire         coef_valid;
    wire [30:0]  coef_data;
    wire         coef_last;
    wire         coef_ready;

    // Scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // Reset synchronizers
    ppu_reset_sync u_core_reset (
        .clk      (clk),
        .reset_n  (rst_n),
        .port_rst (port_rst),
        .rst      (rst)
    );

    ppu_reset_sync u_apb_reset (
        .clk      (pclk),
        .reset_n  (prst_n),
        .port_rst (apb_rst),
        .rst      ()
    );

    // Revision tie cells
    ppu_revision u_revision (
        .revision (revision)
    );

    // APB slave on pclk
    ppu_apb_bridge u_apb_bridge (
        .pclk            (pclk),
        .prst            (apb_rst),
        .scan_en         (scan_en),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .irq             (irq),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .ack             (ack),
        .response_rdata  (response_rdata),
        .response_error  (response_error),
        .core_active     (core_active),
        .irq_level       (irq_level)
    );

    // Registers and instance control
    ppu_regs #(
        .LANES   (LANES),
        .LATENCY (LATENCY)
    ) u_regs (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .revision              (revision),
        .request               (request),
        .request_write         (request_write),
        .request_address       (request_address),
        .request_wdata         (request_wdata),
        .ack                   (ack),
        .response_rdata        (response_rdata),
        .response_error        (response_error),
        .core_active           (core_active),
        .irq_level             (irq_level),
        .start                 (start),
        .log_rows              (log_rows),
        .rows_accepted         (rows_accepted),
        .row_range_error       (row_range_error),
        .result_done           (result_done),
        .challenge_write       (challenge_write),
        .challenge_is_delta    (challenge_is_delta),
        .challenge_index       (challenge_index),
        .challenge_data        (challenge_data),
        .challenge_read_index  (challenge_read_index),
        .pair_beta             (pair_beta),
        .pair_delta            (pair_delta),
        .challenge_range_error (challenge_range_error),
        .test_go               (test_go),
        .test_a                (test_a),
        .test_b                (test_b),
        .test_c                (test_c),
        .test_lane             (test_lane),
        .test_busy             (test_busy),
        .test_done             (test_done),
        .test_result           (test_result),
        .test_latency          (test_latency)
    );

    // Row stream into the row buffer
    ppu_row_ingress u_row_ingress (
        .clk           (clk),
        .rst           (rst),
        .port_rst      (port_rst),
        .scan_en       (scan_en),
        .start         (start),
        .log_rows      (log_rows),
        .row_valid     (row_valid),
        .row_ready     (row_ready),
        .row_data      (row_data),
        .write_valid   (write_valid),
        .write_columns (write_columns),
        .write_ready   (write_ready),
        .rows_accepted (rows_accepted),
        .range_error   (row_range_error)
    );

    ppu_row_buffer u_row_buffer (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .write_valid   (write_valid),
        .write_columns (write_columns),
        .write_ready   (write_ready),
        .row_avail     (row_avail),
        .row_columns   (row_columns),
        .row_take      (row_take)
    );

    // Gate evaluator and lanes
    ppu_scheduler #(
        .LANES (LANES)
    ) u_scheduler (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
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

    // Challenge pairs
    ppu_challenges u_challenges (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (scan_en),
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

    // Tree combiner
    ppu_tree u_tree (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .start                   (start),
        .log_rows                (log_rows),
        .child_reserve           (level1_reserve),
        .child_slot_free         (level1_slot_free),
        .child_write             (level1_write),
        .child_index             (4'd0),
        .child_word              (level1_word),
        .first_valid             (first_valid),
        .first_use_beta          (first_use_beta),
        .first_b                 (first_b),
        .first_c                 (first_c),
        .first_level_next_valid  (first_level_next_valid),
        .first_level_next        (first_level_next),
        .second_valid            (second_valid),
        .second_b                (second_b),
        .second_level_next_valid (second_level_next_valid),
        .second_level_next       (second_level_next),
        .lane2_valid             (lane2_valid),
        .lane2_result            (lane2_result),
        .lane3_valid             (lane3_valid),
        .lane3_result            (lane3_result),
        .word0_push              (word0_push),
        .word0_macro             (word0_macro),
        .word0_address           (word0_address),
        .word0_data              (word0_data),
        .middle_push             (middle_push),
        .middle_macro            (middle_macro),
        .middle_address          (middle_address),
        .middle_data             (middle_data),
        .child_push              (child_push),
        .child_macro             (child_macro),
        .child_address           (child_address),
        .child_data              (child_data),
        .read_request            (read_request),
        .read_macro              (read_macro),
        .read_address            (read_address),
        .read_grant              (read_grant),
        .read_data               (read_data),
        .coef_valid              (coef_valid),
        .coef_data               (coef_data),
        .coef_last               (coef_last),
        .coef_ready              (coef_ready)
    );

    // Coefficient store
    ppu_coef_store u_coef_store (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .word0_push     (word0_push),
        .word0_macro    (word0_macro),
        .word0_address  (word0_address),
        .word0_data     (word0_data),
        .middle_push    (middle_push),
        .middle_macro   (middle_macro),
        .middle_address (middle_address),
        .middle_data    (middle_data),
        .child_push     (child_push),
        .child_macro    (child_macro),
        .child_address  (child_address),
        .child_data     (child_data),
        .read_request   (read_request),
        .read_macro     (read_macro),
        .read_address   (read_address),
        .read_grant     (read_grant),
        .read_data      (read_data)
    );

    // Result stream
    ppu_res_egress u_res_egress (
        .clk         (clk),
        .rst         (rst),
        .port_rst    (port_rst),
        .scan_en     (scan_en),
        .coef_valid  (coef_valid),
        .coef_data   (coef_data),
        .coef_last   (coef_last),
        .coef_ready  (coef_ready),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .res_last    (res_last),
        .result_done (result_done)
    );

endmodule
