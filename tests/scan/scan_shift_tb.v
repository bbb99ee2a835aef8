// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam PERIOD = 10.0;
    localparam BITS = 160;

    reg          clk;
    reg          pclk;
    reg  [7:0]   scan_in;
    wire [7:0]   scan_out;
    wire         row_ready;
    wire         res_valid;
    wire [31:0]  res_data;
    wire         res_last;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;

    bosham_ppu dut (
        .clk         (clk),
        .pclk        (pclk),
        .rst_n       (1'b1),
        .prst_n      (1'b1),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .row_valid   (1'b0),
        .row_ready   (row_ready),
        .row_data    (256'd0),
        .res_valid   (res_valid),
        .res_ready   (1'b0),
        .res_data    (res_data),
        .res_last    (res_last),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq)
    );

    // Chain table from the netlist trace
    integer length [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    reg [BITS-1:0] pattern [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer early [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer longest;
    integer skew_ps;
    integer k;
    integer t;
    integer step;
    integer file;
    integer fields;
    integer chain;
    integer latches;
    integer failed;
    reg [8*64-1:0] chain_file;
    reg [8*32-1:0] end_port;
    reg [31:0] lfsr;
    reg expected;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file)) begin
            chain_file = "chains.txt";
        end
        file = $fopen(chain_file, "r");
        if (file == 0) begin
            $display("scan_shift: FAIL cannot open %0s", chain_file);
            $fatal(1);
        end
        longest = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            fields = $fscanf(file, "%d %d %d %d %s\n", chain, length[k], inverted[k], latches, end_port);
            if (fields != 5 || chain != k) begin
                $display("scan_shift: FAIL chain table line %0d unreadable", k);
                $fatal(1);
            end
            if (length[k] > longest) begin
                longest = length[k];
            end
        end
        $fclose(file);
    end

    // Build a pattern for each chain
    // Each starts with fixed runs and single bits, then a 32-bit LFSR seeded by the chain number.
    initial begin
        for (k = 0; k < CHAINS; k = k + 1) begin
            pattern[k][15:0] = 16'b0011_1101_0000_1010 ^ {16{k[0]}};
            lfsr = 32'hACE1_0000 | (k + 1);
            for (t = 16; t < BITS; t = t + 1) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[k][t] = lfsr[0];
            end
        end
    end

    // Run both clocks at 100 MHz
    // clk lags pclk by a fraction of the period, so that a pclk flop feeding a clk flop without a lockup latch
    // would lose a bit here.
    initial begin
        if (!$value$plusargs("skew_ps=%d", skew_ps)) begin
            skew_ps = 2000;
        end
        pclk = 1'b0;
        clk = 1'b0;
        #(PERIOD / 2);
        forever begin
            pclk = 1'b1;
            #(skew_ps / 1000.0) clk = 1'b1;
            #(PERIOD / 2 - skew_ps / 1000.0) pclk = 1'b0;
            #(skew_ps / 1000.0) clk = 1'b0;
            #(PERIOD / 2 - skew_ps / 1000.0);
        end
    end

    // Shift and compare
    // Between rising edges the output of chain k shows the bit that entered length[k] edges before.
    initial begin
        scan_in = 8'd0;
        failed = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            errors[k] = 0;
            early[k] = 0;
            checked[k] = 0;
        end
        #(PERIOD / 4);
        $display("scan_shift: shifting %0d bits through %0d chains, longest %0d, clk %0d ps after pclk",
                 BITS, CHAINS, longest, skew_ps);
        for (step = 0; step < longest + BITS; step = step + 1) begin
            for (k = 0; k < CHAINS; k = k + 1) begin
                t = step - length[k];
                if (t >= 0 && t < BITS) begin
                    expected = pattern[k][t] ^ inverted[k][0];
                    checked[k] = checked[k] + 1;
                    if (scan_out[k] !== expected) begin
                        if (errors[k] < 4) begin
                            $display("scan_shift: chain %0d bit %0d at edge %0d is %b, expected %b",
                                     k, t, step, scan_out[k], expected);
                        end
                        errors[k] = errors[k] + 1;
                    end
                end else if (t == -1 && scan_out[k] !== 1'bx) begin
                    early[k] = 1;
                end
            end
            for (k = 0; k < CHAINS; k = k + 1) begin
                scan_in[k] = step < BITS ? pattern[k][step] : 1'b0;
            end
            if (step % 500 == 0) begin
                $display("scan_shift: edge %0d", step);
            end
            #(PERIOD);
        end

        // Report each chain
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (errors[k] != 0 || early[k] != 0 || checked[k] != BITS || length[k] == 0) begin
                failed = failed + 1;
                $display("scan_shift: chain %0d, %0d flops, FAIL (%0d of %0d bits wrong%0s)", k, length[k],
                         errors[k], checked[k], early[k] ? ", known a cycle early" : "");
            end else begin
                $display("scan_shift: chain %0d, %0d flops, pass (%0d bits)", k, length[k], checked[k]);
            end
        end
        if (failed != 0) begin
            $display("scan_shift: FAIL in %0d of %0d chains", failed, CHAINS);
            $fatal(1);
        end
        $display("scan_shift: PASS");
        $finish;
    end

endmodule
