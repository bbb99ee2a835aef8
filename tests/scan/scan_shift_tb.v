// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam PERIOD = 10.0;
    localparam BITS = 160;
    localparam GATE_LIMIT = 256;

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
        .scan_en     (1'b1),
        .test_mode   (1'b1),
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

    // Chain and clock gate tables from the netlist trace
    integer length [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    reg [BITS-1:0] pattern [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer early [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    reg [8*96-1:0] gate_name [0:GATE_LIMIT-1];
    reg [8*16-1:0] gate_clock [0:GATE_LIMIT-1];
    integer gate_samples [0:GATE_LIMIT-1];
    integer gate_missed [0:GATE_LIMIT-1];
    integer gate_stopped [0:GATE_LIMIT-1];
    integer gate_first [0:GATE_LIMIT-1];
    reg gate_seen [0:GATE_LIMIT-1];
    wire [GATE_LIMIT-1:0] gate_source;
    wire [GATE_LIMIT-1:0] gate_output;
    integer longest;
    integer edges;
    integer unknown_end;
    integer quiet_end;
    integer skew_ps;
    integer k;
    integer t;
    integer step;
    integer word;
    integer seed;
    integer file;
    integer fields;
    integer chain;
    integer latches;
    integer failed;
    integer gates;
    integer gate;
    integer gates_failed;
    reg [8*64-1:0] chain_file;
    reg [8*64-1:0] gate_file;
    reg [8*32-1:0] end_port;
    reg [8*96-1:0] name;
    reg [8*16-1:0] clock_name;
    reg [31:0] lfsr;
    reg expected;
    reg shifting;

    initial begin
        shifting = 1'b0;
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

        // Read the clock gate list
        if (!$value$plusargs("gates=%s", gate_file)) begin
            gate_file = "gates.txt";
        end
        file = $fopen(gate_file, "r");
        if (file == 0) begin
            $display("scan_shift: FAIL cannot open %0s", gate_file);
            $fatal(1);
        end
        gates = 0;
        fields = $fscanf(file, "%d %s %s\n", gate, clock_name, name);
        while (fields == 3 && gate == gates && gates < GATE_LIMIT) begin
            gate_name[gates] = name;
            gate_clock[gates] = clock_name;
            gates = gates + 1;
            fields = $fscanf(file, "%d %s %s\n", gate, clock_name, name);
        end
        if (fields != -1 || gates == 0) begin
            $display("scan_shift: FAIL clock gate list unreadable after %0d lines", gates);
            $fatal(1);
        end
        $fclose(file);

        // Split the flush in three
        edges = longest + BITS;
        unknown_end = edges / 3;
        quiet_end = 2 * edges / 3;

        // Build a pattern for each chain
        // Each starts with fixed runs and single bits, then a 32-bit LFSR seeded by the chain number.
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

    // Watch every clock gate
    // Scan enable is held, so each gated clock must be high a quarter period after every rise of its clock and
    // low a quarter period after every fall, whatever the functional enable. An unknown gated clock fails too,
    // because the flop models take a rise to x as a clock edge and would hide a gate that stops during shift.
    scan_gate_taps taps (
        .source (gate_source),
        .gated  (gate_output)
    );

    genvar g;
    generate
        for (g = 0; g < GATE_LIMIT; g = g + 1) begin : watch
            initial begin
                gate_samples[g] = 0;
                gate_missed[g] = 0;
                gate_stopped[g] = 0;
                gate_first[g] = -1;
            end
            always @(posedge gate_source[g]) begin
                if (shifting) begin
                    #(PERIOD / 4);
                    gate_samples[g] = gate_samples[g] + 1;
                    if (gate_output[g] !== 1'b1) begin
                        if (gate_missed[g] == 0) begin
                            gate_first[g] = step;
                            gate_seen[g] = gate_output[g];
                        end
                        gate_missed[g] = gate_missed[g] + 1;
                        gate_stopped[g] = gate_stopped[g] + (gate_output[g] === 1'b0);
                    end
                    #(PERIOD / 2);
                    gate_samples[g] = gate_samples[g] + 1;
                    if (gate_output[g] !== 1'b0) begin
                        if (gate_missed[g] == 0) begin
                            gate_first[g] = step;
                            gate_seen[g] = gate_output[g];
                        end
                        gate_missed[g] = gate_missed[g] + 1;
                    end
                end
            end
        end
    endgenerate

    // Shift and compare
    // Between rising edges the output of chain k shows the bit that entered length[k] edges before.
    initial begin
        scan_in = 8'd0;
        rst_n = 1'b1;
        prst_n = 1'b1;
        row_valid = 1'b0;
        row_data = 256'd0;
        res_ready = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'd0;
        apb_pwdata = 32'd0;
        seed = 32'h5CA7_0001;
        failed = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            errors[k] = 0;
            early[k] = 0;
            checked[k] = 0;
        end
        #(PERIOD / 4);
        $display("scan_shift: shifting %0d bits through %0d chains, longest %0d, clk %0d ps after pclk",
                 BITS, CHAINS, longest, skew_ps);
        $display("scan_shift: watching %0d clock gates, inputs unknown to edge %0d, idle to edge %0d, %0s",
                 gates, unknown_end, quiet_end, "then random under reset");
        shifting = 1'b1;
        for (step = 0; step < edges; step = step + 1) begin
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

            // Drive the functional inputs
            // Unknown inputs and resets first, while most flops are still unknown from power-up, so a gated clock
            // that comes out high there depends on none of them. Idle inputs with the resets released then
            // hold the port terms of the gate enables low, and random inputs under reset follow.
            if (step < unknown_end) begin
                rst_n = 1'bx;
                prst_n = 1'bx;
                row_valid = 1'bx;
                row_data = {256{1'bx}};
                res_ready = 1'bx;
                apb_psel = 1'bx;
                apb_penable = 1'bx;
                apb_pwrite = 1'bx;
                apb_paddr = {12{1'bx}};
                apb_pwdata = {32{1'bx}};
            end else if (step < quiet_end) begin
                rst_n = 1'b1;
                prst_n = 1'b1;
                row_valid = 1'b0;
                row_data = 256'd0;
                res_ready = 1'b0;
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                apb_pwrite = 1'b0;
                apb_paddr = 12'd0;
                apb_pwdata = 32'd0;
            end else begin
                rst_n = 1'b0;
                prst_n = 1'b0;
                row_valid = $random(seed);
                for (word = 0; word < 8; word = word + 1) begin
                    row_data[32 * word +: 32] = $random(seed);
                end
                res_ready = $random(seed);
                apb_psel = $random(seed);
                apb_penable = $random(seed);
                apb_pwrite = $random(seed);
                apb_paddr = $random(seed);
                apb_pwdata = $random(seed);
            end
            if (step % 500 == 0) begin
                $display("scan_shift: edge %0d", step);
            end
            #(PERIOD);
        end

        // Let the last gate samples finish
        shifting = 1'b0;
        #(PERIOD);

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

        // Report the clock gates
        gates_failed = 0;
        for (gate = 0; gate < gates; gate = gate + 1) begin
            if (gate_samples[gate] == 0) begin
                gates_failed = gates_failed + 1;
                $display("scan_shift: clock gate %0s on %0s, FAIL (its clock never rose)", gate_name[gate],
                         gate_clock[gate]);
            end else if (gate_missed[gate] != 0) begin
                gates_failed = gates_failed + 1;
                $write("scan_shift: clock gate %0s on %0s, FAIL ", gate_name[gate], gate_clock[gate]);
                $display("(gated clock %b at edge %0d, %0d of %0d samples wrong, %0d edges stopped)",
                         gate_seen[gate], gate_first[gate], gate_missed[gate], gate_samples[gate],
                         gate_stopped[gate]);
            end
        end
        if (gates_failed == 0) begin
            $display("scan_shift: %0d clock gates, pass (every gated clock followed every shift edge)", gates);
        end
        if (failed != 0 || gates_failed != 0) begin
            $display("scan_shift: FAIL in %0d of %0d chains and %0d of %0d clock gates", failed, CHAINS,
                     gates_failed, gates);
            $fatal(1);
        end
        $display("scan_shift: PASS");
        $finish;
    end

endmodule
