// Row ingress and row buffer unit testbench

`timescale 1ns / 1fs

module rows_tb;

    reg          clk;
    reg          rst_n;
    wire         rst;
    wire         port_rst;
    reg          scan_en;
    reg          start;
    reg  [4:0]   log_rows;
    reg          row_valid;
    wire         row_ready;
    reg  [255:0] row_data;
    wire         write_valid;
    wire [247:0] write_columns;
    wire         write_ready;
    wire [24:0]  rows_accepted;
    wire         range_error;
    wire         row_avail;
    wire [247:0] row_columns;
    wire         row_take;

    integer seed;
    integer start_seed;
    integer errors;
    integer cycle;
    integer instance_number;
    integer rows;
    integer sent;
    integer taken;
    integer valid_percent;
    integer free_percent;
    integer corrupt;
    integer range_expected;
    integer range_seen;
    integer last_accept_cycle;
    integer last_take_cycle;
    integer max_take_gap;
    integer first_gap_row;
    integer accept_gap_rows;
    integer phase;
    reg          slot_free;
    reg          window_closed;
    reg          abandoned;

    ppu_reset_sync u_reset (
        .clk      (clk),
        .reset_n  (rst_n),
        .port_rst (port_rst),
        .rst      (rst)
    );

    ppu_row_ingress u_ingress (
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
        .range_error   (range_error)
    );

    ppu_row_buffer u_buffer (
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

    // Run the core clock
    initial begin
        clk = 1'b0;
        forever #0.4715 clk = ~clk;
    end

    // Column j of row k of an instance; every 37th row has one column at or above p
    function [30:0] column_value;
        input integer s;
        input integer k;
        input integer j;
        reg [63:0] mix;
        begin
            mix = (s * 64'd2654435761 + k * 64'd40503 + j * 64'd97 + 64'd11) * 64'd6364136223846793005;
            column_value = mix[61:31] % 31'h78000001;
            if ((k % 37 == 5) & (j == k % 8)) begin
                column_value = 31'h78000001 + mix[40:31];
            end
        end
    endfunction

    function [255:0] row_value;
        input integer s;
        input integer k;
        integer j;
        begin
            for (j = 0; j < 8; j = j + 1) begin
                row_value[32*j +: 32] = {j[0] ^ k[0], column_value(s, k, j)};
            end
        end
    endfunction

    function [247:0] columns_value;
        input integer s;
        input integer k;
        integer j;
        begin
            for (j = 0; j < 8; j = j + 1) begin
                columns_value[31*j +: 31] = column_value(s, k, j);
            end
        end
    endfunction

    // Issue rows at phase 0 like the gate evaluator
    assign row_take = (phase == 0) & row_avail & slot_free;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst) begin
            phase <= 0;
        end else begin
            phase <= (phase + 1) % 3;
        end
        slot_free <= (($random(seed) & 32'h7fffffff) % 100) < free_percent;
    end

    // Check each issued row against its expected columns
    always @(posedge clk) begin
        if (!rst & !abandoned & row_take) begin
            if (row_columns != columns_value(instance_number, taken)) begin
                $display("FAIL: instance %0d row %0d read back wrong", instance_number, taken);
                errors = errors + 1;
            end
            if ((taken > 0) & (cycle - last_take_cycle > max_take_gap)) begin
                max_take_gap = cycle - last_take_cycle;
                first_gap_row = taken;
            end
            last_take_cycle = cycle;
            taken = taken + 1;
            if (taken > rows) begin
                $display("FAIL: more rows issued than accepted");
                errors = errors + 1;
            end
        end
        if (!rst & range_error) begin
            range_seen = range_seen + 1;
        end
    end

    // Drive the row stream and check the accept window
    always @(posedge clk) begin
        if (rst & row_ready) begin
            $display("FAIL: row_ready high while the core is in reset at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (!rst & row_ready & (sent >= rows) & (rows > 0)) begin
            $display("FAIL: row_ready high after row N at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (!rst & !abandoned & row_valid & row_ready) begin
            if (window_closed | (sent >= rows)) begin
                $display("FAIL: row accepted outside the window at cycle %0d", cycle);
                errors = errors + 1;
            end
            if ((sent > 0) & (sent < 512) & (cycle != last_accept_cycle + 1)) begin
                accept_gap_rows = accept_gap_rows + 1;
            end
            if (sent % 37 == 5) begin
                range_expected = range_expected + 1;
            end
            last_accept_cycle = cycle;
            sent = sent + 1;
        end
    end

    always @(negedge clk) begin
        if (!rst & !window_closed & (sent < rows)) begin
            row_valid <= (($random(seed) & 32'h7fffffff) % 100) < valid_percent;
            row_data <= row_value(instance_number, sent);
            if ((corrupt != 0) & (instance_number == 1) & (sent == 300)) begin
                row_data[100] <= ~row_data[100];
            end
        end else begin
            row_valid <= 1'b1;
            row_data <= row_value(instance_number, sent);
        end
    end

    // Run one instance from START to its last issued row
    task run_instance;
        input integer log_size;
        begin
            rows = 1 << log_size;
            sent = 0;
            taken = 0;
            range_expected = 0;
            range_seen = 0;
            max_take_gap = 0;
            first_gap_row = 0;
            accept_gap_rows = 0;
            log_rows <= log_size;
            window_closed = 1'b1;
            repeat (20) @(posedge clk);
            if (sent != 0) begin
                $display("FAIL: rows accepted before START");
                errors = errors + 1;
            end
            start <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            window_closed = 1'b0;
            while (taken < rows) begin
                @(posedge clk);
                if (cycle > 200000000) begin
                    $display("FAIL: instance hung");
                    $finish;
                end
            end
            repeat (30) @(posedge clk);
            window_closed = 1'b1;
            #0.1;
            if (sent != rows) begin
                $display("FAIL: %0d rows accepted for N = %0d", sent, rows);
                errors = errors + 1;
            end
            if (rows_accepted != rows) begin
                $display("FAIL: rows_accepted is %0d for N = %0d", rows_accepted, rows);
                errors = errors + 1;
            end
            if (range_seen != range_expected) begin
                $display("FAIL: %0d range errors flagged, %0d expected", range_seen, range_expected);
                errors = errors + 1;
            end
            if (row_avail) begin
                $display("FAIL: row_avail high after the last row");
                errors = errors + 1;
            end
            $display("rows: instance %0d, N = %0d, largest issue gap %0d cycles (row %0d), accept gaps in the first 512 rows %0d", instance_number, rows, max_take_gap, first_gap_row, accept_gap_rows);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        start_seed = seed;
        if (!$value$plusargs("corrupt=%d", corrupt)) begin
            corrupt = 0;
        end
        errors = 0;
        cycle = 0;
        phase = 0;
        instance_number = 0;
        rows = 0;
        sent = 0;
        taken = 0;
        window_closed = 1'b1;
        abandoned = 1'b0;
        scan_en = 1'b0;
        start = 1'b0;
        log_rows = 5'd8;
        row_valid = 1'b0;
        row_data = 256'd0;
        slot_free = 1'b1;
        valid_percent = 100;
        free_percent = 100;
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        // Stream at full rate and check both rates
        $display("rows: full rate, seed %0d", start_seed);
        instance_number = 1;
        run_instance(10);
        if (max_take_gap != 3) begin
            $display("FAIL: rows issued every %0d cycles at worst, 3 expected", max_take_gap);
            errors = errors + 1;
        end
        if (accept_gap_rows != 0) begin
            $display("FAIL: %0d gaps while both banks filled", accept_gap_rows);
            errors = errors + 1;
        end

        // Stream with random gaps on both sides
        $display("rows: random row_valid and issue stalls");
        instance_number = 2;
        valid_percent = 60;
        free_percent = 70;
        run_instance(9);
        instance_number = 3;
        valid_percent = 95;
        free_percent = 90;
        run_instance(8);

        // Reset in mid-stream, then run again
        $display("rows: reset in mid-stream");
        instance_number = 4;
        rows = 512;
        sent = 0;
        taken = 0;
        log_rows <= 5'd9;
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        window_closed = 1'b0;
        repeat (400) @(posedge clk);
        rst_n <= 1'b0;
        abandoned = 1'b1;
        repeat (5) @(posedge clk);
        #0.1;
        if (row_ready | row_avail | !rst) begin
            $display("FAIL: row_ready or row_avail high in reset");
            errors = errors + 1;
        end
        repeat (27) @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);
        abandoned = 1'b0;
        instance_number = 5;
        valid_percent = 100;
        free_percent = 100;
        run_instance(8);

        if (errors == 0) begin
            $display("rows: PASS");
        end else begin
            $display("rows: FAIL with %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #100000;
        $display("rows: FAIL on the watchdog");
        $finish;
    end

endmodule
