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

    // Register the request at the macro inputs
    always @(posedge clk) begin
        macro_enable <= request_enable;
        macro_write <= request_write;
        macro_address <= request_address;
        macro_data <= request_data;
    end

    // Hold the chip enable low during scan shift
    assign chip_enable = macro_enable & ~scan_en;

    fakeram_256x64 u_macro (
        .rd_out  (macro_read),
        .addr_in (macro_address),
        .we_in   (macro_write),
        .wd_in   (macro_data),
        .clk     (clk),
        .ce_in   (chip_enable)
    );

    // Capture at the pin edge in the cycle after a read
    always @(posedge clk) begin
        read_pending <= chip_enable & ~macro_write;
    end

    always @(posedge clk) begin
        if (read_pending) begin
            capture <= macro_read;
        end
    end

    assign read_data = capture;

endmodule
