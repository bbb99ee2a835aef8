// Metal-programmable revision

module ppu_revision (
    output wire [7:0] revision
);

    // Revision value
    localparam [3:0] BASE_REVISION = 4'd2;
    localparam [3:0] METAL_REVISION = 4'd0;
    localparam [7:0] REVISION = {BASE_REVISION, METAL_REVISION};

    // Place a tie pair on every bit
    // Both cells of a pair are kept and only the one that gives the bit's value is connected, so the
    // bit can be flipped later by moving its output wire to the other cell in metal.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            wire high;
            wire low;

            (* keep *)
            TIEHIx1_ASAP7_75t_L u_high (
                .H (high)
            );

            (* keep *)
            TIELOx1_ASAP7_75t_L u_low (
                .L (low)
            );

            if (REVISION[bit_index]) begin : g_set
                assign revision[bit_index] = high;
            end else begin : g_clear
                assign revision[bit_index] = low;
            end
        end
    endgenerate

endmodule
