// Coefficient store

module ppu_coef_store (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        word0_push,
    input  wire        word0_macro,
    input  wire [7:0]  word0_address,
    input  wire [63:0] word0_data,

    input  wire        middle_push,
    input  wire        middle_macro,
    input  wire [7:0]  middle_address,
    input  wire [63:0] middle_data,

    input  wire        child_push,
    input  wire        child_macro,
    input  wire [7:0]  child_address,
    input  wire [63:0] child_data,

    input  wire        read_request,
    input  wire        read_macro,
    input  wire [7:0]  read_address,
    output wire        read_grant,
    output wire [63:0] read_data
);

    localparam QUEUE_DEPTH = 4;
    localparam POINTER_BITS = 2;
    localparam COUNT_BITS = 3;

    wire [1:0]  queue_busy;
    wire [63:0] macro_read_data [0:1];

    // Serve pending writes before reads
    assign read_grant = read_request & ~queue_busy[read_macro];

    genvar macro;
    genvar entry;
    generate
        for (macro = 0; macro < 2; macro = macro + 1) begin : gen_macro

            reg  [POINTER_BITS-1:0] write_pointer;
            reg  [POINTER_BITS-1:0] read_pointer;
            reg  [COUNT_BITS-1:0]   count;
            reg                     busy;
            reg  [7:0]              entry_address [0:QUEUE_DEPTH-1];
            reg  [61:0]             entry_data [0:QUEUE_DEPTH-1];
            wire                    gated_clk;

            // Route the pushes of this macro
            wire push_word0 = word0_push & (word0_macro == macro);
            wire push_middle = middle_push & (middle_macro == macro);
            wire push_child = child_push & (child_macro == macro);
            wire [POINTER_BITS-1:0] place_word0 = write_pointer;
            wire [POINTER_BITS-1:0] place_middle = write_pointer + {1'b0, push_word0};
            wire [POINTER_BITS-1:0] place_child = place_middle + {1'b0, push_middle};
            wire [1:0] push_total = {1'b0, push_word0} + {1'b0, push_middle} + {1'b0, push_child};
            wire pop = busy;
            wire read_here = read_grant & (read_macro == macro);
            wire [COUNT_BITS-1:0] count_next = count + {1'b0, push_total} - {2'b00, pop};

            assign queue_busy[macro] = busy;

            // Gate the entry clock to push cycles
            ppu_clock_gate u_queue_gate (
                .clk         (clk),
                .enable      (push_word0 | push_middle | push_child | rst),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            // Store pushed words
            for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : gen_entry
                localparam [POINTER_BITS-1:0] PLACE = entry;
                always @(posedge gated_clk) begin
                    if (push_word0 && place_word0 == PLACE) begin
                        entry_address[entry] <= word0_address;
                        entry_data[entry] <= {word0_data[62:32], word0_data[30:0]};
                    end else if (push_middle && place_middle == PLACE) begin
                        entry_address[entry] <= middle_address;
                        entry_data[entry] <= {middle_data[62:32], middle_data[30:0]};
                    end else if (push_child && place_child == PLACE) begin
                        entry_address[entry] <= child_address;
                        entry_data[entry] <= {child_data[62:32], child_data[30:0]};
                    end
                end
            end

            // Track queue pointers
            always @(posedge clk) begin
                if (rst) begin
                    write_pointer <= {POINTER_BITS{1'b0}};
                    read_pointer <= {POINTER_BITS{1'b0}};
                    count <= {COUNT_BITS{1'b0}};
                    busy <= 1'b0;
                end else begin
                    write_pointer <= write_pointer + push_total;
                    read_pointer <= read_pointer + {1'b0, pop};
                    count <= count_next;
                    busy <= (count_next != {COUNT_BITS{1'b0}});
                end
            end

            // Check for overflow and padding
            always @(posedge clk) begin
                if (!rst)
                    assert ({1'b0, count} + {2'b00, push_total} <= QUEUE_DEPTH + {3'b000, pop});
                if (!rst && push_word0)
                    assert (word0_data[63] == 1'b0 && word0_data[31] == 1'b0);
                if (!rst && push_middle)
                    assert (middle_data[63] == 1'b0 && middle_data[31] == 1'b0);
                if (!rst && push_child)
                    assert (child_data[63] == 1'b0 && child_data[31] == 1'b0);
            end

            // Drive the macro
            wire [61:0] head_data = entry_data[read_pointer];

            ppu_sram_256x64 u_sram (
                .clk             (clk),
                .scan_en         (scan_en),
                .request_enable  (pop | read_here),
                .request_write   (pop),
                .request_address (pop ? entry_address[read_pointer] : read_address),
                .request_data    ({1'b0, head_data[61:31], 1'b0, head_data[30:0]}),
                .read_data       (macro_read_data[macro])
            );

        end
    endgenerate

    // Select the returning word
    reg read_macro_1;
    reg read_macro_2;
    reg read_macro_3;

    always @(posedge clk) begin
        read_macro_1 <= read_macro;
        read_macro_2 <= read_macro_1;
        read_macro_3 <= read_macro_2;
    end

    assign read_data = read_macro_3 ? macro_read_data[1] : macro_read_data[0];

endmodule
