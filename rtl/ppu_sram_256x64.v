// 256x64 SRAM wrapper

module ppu_sram_256x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        request_enable,
    input  wire        request_write,
    input  wire [7:0]  request_address,
    input  wire [63:0] request_data,
    output wire [63:0] read_data
);

    reg         macro_enable;
    reg         macro_write;
    reg  [7:0]  macro_address;
    reg  [63:0] macro_data;
    reg         read_pending;
    reg  [63:0] capture;
    wire        chip_enable;
    wire [63:0] macro_read;
    wire        flag_clock;
    wire        request_clock;
    wire        capture_clock;
    wire        macro_clock;

    // Gate the flags
    // The flags load in the cycle of a request and in the two cycles after it, so that macro_enable and
    // read_pending fall once the access is done. A flag that loaded on a request alone would keep its 1,
    // and the macro would repeat its last access at every edge.
    ppu_clock_gate flag_gate (
        .clk         (clk),
        .enable      (request_enable | macro_enable | read_pending),
        .test_enable (scan_en),
        .gated_clk   (flag_clock)
    );

    always @(posedge flag_clock) begin
        macro_enable <= request_enable;
        read_pending <= chip_enable & ~macro_write;
    end

    // Register the request at the macro inputs
    ppu_clock_gate request_gate (
        .clk         (clk),
        .enable      (request_enable),
        .test_enable (scan_en),
        .gated_clk   (request_clock)
    );

    always @(posedge request_clock) begin
        macro_write <= request_write;
        macro_address <= request_address;
        macro_data <= request_data;
    end

    // Clock the macro once for each access
    // The gate is opened by the registered request alone and drives the macro's clock pin, which it must
    // reach within the pin's transition limit, so it is the larger cell and sits beside the pin.
    ppu_macro_clock_gate macro_clock_gate (
        .clk         (clk),
        .enable      (macro_enable),
        .test_enable (scan_en),
        .gated_clk   (macro_clock)
    );

    // Hold the chip enable low during scan shift
    assign chip_enable = macro_enable & ~scan_en;

    fakeram_256x64 u_macro (
        .rd_out  (macro_read),
        .addr_in (macro_address),
        .we_in   (macro_write),
        .wd_in   (macro_data),
        .clk     (macro_clock),
        .ce_in   (chip_enable)
    );

    // Capture at the pin edge in the cycle after a read
    ppu_clock_gate capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clock)
    );

    always @(posedge capture_clock) begin
        capture <= macro_read;
    end

    assign read_data = capture;

endmodule
