// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

    localparam real CLK_PERIOD = 0.943;
    localparam real PCLK_PERIOD = 5.0;
    localparam real PCLK_PHASE = 1.37;
    localparam ROWS = 256;
    localparam COEFFICIENTS = 9;
    localparam LOG_ROWS = 8;
    localparam CORE_RESET_CLK = 32;
    localparam CORE_RESET_PCLK = 5;
    localparam APB_RESET_CLK = 8;
    localparam APB_RESET_PCLK = 5;
    localparam RESET_TAKES_EFFECT = 4;

    reg          clk;
    reg          pclk;
    reg          rst_n;
    reg          prst_n;
    reg  [7:0]   scan_in;
    wire [7:0]   scan_out;
    reg          row_valid;
    wire         row_ready;
    reg  [255:0] row_data;
    wire         res_valid;
    reg          res_ready;
    wire [31:0]  res_data;
    wire         res_last;
    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    reg  [11:0]  apb_paddr;
    reg  [31:0]  apb_pwdata;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;

    bosham_ppu dut (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (rst_n),
        .prst_n      (prst_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .row_valid   (row_valid),
        .row_ready   (row_ready),
        .row_data    (row_data),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .res_last    (res_last),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq)
    );

    // Case data
    reg [255:0] rows [0:ROWS-1];
    reg [31:0]  challenges [0:47];
    reg [31:0]  expected [0:COEFFICIENTS-1];

    integer clk_edges;
    integer pclk_edges;
    integer unknowns;
    integer mismatches;
    integer rows_taken;
    integer results_taken;
    integer t;
    reg     core_first;
    real    core_reset_length;
    real    apb_reset_length;
    reg [31:0] read_data;
    reg        read_error;

    // Run the clocks from time zero
    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        #(PCLK_PHASE);
        forever #(PCLK_PERIOD / 2) pclk = ~pclk;
    end

    initial begin
        clk_edges = 0;
        pclk_edges = 0;
    end

    always @(posedge clk) begin
        clk_edges <= clk_edges + 1;
    end

    always @(posedge pclk) begin
        pclk_edges <= pclk_edges + 1;
    end

    // Report an unknown output
    localparam OUTPUTS = 9;
    reg [8*12-1:0] output_name [0:OUTPUTS-1];
    integer unknown_count [0:OUTPUTS-1];
    real    unknown_first [0:OUTPUTS-1];
    real    unknown_last [0:OUTPUTS-1];
    integer output_index;

    initial begin
        output_name[0] = "row_ready";
        output_name[1] = "res_valid";
        output_name[2] = "res_last";
        output_name[3] = "res_data";
        output_name[4] = "scan_out";
        output_name[5] = "apb_pready";
        output_name[6] = "apb_pslverr";
        output_name[7] = "apb_prdata";
        output_name[8] = "irq";
        for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
            unknown_count[output_index] = 0;
        end
    end

    task report_unknown(input integer index, input string value);
        begin
            if (unknowns < 10) begin
                $display("four_state: %0s is %s at %0.3f ns (clk edge %0d, pclk edge %0d)", output_name[index], value,
                         $realtime, clk_edges, pclk_edges);
            end
            if (unknown_count[index] == 0) begin
                unknown_first[index] = $realtime;
            end
            unknown_count[index] = unknown_count[index] + 1;
            unknown_last[index] = $realtime;
            unknowns = unknowns + 1;
        end
    endtask

    // Check the clk outputs from the edge at which the core reset takes effect
    always @(negedge clk) begin
        if (clk_edges >= RESET_TAKES_EFFECT) begin
            if ($isunknown(row_ready)) report_unknown(0, $sformatf("%b", row_ready));
            if ($isunknown(res_valid)) report_unknown(1, $sformatf("%b", res_valid));
            if ($isunknown(res_last)) report_unknown(2, $sformatf("%b", res_last));
            if ($isunknown(res_data)) report_unknown(3, $sformatf("%b", res_data));
            if ($isunknown(scan_out)) report_unknown(4, $sformatf("%b", scan_out));
        end
    end

    // Check the pclk outputs from the edge at which the APB reset takes effect
    always @(negedge pclk) begin
        if (pclk_edges >= RESET_TAKES_EFFECT) begin
            if ($isunknown(apb_pready)) report_unknown(5, $sformatf("%b", apb_pready));
            if ($isunknown(apb_pslverr)) report_unknown(6, $sformatf("%b", apb_pslverr));
            if ($isunknown(apb_prdata)) report_unknown(7, $sformatf("%b", apb_prdata));
            if ($isunknown(irq)) report_unknown(8, $sformatf("%b", irq));
        end
    end

    // Count row and result transfers
    always @(posedge clk) begin
        if (row_valid === 1'b1 && row_ready === 1'b1) begin
            rows_taken <= rows_taken + 1;
        end
        if (res_valid === 1'b1 && res_ready === 1'b1) begin
            if (results_taken < COEFFICIENTS && res_data !== expected[results_taken]) begin
                $display("four_state: result %0d is %h, expected %h", results_taken, res_data, expected[results_taken]);
                mismatches = mismatches + 1;
            end
            if (res_last !== (results_taken == COEFFICIENTS - 1)) begin
                $display("four_state: res_last is %b with result %0d", res_last, results_taken);
                mismatches = mismatches + 1;
            end
            results_taken <= results_taken + 1;
        end
    end

    // Perform one APB access
    // Inputs change at the falling pclk edge and hold X outside an access.
    task apb_access(input write, input [11:0] address, input [31:0] data);
        integer waited;
        begin
            @(negedge pclk);
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = write ? data : 32'bx;
            @(negedge pclk);
            apb_penable = 1'b1;
            waited = 0;
            while (apb_pready !== 1'b1 && waited < 50) begin
                @(negedge pclk);
                waited = waited + 1;
            end
            read_data = apb_prdata;
            read_error = apb_pslverr;
            if (waited >= 50) begin
                $display("four_state: APB access to %h never completed", address);
                mismatches = mismatches + 1;
            end
            @(negedge pclk);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite = 1'bx;
            apb_paddr = 12'bx;
            apb_pwdata = 32'bx;
        end
    endtask

    task apb_write(input [11:0] address, input [31:0] data);
        begin
            apb_access(1'b1, address, data);
            if (read_error !== 1'b0) begin
                $display("four_state: write of %h to %h completed with PSLVERR %b", data, address, read_error);
                mismatches = mismatches + 1;
            end
        end
    endtask

    task apb_check(input [11:0] address, input [31:0] value);
        begin
            apb_access(1'b0, address, 32'd0);
            if (read_error !== 1'b0 || read_data !== value) begin
                $display("four_state: read of %h gave %h with PSLVERR %b, expected %h", address, read_data, read_error,
                         value);
                mismatches = mismatches + 1;
            end
        end
    endtask

    initial begin
        $readmemh("tests/cases/n8_canonical.rows.hex", rows);
        $readmemh("tests/cases/n8_canonical.challenges.hex", challenges);
        $readmemh("tests/cases/n8_canonical.expected.hex", expected);
        core_first = $test$plusargs("core_first");
        unknowns = 0;
        mismatches = 0;
        rows_taken = 0;
        results_taken = 0;

        // Start from X with both resets low
        rst_n = 1'b0;
        prst_n = 1'b0;
        scan_in = 8'bx;
        row_valid = 1'b0;
        row_data = 256'bx;
        res_ready = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'bx;
        apb_paddr = 12'bx;
        apb_pwdata = 32'bx;

        // Release each reset after its minimum
        // Each minimum is the longer of its clk and pclk counts. The later reset in the core-first run is
        // released a few pclk cycles after the core.
        core_reset_length = CORE_RESET_CLK * CLK_PERIOD;
        if (CORE_RESET_PCLK * PCLK_PERIOD > core_reset_length) begin
            core_reset_length = CORE_RESET_PCLK * PCLK_PERIOD;
        end
        apb_reset_length = APB_RESET_CLK * CLK_PERIOD;
        if (APB_RESET_PCLK * PCLK_PERIOD > apb_reset_length) begin
            apb_reset_length = APB_RESET_PCLK * PCLK_PERIOD;
        end
        if (core_first) begin
            apb_reset_length = core_reset_length + 4 * PCLK_PERIOD;
        end
        $display("four_state: both resets low from time zero, rst_n for %0.3f ns, prst_n for %0.3f ns",
                 core_reset_length, apb_reset_length);
        fork
            begin
                #(apb_reset_length) prst_n = 1'b1;
                $display("four_state: prst_n released at %0.3f ns after %0d pclk and %0d clk edges", $realtime,
                         pclk_edges, clk_edges);
            end
            begin
                #(core_reset_length) rst_n = 1'b1;
                $display("four_state: rst_n released at %0.3f ns after %0d clk and %0d pclk edges", $realtime,
                         clk_edges, pclk_edges);
            end
        join

        // Set up an instance
        repeat (8) @(posedge pclk);
        apb_check(12'h000, 32'h0020_0A04);
        apb_check(12'h008, 32'h0000_0000);
        apb_write(12'h010, LOG_ROWS);
        for (t = 0; t < LOG_ROWS; t = t + 1) begin
            apb_write(12'h100 + 4 * t, challenges[t]);
            apb_write(12'h180 + 4 * t, challenges[24 + t]);
        end
        apb_write(12'h00C, 32'h0000_0004);
        apb_write(12'h004, 32'h0000_0001);
        $display("four_state: instance started at clk edge %0d", clk_edges);

        // Send the rows and take the results
        // res_ready is low for a stretch to hold a word in the output register.
        fork
            begin
                while (rows_taken < ROWS && clk_edges < 20000) begin
                    @(negedge clk);
                    row_valid = rows_taken < ROWS;
                    row_data = rows_taken < ROWS ? rows[rows_taken] : 256'bx;
                end
                @(negedge clk);
                row_valid = 1'b0;
                row_data = 256'bx;
            end
            begin
                while (results_taken < COEFFICIENTS && clk_edges < 20000) begin
                    @(negedge clk);
                    res_ready = !(results_taken == 2 && res_valid === 1'b1 && (clk_edges % 16) < 12);
                end
                @(negedge clk);
                res_ready = 1'b0;
            end
        join
        $display("four_state: %0d rows taken, %0d results taken by clk edge %0d", rows_taken, results_taken, clk_edges);

        // Clear DONE and watch irq fall
        t = 0;
        while (irq !== 1'b1 && t < 20) begin
            @(posedge pclk);
            t = t + 1;
        end
        if (irq !== 1'b1) begin
            $display("four_state: irq did not rise after DONE");
            mismatches = mismatches + 1;
        end
        apb_check(12'h008, 32'h0000_0004);
        apb_write(12'h008, 32'h0000_0004);
        apb_check(12'h008, 32'h0000_0000);
        repeat (2) @(posedge pclk);
        if (irq !== 1'b0) begin
            $display("four_state: irq is %b after DONE was cleared", irq);
            mismatches = mismatches + 1;
        end

        // Idle, then report
        repeat (300) @(posedge clk);
        if (rows_taken != ROWS || results_taken != COEFFICIENTS) begin
            mismatches = mismatches + 1;
        end
        for (t = 0; t < OUTPUTS; t = t + 1) begin
            if (unknown_count[t] != 0) begin
                $display("four_state: %0s unknown in %0d samples, from %0.3f to %0.3f ns", output_name[t],
                         unknown_count[t], unknown_first[t], unknown_last[t]);
            end
        end
        $display("four_state: %0d clk and %0d pclk edges checked, %0d unknown outputs, %0d functional mismatches",
                 clk_edges - RESET_TAKES_EFFECT, pclk_edges - RESET_TAKES_EFFECT, unknowns, mismatches);
        if (unknowns != 0 || mismatches != 0) begin
            $display("four_state: FAIL");
            $fatal(1);
        end
        $display("four_state: PASS");
        $finish;
    end

endmodule
