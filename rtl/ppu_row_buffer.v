// Row buffer, two banks of four macros

module ppu_row_buffer (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         write_valid,
    input  wire [247:0] write_columns,
    output wire         write_ready,
    output wire         row_avail,
    output wire [247:0] row_columns,
    input  wire         row_take
);

    reg  [1:0]   bank_full;
    reg          write_bank;
    reg  [7:0]   write_address;
    reg          read_bank;
    reg  [7:0]   read_address;
    reg  [1:0]   stored;
    reg  [1:0]   read_first;
    reg  [1:0]   read_second;
    reg          captured;
    reg          captured_bank;
    reg          row_valid;
    reg  [247:0] row_register;
    wire         write_fire;
    wire         read_fire;
    wire [1:0]   stored_after_take;
    wire         move;
    wire [1:0]   bank_request;
    wire [1:0]   bank_write;
    wire [7:0]   bank_address [0:1];
    wire         write_address_clock;
    wire         read_address_clock;
    wire         row_register_clock;
    wire [255:0] write_words;
    wire [255:0] bank_words [0:1];
    wire [247:0] selected_columns;

    genvar j;
    genvar b;

    // Fill one bank while the other drains
    assign write_ready = ~bank_full[write_bank];
    assign write_fire = write_valid & write_ready;

    always @(posedge clk) begin
        if (rst) begin
            write_bank <= 1'b0;
        end else if (write_fire & (write_address == 8'd255)) begin
            write_bank <= ~write_bank;
        end
    end

    ppu_clock_gate write_address_gate (
        .clk         (clk),
        .enable      (write_fire | rst),
        .test_enable (scan_en),
        .gated_clk   (write_address_clock)
    );

    always @(posedge write_address_clock) begin
        if (rst) begin
            write_address <= 8'd0;
        end else begin
            write_address <= write_address + 8'd1;
        end
    end

    // Keep at most two rows between the request and the row register
    assign stored_after_take = stored - {1'b0, row_take};
    assign read_fire = bank_full[read_bank] & (stored_after_take != 2'd2);

    always @(posedge clk) begin
        if (rst) begin
            read_bank <= 1'b0;
            stored <= 2'd0;
        end else begin
            if (read_fire & (read_address == 8'd255)) begin
                read_bank <= ~read_bank;
            end
            stored <= stored_after_take + {1'b0, read_fire};
        end
    end

    ppu_clock_gate read_address_gate (
        .clk         (clk),
        .enable      (read_fire | rst),
        .test_enable (scan_en),
        .gated_clk   (read_address_clock)
    );

    always @(posedge read_address_clock) begin
        if (rst) begin
            read_address <= 8'd0;
        end else begin
            read_address <= read_address + 8'd1;
        end
    end

    // Hand a bank over after its last write and its last read
    // Each side owns a different bank, so both can hand over in one cycle.
    always @(posedge clk) begin
        if (rst) begin
            bank_full <= 2'b00;
        end else begin
            if (write_fire & (write_address == 8'd255)) begin
                bank_full[write_bank] <= 1'b1;
            end
            if (read_fire & (read_address == 8'd255)) begin
                bank_full[read_bank] <= 1'b0;
            end
        end
    end

    // Route each bank to its owner
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_route
            assign bank_request[b] = (write_fire & (write_bank == b)) | (read_fire & (read_bank == b));
            assign bank_write[b] = write_fire & (write_bank == b);
            assign bank_address[b] = bank_write[b] ? write_address : read_address;
        end
    endgenerate

    // Follow each read to its capture register
    always @(posedge clk) begin
        if (rst) begin
            read_first <= 2'd0;
            read_second <= 2'd0;
        end else begin
            read_first <= bank_request & ~bank_write;
            read_second <= read_first;
        end
    end

    // Place columns 2j and 2j+1 in macro j
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_word
            assign write_words[64*j+63:64*j] = {1'b0, write_columns[62*j+61:62*j+31], 1'b0, write_columns[62*j+30:62*j]};
            assign selected_columns[62*j+30:62*j] = captured_bank ? bank_words[1][64*j+30:64*j] : bank_words[0][64*j+30:64*j];
            assign selected_columns[62*j+61:62*j+31] = captured_bank ? bank_words[1][64*j+62:64*j+32] : bank_words[0][64*j+62:64*j+32];
        end
    endgenerate

    generate
        for (b = 0; b < 2; b = b + 1) begin : g_bank
            for (j = 0; j < 4; j = j + 1) begin : g_macro
                ppu_sram_256x64 u_sram (
                    .clk             (clk),
                    .scan_en         (scan_en),
                    .request_enable  (bank_request[b]),
                    .request_write   (bank_write[b]),
                    .request_address (bank_address[b]),
                    .request_data    (write_words[64*j+63:64*j]),
                    .read_data       (bank_words[b][64*j+63:64*j])
                );
            end
        end
    endgenerate

    // Note the bank of the row that has landed in a capture register
    always @(posedge clk) begin
        if (rst) begin
            captured <= 1'b0;
            captured_bank <= 1'b0;
        end else begin
            if (read_second[0] | read_second[1]) begin
                captured <= 1'b1;
                captured_bank <= read_second[1];
            end else if (move) begin
                captured <= 1'b0;
            end
        end
    end

    // Move the captured row into the row read register
    assign move = captured & (~row_valid | row_take);

    always @(posedge clk) begin
        if (rst) begin
            row_valid <= 1'b0;
        end else if (move) begin
            row_valid <= 1'b1;
        end else if (row_take) begin
            row_valid <= 1'b0;
        end
    end

    ppu_clock_gate row_register_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (row_register_clock)
    );

    always @(posedge row_register_clock) begin
        row_register <= selected_columns;
    end

    assign row_avail = row_valid;
    assign row_columns = row_register;

endmodule
