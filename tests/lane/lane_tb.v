// Multiply-add lane testbench

`timescale 1ns / 1ps

module lane_tb;

    localparam CASE_LIMIT = 16384;
    localparam LATENCY = 10;
    localparam [127:0] END_MARK = {128{1'b1}};

    reg        clk;
    reg        rst;
    reg        scan_en;
    reg        in_valid;
    reg [30:0] in_a;
    reg [30:0] in_b;
    reg [30:0] in_c;
    wire       out_valid;
    wire [30:0] out_result;

    ppu_mac_lane dut (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_valid   (in_valid),
        .in_a       (in_a),
        .in_b       (in_b),
        .in_c       (in_c),
        .out_valid  (out_valid),
        .out_result (out_result)
    );

    // Clock
    initial clk = 1'b0;
    always #5 clk = ~clk;

    // Vectors and issue history
    reg [127:0]     vectors [0:CASE_LIMIT-1];
    reg [8*256-1:0] vector_path;
    integer         case_count;

    reg             history_valid [0:15];
    reg [30:0]      history_expected [0:15];
    integer         history_case [0:15];

    integer cycle;
    integer issued;
    integer dropped;
    integer checked;
    integer errors;
    integer checking;
    integer seed;
    integer index;
    integer gap;
    integer slot;

    task report_error;
        input [8*48-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("lane_tb: ERROR cycle %0d: %0s (out_valid %b, out_result %h, expected valid %b, result %h, case %0d)", cycle, message, out_valid, out_result, history_valid[slot], history_expected[slot], history_case[slot]);
        end
    endtask

    // Advance one cycle: check the lane output, then drive the inputs
    task step;
        input         valid;
        input         reset;
        input [127:0] vector;
        input [31:0]  case_id;
        integer k;
        begin
            @(negedge clk);
            cycle = cycle + 1;

            // Compare against the operation presented LATENCY cycles ago
            slot = (cycle - LATENCY) % 16;
            if (checking) begin
                if (out_valid !== history_valid[slot])
                    report_error("out_valid does not match the issue history");
                else if (history_valid[slot] && out_result !== history_expected[slot])
                    report_error("wrong result");
                else if (history_valid[slot])
                    checked = checked + 1;
            end

            // Drop everything in flight when a reset is driven
            if (reset) begin
                for (k = 0; k < 16; k = k + 1) begin
                    if (history_valid[k] && ((cycle - k) % 16) < LATENCY && ((cycle - k) % 16) != 0)
                        dropped = dropped + 1;
                    history_valid[k] = 1'b0;
                end
                if (valid)
                    dropped = dropped + 1;
            end

            rst = reset;
            in_valid = valid;
            in_a = vector[126:96];
            in_b = vector[94:64];
            in_c = vector[62:32];

            slot = cycle % 16;
            history_valid[slot] = valid && !reset;
            history_expected[slot] = vector[30:0];
            history_case[slot] = case_id;
            if (valid)
                issued = issued + 1;
        end
    endtask

    // Idle cycle with random operands that must not reach the output
    task idle;
        begin
            step(1'b0, 1'b0, {1'b0, $random(seed), $random(seed), $random(seed), 31'd0}, 32'hffffffff);
        end
    endtask

    initial begin
        rst = 1'b1;
        scan_en = 1'b0;
        in_valid = 1'b0;
        in_a = 31'd0;
        in_b = 31'd0;
        in_c = 31'd0;
        cycle = 16;
        issued = 0;
        dropped = 0;
        checked = 0;
        errors = 0;
        checking = 0;
        seed = 1331;
        for (index = 0; index < 16; index = index + 1)
            history_valid[index] = 1'b0;

        // Load the vectors, stopping at the first unwritten entry
        if (!$value$plusargs("vectors=%s", vector_path))
            vector_path = "tests/cases/lane_vectors.hex";
        for (index = 0; index < CASE_LIMIT; index = index + 1)
            vectors[index] = END_MARK;
        $readmemh(vector_path, vectors);
        case_count = 0;
        while (case_count < CASE_LIMIT && vectors[case_count] !== END_MARK)
            case_count = case_count + 1;
        $display("lane_tb: %0d cases loaded from %0s", case_count, vector_path);
        if (case_count < 112) begin
            $display("lane_tb: ERROR the reset phase needs at least 112 cases");
            $display("LANE FAIL");
            $finish;
        end

        // Reset
        for (index = 0; index < 4; index = index + 1)
            step(1'b0, 1'b1, 128'd0, 32'hffffffff);
        checking = 1;
        for (index = 0; index < 12; index = index + 1)
            idle;

        // Issue every case back to back
        $display("lane_tb: back-to-back issue of %0d cases", case_count);
        for (index = 0; index < case_count; index = index + 1)
            step(1'b1, 1'b0, vectors[index], index);
        for (index = 0; index < 12; index = index + 1)
            idle;
        $display("lane_tb: %0d results checked, %0d errors", checked, errors);

        // Issue every case with gaps, some long enough to empty the lane
        $display("lane_tb: issue with gaps");
        for (index = 0; index < case_count; index = index + 1) begin
            gap = $random(seed) & 15;
            if (gap >= 11 && ($random(seed) & 7) != 0)
                gap = gap & 3;
            while (gap > 0) begin
                idle;
                gap = gap - 1;
            end
            step(1'b1, 1'b0, vectors[index], index);
        end
        for (index = 0; index < 12; index = index + 1)
            idle;
        $display("lane_tb: %0d results checked, %0d errors", checked, errors);

        // Reset in mid-traffic, then issue in the first cycle after it
        $display("lane_tb: reset in mid-traffic");
        for (gap = 1; gap <= LATENCY + 1; gap = gap + 1) begin
            for (index = 0; index < gap; index = index + 1)
                step(1'b1, 1'b0, vectors[index], index);
            step(1'b1, 1'b1, vectors[gap], gap);
            for (index = 0; index < 12; index = index + 1)
                step(1'b1, 1'b0, vectors[100 + index], 100 + index);
            for (index = 0; index < 12; index = index + 1)
                idle;
        end
        $display("lane_tb: %0d results checked, %0d dropped by reset, %0d errors", checked, dropped, errors);

        // Hold the clock gate open with scan_en
        $display("lane_tb: scan_en held high");
        scan_en = 1'b1;
        for (index = 0; index < 500 && index < case_count; index = index + 1) begin
            if ($random(seed) & 1)
                idle;
            step(1'b1, 1'b0, vectors[index], index);
        end
        for (index = 0; index < 12; index = index + 1)
            idle;
        scan_en = 1'b0;
        for (index = 0; index < 12; index = index + 1)
            idle;

        // Every issued operation must have been checked or dropped by a reset
        $display("lane_tb: %0d issued, %0d results checked, %0d dropped by reset, %0d errors", issued, checked, dropped, errors);
        if (checked + dropped != issued) begin
            $display("lane_tb: ERROR %0d operations unaccounted for", issued - checked - dropped);
            errors = errors + 1;
        end
        if (errors == 0)
            $display("LANE PASS");
        else
            $display("LANE FAIL");
        $finish;
    end

endmodule
