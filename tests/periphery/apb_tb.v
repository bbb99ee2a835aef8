// APB bridge and register block unit testbench

`timescale 1ns / 1fs

module apb_tb;

    localparam [31:0] MODULUS = 32'h78000001;
    localparam real CLK_PERIOD = 0.943;
    localparam real PCLK_PERIOD = 5.0;
    localparam real CORE_RESET_NS = 32 * 0.943;
    localparam real APB_RESET_NS = 5 * 5.0;
    localparam real ACCESS_LEAD_NS = 40.0;
    localparam [31:0] PARKED_MARKER = 32'h2A5A5A5A;
    localparam [7:0] REVISION = 8'h20;
    localparam [31:0] ID_VALUE = 32'h00200A04;

    reg         clk;
    reg         pclk;
    reg         rst_n;
    reg         prst_n;
    reg         scan_en;
    wire        rst;
    wire        port_rst;
    wire        prst;
    wire        prst_unused;

    reg         psel;
    reg         penable;
    reg         pwrite;
    reg  [11:0] paddr;
    reg  [31:0] pwdata;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire        irq;

    wire        request;
    wire        request_write;
    wire [11:2] request_address;
    wire [31:0] request_wdata;
    wire        ack;
    wire [31:0] response_rdata;
    wire        response_error;
    wire        core_active;
    wire        irq_level;

    wire        start;
    wire [4:0]  log_rows;
    reg  [24:0] rows_accepted;
    reg         row_range_error;
    reg         result_done;
    wire        challenge_write;
    wire        challenge_is_delta;
    wire [4:0]  challenge_index;
    wire [30:0] challenge_data;
    wire [4:0]  challenge_read_index;
    reg  [30:0] pair_beta;
    reg  [30:0] pair_delta;
    reg         challenge_range_error;
    wire        test_go;
    wire [30:0] test_a;
    wire [30:0] test_b;
    wire [30:0] test_c;
    wire [1:0]  test_lane;
    reg         test_busy;
    reg         test_done;
    reg  [30:0] test_result;
    reg  [7:0]  test_latency;

    ppu_reset_sync u_core_reset (
        .clk      (clk),
        .reset_n  (rst_n),
        .port_rst (port_rst),
        .rst      (rst)
    );

    ppu_reset_sync u_apb_reset (
        .clk      (pclk),
        .reset_n  (prst_n),
        .port_rst (prst),
        .rst      (prst_unused)
    );

    ppu_apb_bridge u_bridge (
        .pclk            (pclk),
        .prst            (prst),
        .scan_en         (scan_en),
        .apb_psel        (psel),
        .apb_penable     (penable),
        .apb_pwrite      (pwrite),
        .apb_paddr       (paddr),
        .apb_pwdata      (pwdata),
        .apb_prdata      (prdata),
        .apb_pready      (pready),
        .apb_pslverr     (pslverr),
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

    ppu_regs u_regs (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .revision              (REVISION),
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

    integer seed;
    integer start_seed;
    integer errors;
    integer checks;
    integer start_count;
    integer go_count;
    integer write_count;
    integer late_count;
    integer test_cycles;
    integer test_counter;
    integer sweep;
    integer kind;
    integer index;
    integer tries;
    integer error_completions;
    integer data_completions;
    integer lost_transfers;
    integer post_release;
    integer hung_transfers;
    integer perform_count;
    integer parked_completed;
    integer parked_performed;
    integer parked_dropped;
    integer variant;
    integer phase;
    integer first_refused;
    integer first_performed;
    integer second_performed;
    real    clk_offset;
    real    pclk_offset;
    real    offset;
    real    hold_ns;
    real    access_time;
    real    release_time;
    real    request_time;
    real    active_time;
    real    setup_end;
    reg         first_completed;
    reg         first_error;
    reg         prst_seen;
    reg         after_release;
    reg         abort;
    reg         core_released;
    reg         apb_idle;
    reg  [30:0] beta_store [0:23];
    reg  [30:0] delta_store [0:23];
    reg  [31:0] read_data;
    reg         read_error;
    reg         completed;
    reg  [31:0] value;
    reg  [31:0] expected;
    reg  [31:0] expected_old;
    reg         set_on_perform;
    reg         parked_write;
    reg  [11:0] parked_address;
    reg  [31:0] parked_wdata;
    reg         watch_performs;
    reg         watch_write;
    reg  [11:0] watch_address;
    reg  [31:0] watch_wdata;
    integer k;

    // Run both clocks from random phases
    initial begin
        clk = 1'b0;
        #(clk_offset);
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        #(pclk_offset);
        forever #(PCLK_PERIOD / 2) pclk = ~pclk;
    end

    // Model the challenge file behind the register port
    always @(posedge clk) begin
        if (rst) begin
            for (k = 0; k < 24; k = k + 1) begin
                beta_store[k] <= 31'd0;
                delta_store[k] <= 31'd0;
            end
            challenge_range_error <= 1'b0;
        end else begin
            if (challenge_write & ~challenge_is_delta) begin
                beta_store[challenge_index] <= challenge_data;
            end
            if (challenge_write & challenge_is_delta) begin
                delta_store[challenge_index] <= challenge_data;
            end
            challenge_range_error <= challenge_write & ({1'b0, challenge_data} >= MODULUS);
        end
        pair_beta <= (challenge_read_index < 5'd24) ? beta_store[challenge_read_index] : 31'd0;
        pair_delta <= (challenge_read_index < 5'd24) ? delta_store[challenge_read_index] : 31'd0;
    end

    // Model the lane diagnostic
    always @(posedge clk) begin
        if (rst) begin
            test_busy <= 1'b0;
            test_done <= 1'b0;
            test_result <= 31'd0;
            test_latency <= 8'd0;
            test_counter <= 0;
        end else begin
            test_done <= 1'b0;
            if (test_go) begin
                test_busy <= 1'b1;
                test_counter <= test_cycles;
            end else if (test_busy & (test_counter == 1)) begin
                test_busy <= 1'b0;
                test_done <= 1'b1;
                test_result <= ({33'd0, test_a} * {33'd0, test_b} + {33'd0, test_c}) % {32'd0, MODULUS};
                test_latency <= 8'd10;
            end else if (test_busy) begin
                test_counter <= test_counter - 1;
            end
        end
    end

    // Count command pulses and any that land after a core reset ends
    // A pulse in the first cycle of a reset is counted, because its write was acknowledged before the reset cleared it.
    always @(posedge clk) begin
        if (start) begin
            start_count = start_count + 1;
        end
        if (test_go) begin
            go_count = go_count + 1;
        end
        if (challenge_write) begin
            write_count = write_count + 1;
            if (core_released) begin
                late_count = late_count + 1;
            end
        end
    end

    // Set a status bit in the very cycle that a STATUS write clears it
    always @(*) begin
        row_range_error = set_on_perform & u_regs.perform & (u_regs.access_word == 10'h002);
    end

    // Compare every access that the core performs with the transfer under watch
    always @(posedge clk) begin
        if (watch_performs & u_regs.perform) begin
            perform_count = perform_count + 1;
            if ((u_regs.access_write !== watch_write) | (u_regs.access_word !== watch_address[11:2]) | (watch_write & (u_regs.access_wdata !== watch_wdata))) begin
                $display("FAIL: core performed a %0s of %h at %h, but the master made a %0s of %h at %h (sweep %0d)",
                         u_regs.access_write ? "write" : "read", u_regs.access_wdata, {u_regs.access_word, 2'b00},
                         watch_write ? "write" : "read", watch_wdata, watch_address, sweep);
                errors = errors + 1;
            end
        end
    end

    // Note when the core tells the bridge that it has left reset
    always @(posedge u_regs.active) begin
        active_time = $realtime;
    end

    // Note when the bridge raises a request
    always @(posedge request) begin
        request_time = $realtime;
    end

    // Check the APB outputs on every pclk edge
    always @(posedge pclk) begin
        if (prst & prst_seen & pready) begin
            $display("FAIL: pready high while the APB side is in reset");
            errors = errors + 1;
        end
        prst_seen = prst;
        if (!abort & pready & !(psel & penable)) begin
            $display("FAIL: pready outside an access phase at %0t", $time);
            errors = errors + 1;
        end
    end

    // Perform one APB transfer, which a reset of the APB side abandons
    task apb_access;
        input         write;
        input  [11:0] address;
        input  [31:0] wdata;
        output [31:0] rdata;
        output        error;
        output        done;
        integer       waited;
        begin
            apb_idle = 1'b0;
            access_time = $realtime;
            done = 1'b0;
            rdata = 32'd0;
            error = 1'b0;
            psel <= 1'b1;
            penable <= 1'b0;
            pwrite <= write;
            paddr <= address;
            pwdata <= wdata;
            @(posedge pclk);
            penable <= 1'b1;
            waited = 0;
            while (!done & !abort) begin
                @(posedge pclk);
                if (pready & psel & penable) begin
                    done = 1'b1;
                    rdata = prdata;
                    error = pslverr;
                end
                waited = waited + 1;
                if (waited > 200) begin
                    $display("FAIL: transfer to %h hung", address);
                    errors = errors + 1;
                    $finish;
                end
            end
            psel <= 1'b0;
            penable <= 1'b0;
            pwrite <= parked_write;
            paddr <= parked_address;
            pwdata <= parked_wdata;
            apb_idle = 1'b1;
        end
    endtask

    task apb_write;
        input [11:0] address;
        input [31:0] wdata;
        input        expect_error;
        begin
            @(posedge pclk);
            apb_access(1'b1, address, wdata, read_data, read_error, completed);
            checks = checks + 1;
            if (read_error !== expect_error) begin
                $display("FAIL: write %h to %h gave PSLVERR %b, expected %b", wdata, address, read_error, expect_error);
                errors = errors + 1;
            end
        end
    endtask

    task apb_read;
        input [11:0] address;
        input [31:0] expect_data;
        input        expect_error;
        begin
            @(posedge pclk);
            apb_access(1'b0, address, 32'd0, read_data, read_error, completed);
            checks = checks + 1;
            if ((read_error !== expect_error) | (read_data !== expect_data)) begin
                $display("FAIL: read of %h gave %h PSLVERR %b, expected %h PSLVERR %b", address, read_data, read_error, expect_data, expect_error);
                errors = errors + 1;
            end
        end
    endtask

    task wait_clk;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk);
        end
    endtask

    task finish_instance;
        begin
            @(posedge clk);
            result_done <= 1'b1;
            @(posedge clk);
            result_done <= 1'b0;
        end
    endtask

    // Read until the core answers, as the first access after a reset may still see it
    task read_after_reset;
        input [11:0] address;
        input [31:0] expect_data;
        begin
            tries = 0;
            read_error = 1'b1;
            while (read_error & (tries < 4)) begin
                @(posedge pclk);
                apb_access(1'b0, address, 32'd0, read_data, read_error, completed);
                checks = checks + 1;
                if (read_error & (read_data != 32'd0)) begin
                    $display("FAIL: refused read returned %h", read_data);
                    errors = errors + 1;
                end
                if (!read_error & (read_data != expect_data)) begin
                    $display("FAIL: read of %h after reset gave %h, expected %h", address, read_data, expect_data);
                    errors = errors + 1;
                end
                tries = tries + 1;
            end
            if (read_error) begin
                $display("FAIL: core still refuses accesses long after its reset");
                errors = errors + 1;
            end
        end
    endtask

    task check_status;
        input [31:0] expect_status;
        begin
            apb_read(12'h008, expect_status, 1'b0);
        end
    endtask

    task check_irq;
        input expect_irq;
        begin
            repeat (4) @(posedge pclk);
            checks = checks + 1;
            if (irq !== expect_irq) begin
                $display("FAIL: irq is %b, expected %b", irq, expect_irq);
                errors = errors + 1;
            end
        end
    endtask

    // Check the register outcomes one by one
    task register_outcomes;
        begin
            $display("apb: register outcomes");

            // Identification and control
            apb_read(12'h000, ID_VALUE, 1'b0);
            apb_read(12'h004, 32'd0, 1'b0);
            check_status(32'd0);

            // Instance size
            apb_read(12'h010, 32'd8, 1'b0);
            apb_write(12'h010, 32'd12, 1'b0);
            apb_read(12'h010, 32'd12, 1'b0);
            apb_write(12'h010, 32'd7, 1'b1);
            check_status(32'h10);
            apb_write(12'h008, 32'h10, 1'b0);
            check_status(32'd0);
            apb_write(12'h010, 32'd25, 1'b1);
            apb_write(12'h010, 32'h108, 1'b1);
            apb_read(12'h010, 32'd12, 1'b0);
            apb_write(12'h010, 32'd24, 1'b0);
            apb_read(12'h010, 32'd24, 1'b0);
            apb_write(12'h010, 32'd8, 1'b0);
            apb_write(12'h008, 32'h3C, 1'b0);

            // Read-only and unmapped offsets
            apb_write(12'h000, 32'd1, 1'b1);
            apb_write(12'h014, 32'd1, 1'b1);
            apb_write(12'h034, 32'd1, 1'b1);
            apb_write(12'h038, 32'd1, 1'b1);
            apb_read(12'h018, 32'd0, 1'b1);
            apb_read(12'h01C, 32'd0, 1'b1);
            apb_read(12'h03C, 32'd0, 1'b1);
            apb_read(12'h160, 32'd0, 1'b1);
            apb_read(12'h1E0, 32'd0, 1'b1);
            apb_write(12'h200, 32'd5, 1'b1);
            apb_read(12'hFFC, 32'd0, 1'b1);
            apb_read(12'h002, ID_VALUE, 1'b0);
            check_status(32'd0);

            // Row count
            rows_accepted = 25'h1ABCDEF;
            apb_read(12'h014, 32'h01ABCDEF, 1'b0);

            // Challenges, with bit 31 ignored and values at p and above flagged
            for (k = 0; k < 24; k = k + 1) begin
                value = (k * 32'd123457 + 32'd99) & 32'h7fffffff;
                apb_write(12'h100 + 4 * k, value | 32'h80000000, 1'b0);
                apb_write(12'h180 + 4 * k, value ^ 32'h00ff00ff, 1'b0);
            end
            check_status(32'd0);
            for (k = 0; k < 24; k = k + 1) begin
                value = (k * 32'd123457 + 32'd99) & 32'h7fffffff;
                apb_read(12'h100 + 4 * k, value, 1'b0);
                apb_read(12'h180 + 4 * k, value ^ 32'h00ff00ff, 1'b0);
            end
            apb_write(12'h15C, MODULUS - 32'd1, 1'b0);
            check_status(32'd0);
            apb_write(12'h15C, MODULUS, 1'b0);
            check_status(32'h08);
            apb_read(12'h15C, MODULUS, 1'b0);
            apb_write(12'h008, 32'h08, 1'b0);
            apb_write(12'h1DC, 32'h7fffffff, 1'b0);
            check_status(32'h08);
            apb_write(12'h008, 32'h08, 1'b0);
            check_status(32'd0);

            // Diagnostic settings
            apb_write(12'h020, 32'hFFFFFFFF, 1'b0);
            apb_write(12'h024, 32'h12345678, 1'b0);
            apb_write(12'h028, 32'h00000003, 1'b0);
            apb_write(12'h02C, 32'h0000000E, 1'b0);
            apb_read(12'h020, 32'h7FFFFFFF, 1'b0);
            apb_read(12'h024, 32'h12345678, 1'b0);
            apb_read(12'h028, 32'h00000003, 1'b0);
            apb_read(12'h02C, 32'h00000002, 1'b0);
            apb_read(12'h030, 32'd0, 1'b0);

            // Diagnostic operation, and everything refused while it runs
            test_cycles = 400;
            apb_write(12'h00C, 32'h20, 1'b0);
            apb_read(12'h00C, 32'h20, 1'b0);
            apb_write(12'h030, 32'd0, 1'b0);
            apb_write(12'h030, 32'd1, 1'b0);
            check_status(32'h02);
            apb_write(12'h004, 32'd1, 1'b1);
            apb_write(12'h030, 32'd1, 1'b1);
            apb_write(12'h020, 32'd5, 1'b1);
            apb_write(12'h02C, 32'd1, 1'b1);
            check_status(32'h12);
            apb_write(12'h008, 32'h10, 1'b0);
            apb_write(12'h010, 32'd9, 1'b0);
            apb_write(12'h100, 32'd77, 1'b0);
            apb_read(12'h100, 32'd77, 1'b0);
            apb_read(12'h020, 32'h7FFFFFFF, 1'b0);
            wait_clk(420);
            check_status(32'h20);
            expected = ({32'd0, 32'h7FFFFFFF} * 64'h12345678 + 64'd3) % MODULUS;
            apb_read(12'h034, expected, 1'b0);
            apb_read(12'h038, 32'd10, 1'b0);
            check_irq(1'b1);
            apb_write(12'h008, 32'h20, 1'b0);
            check_status(32'd0);
            check_irq(1'b0);
            if (go_count != 1) begin
                $display("FAIL: %0d diagnostic issues for one accepted TEST_GO", go_count);
                errors = errors + 1;
            end
            test_cycles = 12;

            // Instance, and everything refused while busy
            apb_write(12'h004, 32'd0, 1'b0);
            apb_write(12'h004, 32'd1, 1'b0);
            check_status(32'h01);
            if (log_rows != 5'd9) begin
                $display("FAIL: log_rows is %0d during the instance", log_rows);
                errors = errors + 1;
            end
            apb_write(12'h004, 32'd1, 1'b1);
            apb_write(12'h010, 32'd10, 1'b1);
            apb_read(12'h010, 32'd9, 1'b0);
            apb_read(12'h100, 32'd0, 1'b1);
            apb_write(12'h180, 32'd1, 1'b1);
            apb_write(12'h020, 32'd1, 1'b1);
            apb_write(12'h030, 32'd1, 1'b1);
            check_status(32'h11);
            apb_write(12'h008, 32'h10, 1'b0);
            apb_write(12'h00C, 32'h04, 1'b0);
            check_irq(1'b0);
            finish_instance;
            check_status(32'h04);
            check_irq(1'b1);
            apb_write(12'h008, 32'h04, 1'b0);
            check_status(32'd0);
            check_irq(1'b0);
            if ((start_count != 1) | (go_count != 1)) begin
                $display("FAIL: %0d starts and %0d diagnostic issues", start_count, go_count);
                errors = errors + 1;
            end
            apb_read(12'h100, 32'd77, 1'b0);

            // A set in the cycle of its clear wins
            apb_write(12'h00C, 32'h08, 1'b0);
            set_on_perform = 1'b1;
            apb_write(12'h008, 32'h08, 1'b0);
            set_on_perform = 1'b0;
            check_status(32'h08);
            check_irq(1'b1);
            apb_write(12'h008, 32'h08, 1'b0);
            check_status(32'd0);
            check_irq(1'b0);
            apb_write(12'h00C, 32'h00, 1'b0);
        end
    endtask

    // Reset the core at an offset from the start of a transfer
    task core_reset_during;
        input real    delay;
        input integer access_kind;
        begin
            index = (sweep * 7) % 24;
            apb_write(12'h010, 32'd13, 1'b0);
            wait_clk(4);
            write_count = 0;
            go_count = 0;
            late_count = 0;
            core_released = 1'b0;
            request_time = 0.0;
            release_time = 1.0e9;
            fork
                begin
                    #(ACCESS_LEAD_NS);
                    @(posedge pclk);
                    case (access_kind)
                        0: apb_access(1'b1, 12'h100 + 4 * index, 32'd1000 + sweep, read_data, read_error, completed);
                        1: apb_access(1'b0, 12'h000, 32'd0, read_data, read_error, completed);
                        2: apb_access(1'b1, 12'h030, 32'd1, read_data, read_error, completed);
                        default: apb_access(1'b0, 12'h010, 32'd0, read_data, read_error, completed);
                    endcase
                end
                begin
                    #(ACCESS_LEAD_NS + delay);
                    rst_n = 1'b0;
                    #(CORE_RESET_NS + hold_ns);
                    rst_n = 1'b1;
                    release_time = $realtime;
                    @(negedge rst);
                    core_released = 1'b1;
                end
            join
            checks = checks + 1;
            after_release = (request_time > release_time) | (access_time > release_time);
            if (read_error) begin
                error_completions = error_completions + 1;
                if (read_data != 32'd0) begin
                    $display("FAIL: refused access returned %h", read_data);
                    errors = errors + 1;
                end
            end else begin
                data_completions = data_completions + 1;
                if ((access_kind == 1) & (read_data != ID_VALUE)) begin
                    $display("FAIL: ID read across a core reset gave %h", read_data);
                    errors = errors + 1;
                end
                if ((access_kind == 3) & (read_data != (after_release ? 32'd8 : 32'd13))) begin
                    $display("FAIL: LOG_ROWS read across a core reset gave %h", read_data);
                    errors = errors + 1;
                end
                if ((access_kind == 0) & (write_count != 1)) begin
                    $display("FAIL: accepted challenge write performed %0d times", write_count);
                    errors = errors + 1;
                end
            end
            if ((write_count > 1) | (go_count > 1) | (!after_release & (late_count != 0))) begin
                $display("FAIL: write performed %0d times, %0d after the reset; %0d issues at offset %f", write_count, late_count, go_count, delay);
                errors = errors + 1;
            end

            // Access in the first cycle after the reset ends
            read_after_reset(12'h010, 32'd8);
            apb_read(12'h100 + 4 * index, (after_release & (access_kind == 0) & !read_error) ? 32'd1000 + sweep : 32'd0, 1'b0);
            apb_read(12'h000, ID_VALUE, 1'b0);
            wait_clk(20);
            if (!after_release & (late_count != 0)) begin
                $display("FAIL: an access before the reset was performed after it");
                errors = errors + 1;
            end
            if (after_release) begin
                post_release = post_release + 1;
            end
        end
    endtask

    // Reset the APB side alone at an offset from the start of a transfer
    task apb_reset_during;
        input real delay;
        begin
            index = (sweep * 5) % 24;
            expected_old = 32'd5000 + sweep;
            apb_write(12'h100 + 4 * index, expected_old, 1'b0);
            expected = 32'd9000 + sweep;
            write_count = 0;
            abort = 1'b0;
            fork
                begin
                    #(ACCESS_LEAD_NS);
                    @(posedge pclk);
                    apb_access(1'b1, 12'h100 + 4 * index, expected, read_data, read_error, completed);
                end
                begin
                    #(ACCESS_LEAD_NS + delay);
                    prst_n = 1'b0;
                    abort = 1'b1;
                    #(APB_RESET_NS + hold_ns);
                    prst_n = 1'b1;
                end
            join
            first_completed = completed;
            first_error = read_error;
            if (!completed) begin
                lost_transfers = lost_transfers + 1;
            end
            if (prst_n == 1'b0) begin
                @(posedge prst_n);
            end
            abort = 1'b0;

            // Access in the first cycle after the reset ends
            @(posedge pclk);
            apb_access(1'b0, 12'h100 + 4 * index, 32'd0, read_data, read_error, completed);
            checks = checks + 1;
            if (read_error | ((read_data != expected) & (read_data != expected_old))) begin
                $display("FAIL: after an APB reset the challenge reads %h PSLVERR %b", read_data, read_error);
                errors = errors + 1;
            end
            if (first_completed & !first_error & (write_count != 1)) begin
                $display("FAIL: completed write performed %0d times", write_count);
                errors = errors + 1;
            end
            if (write_count > 1) begin
                $display("FAIL: abandoned write performed %0d times", write_count);
                errors = errors + 1;
            end
            if ((read_data == expected) != (write_count == 1)) begin
                $display("FAIL: challenge value does not match the writes performed");
                errors = errors + 1;
            end
        end
    endtask

    // Release the core reset so that the setup cycle of a write ends at the first or second pclk edge after the release
    // The write is refused when that edge comes before the core logic resumes, and performed exactly once otherwise.
    task first_access_after_core_release;
        input real    rise_delay;
        input integer setup_edge;
        begin
            index = (sweep * 13) % 24;
            expected = 32'd11000 + sweep;
            rst_n = 1'b0;
            #(CORE_RESET_NS + hold_ns);

            // Start the setup cycle at a pclk edge and release the reset after it
            @(posedge pclk);
            setup_end = $realtime + setup_edge * PCLK_PERIOD;
            active_time = 1.0e9;
            write_count = 0;
            perform_count = 0;
            watch_write = 1'b1;
            watch_address = 12'h100 + 4 * index;
            watch_wdata = expected;
            watch_performs = 1'b1;
            fork
                begin
                    if (setup_edge == 2) begin
                        @(posedge pclk);
                    end
                    apb_access(1'b1, watch_address, expected, read_data, read_error, completed);
                end
                begin
                    #(rise_delay);
                    rst_n = 1'b1;
                end
            join
            wait_clk(12);
            watch_performs = 1'b0;

            // Compare the outcome with the edge at which the core resumed
            checks = checks + 1;
            if (!completed) begin
                $display("FAIL: first write after rst_n did not complete");
                errors = errors + 1;
            end else if ((active_time > setup_end - 0.01) & (active_time < setup_end + 0.01)) begin
                $display("apb: core resumed at the setup edge, outcome not compared");
            end else if (active_time < setup_end) begin
                first_performed = first_performed + (setup_edge == 1);
                second_performed = second_performed + (setup_edge == 2);
                if (read_error | (perform_count != 1) | (write_count != 1)) begin
                    $display("FAIL: write with its setup cycle ending %f ns after the core resumed gave PSLVERR %b and %0d performs", setup_end - active_time, read_error, perform_count);
                    errors = errors + 1;
                end
            end else begin
                first_refused = first_refused + 1;
                if (!read_error | (read_data != 32'd0) | (perform_count != 0) | (write_count != 0)) begin
                    $display("FAIL: write with its setup cycle ending %f ns before the core resumed gave PSLVERR %b and %0d performs", active_time - setup_end, read_error, perform_count);
                    errors = errors + 1;
                end
            end
            if ((setup_edge == 2) & (active_time > setup_end)) begin
                $display("FAIL: core resumed after the second pclk edge after rst_n rose");
                errors = errors + 1;
            end
            apb_read(watch_address, (read_error | !completed) ? 32'd0 : expected, 1'b0);
        end
    endtask

    // Reset the APB side at a pclk offset from a transfer, with another access parked on the idle bus
    // The master is reset with the bridge and leaves the bus at once or at the next edge, while the bridge runs on until its reset takes effect.
    task apb_reset_parked;
        input real    cycles;
        input integer access_variant;
        input         drop_now;
        begin
            index = (sweep * 5) % 24;
            expected_old = 32'd6000 + sweep;
            expected = 32'd8000 + sweep;
            apb_write(12'h100 + 4 * index, expected_old, 1'b0);
            apb_write(12'h020, 32'd0, 1'b0);

            // Choose the transfer and the access parked around it
            watch_write = (access_variant % 2) == 0;
            watch_address = 12'h100 + 4 * index;
            watch_wdata = watch_write ? expected : 32'd0;
            case ((access_variant / 2) % 4)
                0: begin
                    parked_write = 1'b1;
                    parked_address = watch_address;
                    parked_wdata = PARKED_MARKER;
                end
                1: begin
                    parked_write = 1'b1;
                    parked_address = 12'h020;
                    parked_wdata = PARKED_MARKER;
                end
                2: begin
                    parked_write = 1'b1;
                    parked_address = 12'h030;
                    parked_wdata = 32'd1;
                end
                default: begin
                    parked_write = ~watch_write;
                    parked_address = 12'h180 + 4 * index;
                    parked_wdata = PARKED_MARKER;
                end
            endcase
            @(posedge pclk);
            pwrite <= parked_write;
            paddr <= parked_address;
            pwdata <= parked_wdata;

            // Run the transfer and the reset from one pclk edge
            write_count = 0;
            go_count = 0;
            perform_count = 0;
            abort = 1'b0;
            completed = 1'b0;
            read_error = 1'b0;
            request_time = 0.0;
            watch_performs = 1'b1;
            fork
                begin
                    repeat (3) @(posedge pclk);
                    if (!abort) begin
                        apb_access(watch_write, watch_address, watch_wdata, read_data, read_error, completed);
                    end
                end
                begin
                    @(posedge pclk);
                    #((cycles + 2.0) * PCLK_PERIOD);
                    prst_n = 1'b0;
                    abort = 1'b1;
                    if (drop_now) begin
                        psel = 1'b0;
                        penable = 1'b0;
                        pwrite = parked_write;
                        paddr = parked_address;
                        pwdata = parked_wdata;
                    end
                    #(APB_RESET_NS + hold_ns);
                    prst_n = 1'b1;
                end
            join
            first_completed = completed;
            first_error = read_error;
            abort = 1'b0;
            repeat (6) @(posedge pclk);
            watch_performs = 1'b0;

            // Check the outcome of the transfer
            checks = checks + 1;
            if (first_completed) begin
                parked_completed = parked_completed + 1;
            end else if (perform_count != 0) begin
                parked_performed = parked_performed + 1;
            end else begin
                parked_dropped = parked_dropped + 1;
            end
            if (perform_count > 1) begin
                $display("FAIL: transfer performed %0d times, reset %0.1f cycles after the setup cycle began", perform_count, cycles);
                errors = errors + 1;
            end
            if (first_completed & (first_error | (perform_count != 1))) begin
                $display("FAIL: completed transfer gave PSLVERR %b after %0d performs, reset %0.1f cycles after the setup cycle began", first_error, perform_count, cycles);
                errors = errors + 1;
            end
            if (first_completed & !watch_write & (read_data != expected_old)) begin
                $display("FAIL: completed read gave %h, expected %h, reset %0.1f cycles after the setup cycle began", read_data, expected_old, cycles);
                errors = errors + 1;
            end
            if (write_count != (watch_write ? perform_count : 0)) begin
                $display("FAIL: %0d challenge writes for %0d performs of a %0s, reset %0.1f cycles after the setup cycle began", write_count, perform_count, watch_write ? "write" : "read", cycles);
                errors = errors + 1;
            end
            if (go_count != 0) begin
                $display("FAIL: the parked TEST_GO write issued a diagnostic, reset %0.1f cycles after the setup cycle began", cycles);
                errors = errors + 1;
            end
            if ((request_time != 0.0) != (perform_count == 1)) begin
                $display("FAIL: request %0s but %0d performs, reset %0.1f cycles after the setup cycle began", (request_time != 0.0) ? "raised" : "not raised", perform_count, cycles);
                errors = errors + 1;
            end

            // Read back what the core holds
            apb_read(watch_address, (watch_write & (perform_count == 1)) ? expected : expected_old, 1'b0);
            apb_read(12'h020, 32'd0, 1'b0);
            check_status(32'd0);

            // Clear the sticky bits, so that one fault does not repeat in every later check
            apb_write(12'h008, 32'h3C, 1'b0);
        end
    endtask

    // Reset the core for two cycles only, below its minimum, and recover a hung transfer with an APB reset
    // A reset this short can pass unseen by the pclk side, so only the rule against a second perform is checked.
    task short_core_reset_during;
        input real delay;
        begin
            index = (sweep * 11) % 24;
            write_count = 0;
            abort = 1'b0;
            fork
                begin
                    #(ACCESS_LEAD_NS);
                    @(posedge pclk);
                    apb_access(1'b1, 12'h100 + 4 * index, 32'd7000 + sweep, read_data, read_error, completed);
                end
                begin
                    #(ACCESS_LEAD_NS + delay);
                    rst_n = 1'b0;
                    #(2 * CLK_PERIOD);
                    rst_n = 1'b1;
                    repeat (150) @(posedge pclk);
                    if (!apb_idle) begin
                        hung_transfers = hung_transfers + 1;
                        prst_n = 1'b0;
                        abort = 1'b1;
                        #(APB_RESET_NS);
                        prst_n = 1'b1;
                    end
                end
            join
            abort = 1'b0;
            wait_clk(40);
            checks = checks + 1;
            if (write_count > 1) begin
                $display("FAIL: write performed %0d times across a short core reset at offset %f", write_count, delay);
                errors = errors + 1;
            end
            read_after_reset(12'h000, ID_VALUE);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        start_seed = seed;
        seed = seed * 7919 + 104729;
        k = $random(seed);
        clk_offset = (($random(seed) & 32'hffff) % 943) / 1000.0;
        pclk_offset = (($random(seed) & 32'hffff) % 5000) / 1000.0;
        errors = 0;
        checks = 0;
        start_count = 0;
        go_count = 0;
        write_count = 0;
        late_count = 0;
        error_completions = 0;
        data_completions = 0;
        lost_transfers = 0;
        post_release = 0;
        hung_transfers = 0;
        perform_count = 0;
        first_refused = 0;
        first_performed = 0;
        second_performed = 0;
        active_time = 0.0;
        setup_end = 0.0;
        parked_completed = 0;
        parked_performed = 0;
        parked_dropped = 0;
        parked_write = 1'b0;
        parked_address = 12'd0;
        parked_wdata = 32'd0;
        watch_performs = 1'b0;
        watch_write = 1'b0;
        watch_address = 12'd0;
        watch_wdata = 32'd0;
        prst_seen = 1'b0;
        after_release = 1'b0;
        release_time = 0.0;
        access_time = 0.0;
        test_cycles = 12;
        hold_ns = 0.0;
        abort = 1'b0;
        core_released = 1'b0;
        apb_idle = 1'b1;
        set_on_perform = 1'b0;
        scan_en = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = 12'd0;
        pwdata = 32'd0;
        rows_accepted = 25'd0;
        result_done = 1'b0;
        rst_n = 1'b0;
        prst_n = 1'b0;
        $display("apb: clk phase %f ns, pclk phase %f ns, seed %0d", clk_offset, pclk_offset, start_seed);
        #(CORE_RESET_NS + 1.0);
        rst_n = 1'b1;
        prst_n = 1'b1;
        #20;

        register_outcomes;

        // Core reset alone in every phase of a transfer
        $display("apb: core reset swept across a transfer");
        for (sweep = 0; sweep < 280; sweep = sweep + 1) begin
            offset = -32.0 + sweep * 0.3;
            hold_ns = (($random(seed) & 32'hffff) % 1000) / 1000.0;
            kind = sweep % 4;
            core_reset_during(offset, kind);
        end
        $display("apb: %0d transfers refused and %0d completed across core resets, %0d of them begun after the reset", error_completions, data_completions, post_release);
        if ((error_completions == 0) | (data_completions == 0)) begin
            $display("FAIL: the sweep did not reach both outcomes");
            errors = errors + 1;
        end

        // First access after a core reset, at every release phase
        $display("apb: first write after a core reset, setup cycle ending at the first or second pclk edge");
        for (sweep = 0; sweep < 100; sweep = sweep + 1) begin
            hold_ns = (($random(seed) & 32'hffff) % 1000) / 1000.0;
            first_access_after_core_release(0.05 + (sweep % 50) * 0.099, 1 + sweep / 50);
        end
        $display("apb: %0d refused and %0d performed at the first edge, %0d of 50 performed at the second", first_refused, first_performed, second_performed);
        if ((first_refused == 0) | (first_performed == 0) | (second_performed != 50)) begin
            $display("FAIL: the release sweep did not give both outcomes at the first edge and performs at the second");
            errors = errors + 1;
        end

        // Core reset shorter than its minimum, for the rule against a second perform
        $display("apb: two-cycle core resets swept across a transfer");
        for (sweep = 0; sweep < 80; sweep = sweep + 1) begin
            short_core_reset_during(sweep * 0.41);
        end
        $display("apb: %0d transfers hung by resets too short for the pclk side, recovered by APB resets", hung_transfers);
        apb_write(12'h008, 32'h3C, 1'b0);

        // APB reset alone in every phase of a transfer, with an instance running
        $display("apb: APB reset swept across a transfer");
        for (sweep = 0; sweep < 120; sweep = sweep + 1) begin
            offset = -2.0 + sweep * 0.37;
            hold_ns = (($random(seed) & 32'hffff) % 1000) / 1000.0;
            apb_reset_during(offset);
        end
        $display("apb: %0d of 120 transfers abandoned by APB resets", lost_transfers);
        check_status(32'd0);

        // APB reset at every pclk offset of a transfer, another access parked on the idle bus
        $display("apb: APB reset at every pclk offset of a transfer, with another access parked on the idle bus");
        sweep = 0;
        for (offset = -2.0; offset < 13.0; offset = offset + 1.0) begin
            for (phase = 0; phase < 4; phase = phase + 1) begin
                for (variant = 0; variant < 8; variant = variant + 1) begin
                    hold_ns = (($random(seed) & 32'hffff) % 1000) / 1000.0;
                    apb_reset_parked(offset + 0.1 + 0.2 * phase, variant, phase % 2);
                    sweep = sweep + 1;
                end
            end
        end
        parked_address = 12'd0;
        parked_write = 1'b0;
        parked_wdata = 32'd0;
        $display("apb: %0d transfers completed, %0d performed but abandoned, %0d dropped across APB resets", parked_completed, parked_performed, parked_dropped);
        if ((parked_completed == 0) | (parked_performed == 0) | (parked_dropped == 0)) begin
            $display("FAIL: the parked sweep did not reach every outcome");
            errors = errors + 1;
        end

        // Keep an instance running through APB resets
        $display("apb: instance across APB resets");
        apb_write(12'h00C, 32'h04, 1'b0);
        apb_write(12'h004, 32'd1, 1'b0);
        for (sweep = 0; sweep < 10; sweep = sweep + 1) begin
            fork
                begin
                    #(ACCESS_LEAD_NS);
                    @(posedge pclk);
                    apb_access(1'b0, 12'h008, 32'd0, read_data, read_error, completed);
                end
                begin
                    #(ACCESS_LEAD_NS + sweep * 2.3);
                    prst_n = 1'b0;
                    abort = 1'b1;
                    #(APB_RESET_NS);
                    prst_n = 1'b1;
                end
            join
            abort = 1'b0;
            check_status(32'h01);
        end
        finish_instance;
        check_irq(1'b1);
        @(negedge pclk);
        prst_n = 1'b0;
        #(APB_RESET_NS);
        prst_n = 1'b1;
        repeat (3) @(posedge pclk);
        check_irq(1'b1);
        check_status(32'h04);
        apb_write(12'h008, 32'h04, 1'b0);
        check_irq(1'b0);
        apb_write(12'h00C, 32'h00, 1'b0);

        // Both resets together
        $display("apb: both resets together");
        for (sweep = 0; sweep < 40; sweep = sweep + 1) begin
            offset = sweep * 0.9;
            fork
                begin
                    #(ACCESS_LEAD_NS);
                    @(posedge pclk);
                    apb_access(1'b1, 12'h010, 32'd20, read_data, read_error, completed);
                end
                begin
                    #(ACCESS_LEAD_NS + offset);
                    rst_n = 1'b0;
                    prst_n = 1'b0;
                    abort = 1'b1;
                    #(CORE_RESET_NS);
                    rst_n = 1'b1;
                    prst_n = 1'b1;
                end
            join
            abort = 1'b0;
            read_after_reset(12'h010, 32'd8);
        end

        if (errors == 0) begin
            $display("apb: %0d checks, PASS", checks);
        end else begin
            $display("apb: FAIL with %0d errors in %0d checks", errors, checks);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #2000000;
        $display("apb: FAIL on the watchdog");
        $finish;
    end

endmodule
