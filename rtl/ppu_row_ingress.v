// Row stream ingress

module ppu_row_ingress (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_rst,
    input  wire         scan_en,
    input  wire         start,
    input  wire [4:0]   log_rows,
    input  wire         row_valid,
    output wire         row_ready,
    input  wire [255:0] row_data,
    output wire         write_valid,
    output wire [247:0] write_columns,
    input  wire         write_ready,
    output wire [24:0]  rows_accepted,
    output wire         range_error
);

    localparam [30:0] MODULUS = 31'h78000001;

    reg          ready;
    reg  [247:0] entry0;
    reg  [247:0] entry1;
    reg          write_pointer;
    reg          read_pointer;
    reg  [1:0]   count;
    reg          accepting;
    reg  [24:0]  accepted;
    reg  [24:0]  remaining;
    reg          pushed;
    reg          range_flag;
    wire         one_left;
    wire         push;
    wire         pop;
    wire [1:0]   count_next;
    wire [24:0]  row_total;
    wire         last_push;
    wire         accepting_next;
    wire [247:0] columns_in;
    wire [7:0]   column_over;
    wire         entry0_clock;
    wire         entry1_clock;
    wire         window_clock;

    genvar j;

    // Drop bit 31 of every column
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_pack
            assign columns_in[31*j+30:31*j] = row_data[32*j+30:32*j];
        end
    endgenerate

    assign push = row_valid & ready;
    assign pop = write_valid & write_ready;

    // Load the free entry whenever ready is high so that row_valid steers only the pointers
    ppu_clock_gate entry0_gate (
        .clk         (clk),
        .enable      (ready & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry0_clock)
    );

    ppu_clock_gate entry1_gate (
        .clk         (clk),
        .enable      (ready & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry1_clock)
    );

    always @(posedge entry0_clock) begin
        entry0 <= columns_in;
    end

    always @(posedge entry1_clock) begin
        entry1 <= columns_in;
    end

    // Track occupancy
    assign count_next = count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
        end else begin
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
            count <= count_next;
        end
    end

    // Count accepted rows and close the window at row N
    // The counters take the registered push, so row_valid reaches row_ready through a few gates only.
    // The rows still to come are remaining - pushed, which one_left decodes without an adder.
    assign row_total = 25'd1 << log_rows;
    assign one_left = pushed ? (remaining == 25'd2) : (remaining == 25'd1);
    assign last_push = push & one_left;
    assign accepting_next = start | (accepting & ~last_push);

    always @(posedge clk) begin
        if (rst) begin
            accepting <= 1'b0;
            pushed <= 1'b0;
        end else begin
            accepting <= accepting_next;
            pushed <= push & ~start;
        end
    end

    ppu_clock_gate window_gate (
        .clk         (clk),
        .enable      (rst | start | pushed),
        .test_enable (scan_en),
        .gated_clk   (window_clock)
    );

    always @(posedge window_clock) begin
        if (rst) begin
            accepted <= 25'd0;
            remaining <= 25'd0;
        end else if (start) begin
            accepted <= 25'd0;
            remaining <= row_total;
        end else begin
            accepted <= accepted + 25'd1;
            remaining <= remaining - 25'd1;
        end
    end

    // Register row_ready from the next occupancy and window
    always @(posedge clk) begin
        if (port_rst) begin
            ready <= 1'b0;
        end else begin
            ready <= accepting_next & (count_next != 2'd2);
        end
    end

    // Check every column of the row being written
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_range
            assign column_over[j] = write_columns[31*j+30:31*j] >= MODULUS;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            range_flag <= 1'b0;
        end else begin
            range_flag <= pop & (|column_over);
        end
    end

    assign write_valid = count != 2'd0;
    assign write_columns = read_pointer ? entry1 : entry0;
    assign row_ready = ready;
    assign rows_accepted = accepted;
    assign range_error = range_flag;

endmodule
