// Control and status registers

module ppu_regs #(
    parameter LANES = 4,
    parameter LATENCY = 10
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [7:0]  revision,

    // APB request from the pclk side
    input  wire        request,
    input  wire        request_write,
    input  wire [11:2] request_address,
    input  wire [31:0] request_wdata,
    output wire        ack,
    output wire [31:0] response_rdata,
    output wire        response_error,
    output wire        core_active,
    output wire        irq_level,

    // Instance control
    output wire        start,
    output wire [4:0]  log_rows,
    input  wire [24:0] rows_accepted,
    input  wire        row_range_error,
    input  wire        result_done,

    // Challenge file
    output wire        challenge_write,
    output wire        challenge_is_delta,
    output wire [4:0]  challenge_index,
    output wire [30:0] challenge_data,
    output wire [4:0]  challenge_read_index,
    input  wire [30:0] pair_beta,
    input  wire [30:0] pair_delta,
    input  wire        challenge_range_error,

    // Lane diagnostic
    output wire        test_go,
    output wire [30:0] test_a,
    output wire [30:0] test_b,
    output wire [30:0] test_c,
    output wire [1:0]  test_lane,
    input  wire        test_busy,
    input  wire        test_done,
    input  wire [30:0] test_result,
    input  wire [7:0]  test_latency
);

    // Word offsets
    localparam [9:0] WORD_ID           = 10'h000;
    localparam [9:0] WORD_CONTROL      = 10'h001;
    localparam [9:0] WORD_STATUS       = 10'h002;
    localparam [9:0] WORD_IRQ_ENABLE   = 10'h003;
    localparam [9:0] WORD_LOG_ROWS     = 10'h004;
    localparam [9:0] WORD_ROW_COUNT    = 10'h005;
    localparam [9:0] WORD_TEST_A       = 10'h008;
    localparam [9:0] WORD_TEST_B       = 10'h009;
    localparam [9:0] WORD_TEST_C       = 10'h00A;
    localparam [9:0] WORD_TEST_LANE    = 10'h00B;
    localparam [9:0] WORD_TEST_GO      = 10'h00C;
    localparam [9:0] WORD_TEST_RESULT  = 10'h00D;
    localparam [9:0] WORD_TEST_LATENCY = 10'h00E;

    localparam [7:0] ID_LANES = LANES;
    localparam [7:0] ID_LATENCY = LATENCY;

    wire        request_sync;
    reg         request_seen_low;
    reg         acknowledge;
    reg         active;
    reg  [2:0]  stage;
    reg         busy_at_capture;
    reg         access_write;
    reg  [9:0]  access_word;
    reg  [31:0] access_wdata;
    reg  [31:0] read_register;
    reg         error_register;
    reg         busy;
    reg         done;
    reg         range_error;
    reg         command_error;
    reg         test_finished;
    reg  [3:0]  irq_enable;
    reg  [4:0]  log_rows_register;
    reg  [30:0] test_a_register;
    reg  [30:0] test_b_register;
    reg  [30:0] test_c_register;
    reg  [1:0]  test_lane_register;
    reg         interrupt;
    reg         start_pulse;
    reg         go_pulse;
    reg         challenge_pulse;
    wire        capture;
    wire        perform;
    wire        register_clock;
    wire        busy_view;
    wire        engaged;
    wire        is_id;
    wire        is_control;
    wire        is_status;
    wire        is_irq_enable;
    wire        is_log_rows;
    wire        is_row_count;
    wire        is_test_a;
    wire        is_test_b;
    wire        is_test_c;
    wire        is_test_lane;
    wire        is_test_go;
    wire        is_test_result;
    wire        is_test_latency;
    wire        is_challenge;
    wire        is_read_only;
    wire        is_test_setting;
    wire        mapped;
    wire        log_rows_legal;
    wire        refuse_command;
    wire        refuse_read_only;
    wire        do_start;
    wire        do_go;
    wire        do_challenge;
    wire        write_irq_enable;
    wire        write_log_rows;
    wire        write_test_setting;
    wire        clear_status;
    wire [31:0] read_value;
    wire [5:0]  status_bits;

    // Synchronize the request level
    ppu_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_sync)
    );

    // Tell the pclk side that the core is out of reset
    always @(posedge clk) begin
        active <= ~rst;
    end

    // Act only on a request seen low since reset, so no access runs twice
    assign capture = request_sync & request_seen_low & ~acknowledge & (stage == 3'd0);
    assign perform = stage[2];

    always @(posedge clk) begin
        if (rst) begin
            request_seen_low <= 1'b0;
            acknowledge <= 1'b0;
            stage <= 3'd0;
        end else begin
            if (~request_sync) begin
                request_seen_low <= 1'b1;
            end else if (capture) begin
                request_seen_low <= 1'b0;
            end
            if (perform) begin
                acknowledge <= 1'b1;
            end else if (~request_sync) begin
                acknowledge <= 1'b0;
            end
            stage <= {stage[1:0], capture};
        end
    end

    // Gate the register block on reset, capture and perform
    ppu_clock_gate u_register_gate (
        .clk         (clk),
        .enable      (rst | capture | perform),
        .test_enable (scan_en),
        .gated_clk   (register_clock)
    );

    // Take the request from the pclk registers, which hold while it is high
    always @(posedge register_clock) begin
        if (capture) begin
            access_write <= request_write;
            access_word <= request_address;
            access_wdata <= request_wdata;
        end
    end

    // BUSY cannot rise during an access, so this covers every cycle of it
    always @(posedge clk) begin
        if (rst) begin
            busy_at_capture <= 1'b0;
        end else if (capture) begin
            busy_at_capture <= busy;
        end
    end

    // Judge commands at the perform edge, but refuse a challenge access that overlapped BUSY
    // anywhere in its window, because its read shares the lanes' pair selection
    assign busy_view = busy | busy_at_capture;
    assign engaged = busy | test_busy;

    // Decode the word offset
    assign is_id = access_word == WORD_ID;
    assign is_control = access_word == WORD_CONTROL;
    assign is_status = access_word == WORD_STATUS;
    assign is_irq_enable = access_word == WORD_IRQ_ENABLE;
    assign is_log_rows = access_word == WORD_LOG_ROWS;
    assign is_row_count = access_word == WORD_ROW_COUNT;
    assign is_test_a = access_word == WORD_TEST_A;
    assign is_test_b = access_word == WORD_TEST_B;
    assign is_test_c = access_word == WORD_TEST_C;
    assign is_test_lane = access_word == WORD_TEST_LANE;
    assign is_test_go = access_word == WORD_TEST_GO;
    assign is_test_result = access_word == WORD_TEST_RESULT;
    assign is_test_latency = access_word == WORD_TEST_LATENCY;
    assign is_challenge = (access_word[9:6] == 4'b0001) & (access_word[4:0] < 5'd24);
    assign is_read_only = is_id | is_row_count | is_test_result | is_test_latency;
    assign is_test_setting = is_test_a | is_test_b | is_test_c | is_test_lane;
    assign mapped = is_read_only | is_control | is_status | is_irq_enable | is_log_rows | is_test_setting | is_test_go | is_challenge;

    // Decide the outcome of the access
    assign log_rows_legal = (access_wdata >= 32'd8) & (access_wdata <= 32'd24);
    assign refuse_command = is_challenge & busy_view | access_write & (is_control & access_wdata[0] & engaged | is_log_rows & (busy | ~log_rows_legal) | is_test_setting & engaged | is_test_go & access_wdata[0] & engaged);
    assign refuse_read_only = ~mapped | access_write & is_read_only;
    assign do_start = perform & access_write & is_control & access_wdata[0] & ~engaged;
    assign do_go = perform & access_write & is_test_go & access_wdata[0] & ~engaged;
    assign do_challenge = perform & access_write & is_challenge & ~busy_view;
    assign write_irq_enable = perform & access_write & is_irq_enable;
    assign write_log_rows = perform & access_write & is_log_rows & ~busy & log_rows_legal;
    assign write_test_setting = perform & access_write & is_test_setting & ~engaged;
    assign clear_status = perform & access_write & is_status;

    // Select the read data
    assign status_bits = {test_finished, command_error, range_error, done, test_busy, busy};
    assign read_value = ({32{is_id}} & {8'd0, revision, ID_LATENCY, ID_LANES})
                      | ({32{is_status}} & {26'd0, status_bits})
                      | ({32{is_irq_enable}} & {26'd0, irq_enable, 2'd0})
                      | ({32{is_log_rows}} & {27'd0, log_rows_register})
                      | ({32{is_row_count}} & {7'd0, rows_accepted})
                      | ({32{is_test_a}} & {1'b0, test_a_register})
                      | ({32{is_test_b}} & {1'b0, test_b_register})
                      | ({32{is_test_c}} & {1'b0, test_c_register})
                      | ({32{is_test_lane}} & {30'd0, test_lane_register})
                      | ({32{is_test_result}} & {1'b0, test_result})
                      | ({32{is_test_latency}} & {24'd0, test_latency})
                      | ({32{is_challenge & ~busy_view & ~access_word[5]}} & {1'b0, pair_beta})
                      | ({32{is_challenge & ~busy_view & access_word[5]}} & {1'b0, pair_delta});

    // Load the response, which rst leaves alone so that it holds across a core reset
    always @(posedge register_clock) begin
        if (perform) begin
            read_register <= access_write ? 32'd0 : read_value;
            error_register <= refuse_command | refuse_read_only;
        end
    end

    // Keep the settings
    always @(posedge register_clock) begin
        if (rst) begin
            irq_enable <= 4'd0;
            log_rows_register <= 5'd8;
            test_a_register <= 31'd0;
            test_b_register <= 31'd0;
            test_c_register <= 31'd0;
            test_lane_register <= 2'd0;
        end else begin
            if (write_irq_enable) begin
                irq_enable <= access_wdata[5:2];
            end
            if (write_log_rows) begin
                log_rows_register <= access_wdata[4:0];
            end
            if (write_test_setting & is_test_a) begin
                test_a_register <= access_wdata[30:0];
            end
            if (write_test_setting & is_test_b) begin
                test_b_register <= access_wdata[30:0];
            end
            if (write_test_setting & is_test_c) begin
                test_c_register <= access_wdata[30:0];
            end
            if (write_test_setting & is_test_lane) begin
                test_lane_register <= access_wdata[1:0];
            end
        end
    end

    // Run BUSY from START to the accepted last coefficient
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (do_start) begin
            busy <= 1'b1;
        end else if (result_done) begin
            busy <= 1'b0;
        end
    end

    // Set the sticky status bits, a set winning over a clear
    always @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
            range_error <= 1'b0;
            command_error <= 1'b0;
            test_finished <= 1'b0;
        end else begin
            done <= result_done | done & ~(clear_status & access_wdata[2]);
            range_error <= row_range_error | challenge_range_error | range_error & ~(clear_status & access_wdata[3]);
            command_error <= perform & refuse_command | command_error & ~(clear_status & access_wdata[4]);
            test_finished <= test_done | test_finished & ~(clear_status & access_wdata[5]);
        end
    end

    // Raise the interrupt level from the enabled status bits
    always @(posedge clk) begin
        if (rst) begin
            interrupt <= 1'b0;
        end else begin
            interrupt <= |(irq_enable & status_bits[5:2]);
        end
    end

    // Register the command pulses
    always @(posedge clk) begin
        if (rst) begin
            start_pulse <= 1'b0;
            go_pulse <= 1'b0;
            challenge_pulse <= 1'b0;
        end else begin
            start_pulse <= do_start;
            go_pulse <= do_go;
            challenge_pulse <= do_challenge;
        end
    end

    assign ack = acknowledge;
    assign response_rdata = read_register;
    assign response_error = error_register;
    assign core_active = active;
    assign irq_level = interrupt;
    assign start = start_pulse;
    assign log_rows = log_rows_register;
    assign challenge_write = challenge_pulse;
    assign challenge_is_delta = access_word[5];
    assign challenge_index = access_word[4:0];
    assign challenge_data = access_wdata[30:0];
    assign challenge_read_index = access_word[4:0];
    assign test_go = go_pulse;
    assign test_a = test_a_register;
    assign test_b = test_b_register;
    assign test_c = test_c_register;
    assign test_lane = test_lane_register;

endmodule
