// Reset synchronizer

module ppu_reset_sync (
    input  wire clk,
    input  wire reset_n,
    output wire port_rst,
    output wire rst
);

    reg [2:0] stage;
    reg       core_reset;

    // Resample both edges of the pin, so assertion is synchronous too
    always @(posedge clk) begin
        stage <= {stage[1:0], reset_n};
    end

    // Reset the logic a cycle after the port registers
    // Port handshake registers clear one edge ahead, so no transfer completes while the logic behind the port is in reset.
    always @(posedge clk) begin
        core_reset <= ~stage[2];
    end

    assign port_rst = ~stage[2];
    assign rst = core_reset;

endmodule
