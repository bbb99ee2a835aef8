// Result egress unit testbench

`timescale 1ns / 1fs

module egress_tb;

    reg         clk;
    reg         rst_n;
    wire        rst;
    wire        port_rst;
    reg         scan_en;
    reg         coef_valid;
    reg  [30:0] coef_data;
    reg         coef_last;
    wire        coef_ready;
    wire        res_valid;
    reg         res_ready;
    wire [31:0] res_data;
    wire        res_last;
    wire        result_done;

    integer seed;
    integer errors;
    integer ready_percent;
    integer valid_percent;
    integer drop_word;
    integer cycle;
    integer stream;
    integer length;
    integer sent;
    integer received;
    integer done_count;
    integer last_accept_cycle;
    integer first_cycle;
    integer start_seed;
    reg         held_valid;
    reg  [31:0] held_data;
    reg         held_last;

    ppu_reset_sync u_reset (
        .clk      (clk),
        .reset_n  (rst_n),
        .port_rst (port_rst),
        .rst      (rst)
    );

    ppu_res_egress dut (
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

    // Run the core clock
    initial begin
        clk = 1'b0;
        forever #0.4715 clk = ~clk;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Word k of stream s carries a value that names both
    function [30:0] word_value;
        input integer s;
        input integer k;
        begin
            word_value = (s * 32'd40503 + k * 32'd977 + 32'd12345) % 32'h78000001;
        end
    endfunction

    // Check the port side at every edge
    always @(posedge clk) begin
        if (rst & res_valid) begin
            $display("FAIL: res_valid high while the core is in reset at cycle %0d", cycle);
            errors = errors + 1;
        end
        if (!rst & !port_rst) begin
            if (held_valid & !res_valid) begin
                $display("FAIL: res_valid fell before the word was taken at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (held_valid & ((res_data != held_data) | (res_last != held_last))) begin
                $display("FAIL: res_data changed before the word was taken at cycle %0d", cycle);
                errors = errors + 1;
            end
            if (res_valid & res_ready) begin
                if (res_data != {1'b0, word_value(stream, received)}) begin
                    $display("FAIL: stream %0d word %0d is %h, expected %h", stream, received, res_data, word_value(stream, received));
                    errors = errors + 1;
                end
                if (res_last != (received == length - 1)) begin
                    $display("FAIL: res_last is %b on word %0d of %0d", res_last, received, length);
                    errors = errors + 1;
                end
                if (res_last) begin
                    last_accept_cycle = cycle;
                end
                received = received + 1;
            end
            if (result_done) begin
                done_count = done_count + 1;
                if (cycle != last_accept_cycle + 1) begin
                    $display("FAIL: result_done at cycle %0d, last word taken at %0d", cycle, last_accept_cycle);
                    errors = errors + 1;
                end
            end
            held_valid = res_valid & !res_ready;
            held_data = res_data;
            held_last = res_last;
        end else begin
            held_valid = 1'b0;
        end
    end

    // Drive res_ready at random
    always @(posedge clk) begin
        res_ready <= (($random(seed) & 32'h7fffffff) % 100) < ready_percent;
    end

    // Send one stream from the tree side
    task send_stream;
        input integer words;
        integer k;
        begin
            length = words;
            received = 0;
            k = 0;
            while (k < words) begin
                if ((drop_word != 0) & (stream == 3) & (k == 5)) begin
                    k = k + 1;
                end
                coef_valid <= (($random(seed) & 32'h7fffffff) % 100) < valid_percent;
                coef_data <= word_value(stream, k);
                coef_last <= k == words - 1;
                @(posedge clk);
                while (!(coef_valid & coef_ready)) begin
                    coef_valid <= coef_valid | ((($random(seed) & 32'h7fffffff) % 100) < valid_percent);
                    @(posedge clk);
                end
                k = k + 1;
            end
            coef_valid <= 1'b0;
            coef_last <= 1'b0;
            while (received < words) begin
                @(posedge clk);
            end
            repeat (3) @(posedge clk);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        start_seed = seed;
        if (!$value$plusargs("drop=%d", drop_word)) begin
            drop_word = 0;
        end
        errors = 0;
        cycle = 0;
        done_count = 0;
        last_accept_cycle = -10;
        held_valid = 1'b0;
        held_data = 32'd0;
        held_last = 1'b0;
        scan_en = 1'b0;
        coef_valid = 1'b0;
        coef_data = 31'd0;
        coef_last = 1'b0;
        ready_percent = 100;
        valid_percent = 100;
        stream = 0;
        length = 0;
        received = 0;
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        if (res_valid | res_last | (res_data != 32'd0)) begin
            $display("FAIL: result port not cleared by reset");
            errors = errors + 1;
        end
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);

        // Stream at full rate and count the cycles
        $display("egress: full-rate stream");
        @(posedge clk);
        first_cycle = cycle;
        stream = 0;
        send_stream(25);
        if (last_accept_cycle - first_cycle > 25 + 4) begin
            $display("FAIL: 25 words took %0d cycles at full rate", last_accept_cycle - first_cycle);
            errors = errors + 1;
        end

        // Stream with random res_ready and random coef_valid
        $display("egress: random backpressure, seed %0d", start_seed);
        for (stream = 1; stream < 41; stream = stream + 1) begin
            ready_percent = 10 + (($random(seed) & 32'h7fffffff) % 90);
            valid_percent = 20 + (($random(seed) & 32'h7fffffff) % 81);
            send_stream(9 + (($random(seed) & 32'h7fffffff) % 17));
        end
        if (done_count != 41) begin
            $display("FAIL: result_done pulsed %0d times for 41 streams", done_count);
            errors = errors + 1;
        end

        // Reset with a word held against res_ready low
        $display("egress: reset while a word is held");
        ready_percent = 0;
        stream = 41;
        length = 9;
        received = 0;
        coef_valid <= 1'b1;
        coef_data <= word_value(41, 0);
        coef_last <= 1'b0;
        repeat (6) @(posedge clk);
        coef_valid <= 1'b0;
        if (!res_valid) begin
            $display("FAIL: no word held before the reset");
            errors = errors + 1;
        end
        rst_n <= 1'b0;
        repeat (4) @(posedge clk);
        #0.1;
        if (res_valid | res_last | (res_data != 32'd0) | !port_rst) begin
            $display("FAIL: reset left res_valid %b res_data %h", res_valid, res_data);
            errors = errors + 1;
        end
        repeat (28) @(posedge clk);
        #0.1;
        if (res_valid | coef_ready) begin
            $display("FAIL: res_valid or coef_ready high in reset");
            errors = errors + 1;
        end
        rst_n <= 1'b1;
        repeat (4) @(posedge clk);
        ready_percent = 100;
        repeat (10) @(posedge clk);
        if (res_valid) begin
            $display("FAIL: a word survived the reset");
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("egress: PASS");
        end else begin
            $display("egress: FAIL with %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #200000;
        $display("egress: FAIL on the watchdog");
        $finish;
    end

endmodule
