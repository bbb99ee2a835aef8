// APB slave and request crossing

module ppu_apb_bridge (
    input  wire        pclk,
    input  wire        prst,
    input  wire        scan_en,

    // APB port
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        irq,

    // Request to the clk side
    output wire        request,
    output wire        request_write,
    output wire [11:2] request_address,
    output wire [31:0] request_wdata,
    input  wire        ack,
    input  wire [31:0] response_rdata,
    input  wire        response_error,
    input  wire        core_active,
    input  wire        irq_level
);

    reg         select;
    reg         enable;
    reg         ready;
    reg         ready_delayed;
    reg         error;
    reg  [31:0] read_data;
    reg         pending;
    reg         held_write;
    reg  [11:2] held_address;
    reg  [31:0] held_wdata;
    reg         interrupt;
    wire        ack_sync;
    wire        active_sync;
    wire        irq_sync;
    wire        access;
    wire        open_request;

    // Synchronize the clk-side levels
    ppu_sync u_ack_sync (
        .clk      (pclk),
        .data_in  (ack),
        .data_out (ack_sync)
    );

    ppu_sync u_active_sync (
        .clk      (pclk),
        .data_in  (core_active),
        .data_out (active_sync)
    );

    ppu_sync u_irq_sync (
        .clk      (pclk),
        .data_in  (irq_level),
        .data_out (irq_sync)
    );

    // Register the transfer phase
    always @(posedge pclk) begin
        if (prst) begin
            select <= 1'b0;
            enable <= 1'b0;
        end else begin
            select <= apb_psel;
            enable <= apb_penable;
        end
    end

    // The samples lag the bus by a cycle, so a transfer completed in either of the last two cycles is ignored
    assign access = select & enable & ~ready & ~ready_delayed;
    assign open_request = access & ~pending & active_sync & ~ack_sync;

    // Sample the address and data with the transfer phase
    // Load them in the same edge as select and enable and hold them until the request falls, so a request keeps its own access when a master in reset leaves the bus early.
    // They carry no reset, so they stay put for a cycle after prst drops the request, while the clk side may still be taking them.
    always @(posedge pclk) begin
        if (~pending & ~open_request) begin
            held_write <= apb_pwrite;
            held_address <= apb_paddr[11:2];
            held_wdata <= apb_pwdata;
        end
    end

    // Run the request and complete the transfer
    always @(posedge pclk) begin
        if (prst) begin
            pending <= 1'b0;
            ready <= 1'b0;
            error <= 1'b0;
            read_data <= 32'd0;
        end else if (pending & ack_sync) begin
            pending <= 1'b0;
            ready <= 1'b1;
            error <= response_error;
            read_data <= response_rdata;
        end else if ((pending | access) & ~active_sync) begin
            pending <= 1'b0;
            ready <= 1'b1;
            error <= 1'b1;
            read_data <= 32'd0;
        end else begin
            if (open_request) begin
                pending <= 1'b1;
            end
            ready <= 1'b0;
            error <= 1'b0;
            read_data <= 32'd0;
        end
    end

    always @(posedge pclk) begin
        if (prst) begin
            ready_delayed <= 1'b0;
        end else begin
            ready_delayed <= ready;
        end
    end

    // Register the interrupt level
    always @(posedge pclk) begin
        if (prst) begin
            interrupt <= 1'b0;
        end else begin
            interrupt <= irq_sync;
        end
    end

    assign apb_prdata = read_data;
    assign apb_pready = ready;
    assign apb_pslverr = error;
    assign irq = interrupt;
    assign request = pending;
    assign request_write = held_write;
    assign request_address = held_address;
    assign request_wdata = held_wdata;

endmodule
