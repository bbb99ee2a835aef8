// Result stream egress

module ppu_res_egress (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_rst,
    input  wire        scan_en,
    input  wire        coef_valid,
    input  wire [30:0] coef_data,
    input  wire        coef_last,
    output wire        coef_ready,
    output wire        res_valid,
    input  wire        res_ready,
    output wire [31:0] res_data,
    output wire        res_last,
    output wire        result_done
);

    localparam DEPTH = 4;

    wire [31:0] entry_word [0:DEPTH-1];
    reg  [1:0]  write_pointer;
    reg  [1:0]  read_pointer;
    reg  [2:0]  count;
    reg         ready;
    reg         output_valid;
    reg  [30:0] output_data;
    reg         output_last;
    reg         done;
    wire        push;
    wire        pop;
    wire        load;
    wire [2:0]  count_next;
    wire [31:0] head;
    wire        output_clock;
    wire [DEPTH-1:0] entry_clock;

    // Buffer the coefficient words
    assign push = coef_valid & ready;

    // Clock each word on its own push
    genvar word;
    generate
        for (word = 0; word < DEPTH; word = word + 1) begin : gen_entry
            localparam [1:0] PLACE = word;

            reg [31:0] entry;

            ppu_clock_gate entry_gate (
                .clk         (clk),
                .enable      (push & (write_pointer == PLACE)),
                .test_enable (scan_en),
                .gated_clk   (entry_clock[word])
            );

            always @(posedge entry_clock[word]) begin
                entry <= {coef_last, coef_data};
            end

            assign entry_word[word] = entry;
        end
    endgenerate

    assign count_next = count + {2'd0, push} - {2'd0, pop};

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            ready <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            count <= count_next;
            ready <= count_next != DEPTH;
        end
    end

    // Load the output register when the port word is taken or absent
    assign load = res_ready | ~output_valid;
    assign pop = load & (count != 3'd0);
    assign head = entry_word[read_pointer];

    ppu_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load | port_rst),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always @(posedge output_clock) begin
        if (port_rst) begin
            output_valid <= 1'b0;
            output_data <= 31'd0;
            output_last <= 1'b0;
        end else if (count != 3'd0) begin
            output_valid <= 1'b1;
            output_data <= head[30:0];
            output_last <= head[31];
        end else begin
            output_valid <= 1'b0;
            output_last <= 1'b0;
        end
    end

    // Report the accepted last word
    always @(posedge clk) begin
        if (rst) begin
            done <= 1'b0;
        end else begin
            done <= output_valid & res_ready & output_last;
        end
    end

    assign coef_ready = ready;
    assign res_valid = output_valid;
    assign res_data = {1'b0, output_data};
    assign res_last = output_last;
    assign result_done = done;

endmodule
