// Multiply-add lane

module ppu_mac_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        in_valid,
    input  wire [30:0] in_a,
    input  wire [30:0] in_b,
    input  wire [30:0] in_c,
    output wire        out_valid,
    output wire [30:0] out_result
);

    // The Booth rows carry an inverted sign bit at bit 33 of each row. This
    // constant subtracts the 2^(33+2i) that those bits add, modulo 2^62.
    localparam [61:0] SIGN_OFFSET = 62'h1555555600000000;

    localparam [32:0] MODULUS = 33'd2013265921;

    genvar i;

    // Stage registers
    reg        s1_valid;
    reg        s2_valid;
    reg        s3_valid;
    reg        s4_valid;
    reg        s5_valid;
    reg        s6_valid;
    reg        s7_valid;
    reg        s8_valid;
    reg        s9_valid;
    reg        s10_valid;

    reg [30:0] s1_a;
    reg [30:0] s1_b;
    reg [30:0] s1_c;

    reg [61:0] s2_row0;
    reg [61:0] s2_row1;
    reg [61:0] s2_row2;
    reg [61:0] s2_row3;

    reg [26:0] s3_low;
    reg        s3_low_carry;
    reg [34:0] s3_high_sum;
    reg [34:0] s3_high_carry;

    reg [61:0] s4_product;

    reg [31:0] s5_quotient;
    reg [4:0]  s5_high_lsbs;
    reg [26:0] s5_low;

    reg [32:0] s6_difference;

    reg [30:0] s7_result;
    reg [30:0] s8_result;
    reg [30:0] s9_result;
    reg [30:0] s10_result;

    // Lane clock gate
    wire lane_enable = in_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid | s8_valid | s9_valid | s10_valid | rst;
    wire lane_clk;

    ppu_clock_gate lane_clock_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // Valid pipeline
    always @(posedge lane_clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
            s7_valid <= 1'b0;
            s8_valid <= 1'b0;
            s9_valid <= 1'b0;
            s10_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
            s6_valid <= s5_valid;
            s7_valid <= s6_valid;
            s8_valid <= s7_valid;
            s9_valid <= s8_valid;
            s10_valid <= s9_valid;
        end
    end

    // Stage 1: operand register
    always @(posedge lane_clk) begin
        s1_a <= in_a;
        s1_b <= in_b;
        s1_c <= in_c;
    end

    // Stage 2: radix-4 Booth rows of a*b, with c and the sign offset as row 16
    wire [32:0] booth_bits = {1'b0, s1_b, 1'b0};
    wire [15:0] booth_negative;
    wire [61:0] booth_row [0:15];
    wire [61:0] level0 [0:16];

    generate
        for (i = 0; i < 16; i = i + 1) begin : booth
            wire [2:0]  triple = booth_bits[2*i+2:2*i];
            wire        one = triple[1] ^ triple[0];
            wire        two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
            wire [31:0] magnitude = ({32{one}} & {1'b0, s1_a}) | ({32{two}} & {s1_a, 1'b0});
            wire [32:0] pattern = {1'b0, magnitude} ^ {33{triple[2]}};
            assign booth_negative[i] = triple[2];
            assign booth_row[i] = {28'd0, ~triple[2], pattern} << (2 * i);
        end
    endgenerate

    // Place each row's negate bit in the free low bits of the next row
    assign level0[0] = booth_row[0];

    generate
        for (i = 1; i < 16; i = i + 1) begin : negate_merge
            assign level0[i] = booth_row[i] | ({61'd0, booth_negative[i-1]} << (2 * i - 2));
        end
    endgenerate

    assign level0[16] = SIGN_OFFSET | {31'd0, s1_c};

    // Compress 17 rows to 12
    wire [61:0] level1 [0:11];

    generate
        for (i = 0; i < 5; i = i + 1) begin : compress1
            assign level1[2*i] = level0[3*i] ^ level0[3*i+1] ^ level0[3*i+2];
            assign level1[2*i+1] = ((level0[3*i] & level0[3*i+1]) | (level0[3*i] & level0[3*i+2]) | (level0[3*i+1] & level0[3*i+2])) << 1;
        end
    endgenerate

    assign level1[10] = level0[15];
    assign level1[11] = level0[16];

    // Compress 12 rows to 8
    wire [61:0] level2 [0:7];

    generate
        for (i = 0; i < 4; i = i + 1) begin : compress2
            assign level2[2*i] = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
            assign level2[2*i+1] = ((level1[3*i] & level1[3*i+1]) | (level1[3*i] & level1[3*i+2]) | (level1[3*i+1] & level1[3*i+2])) << 1;
        end
    endgenerate

    // Compress 8 rows to 6
    wire [61:0] level3 [0:5];

    generate
        for (i = 0; i < 2; i = i + 1) begin : compress3
            assign level3[2*i] = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
            assign level3[2*i+1] = ((level2[3*i] & level2[3*i+1]) | (level2[3*i] & level2[3*i+2]) | (level2[3*i+1] & level2[3*i+2])) << 1;
        end
    endgenerate

    assign level3[4] = level2[6];
    assign level3[5] = level2[7];

    // Compress 6 rows to 4
    wire [61:0] level4 [0:3];

    generate
        for (i = 0; i < 2; i = i + 1) begin : compress4
            assign level4[2*i] = level3[3*i] ^ level3[3*i+1] ^ level3[3*i+2];
            assign level4[2*i+1] = ((level3[3*i] & level3[3*i+1]) | (level3[3*i] & level3[3*i+2]) | (level3[3*i+1] & level3[3*i+2])) << 1;
        end
    endgenerate

    always @(posedge lane_clk) begin
        s2_row0 <= level4[0];
        s2_row1 <= level4[1];
        s2_row2 <= level4[2];
        s2_row3 <= level4[3];
    end

    // Stage 3: compress 4 rows to 2
    wire [61:0] level5_sum = s2_row0 ^ s2_row1 ^ s2_row2;
    wire [61:0] level5_carry = ((s2_row0 & s2_row1) | (s2_row0 & s2_row2) | (s2_row1 & s2_row2)) << 1;
    wire [61:0] level6_sum = level5_sum ^ level5_carry ^ s2_row3;
    wire [61:0] level6_carry = ((level5_sum & level5_carry) | (level5_sum & s2_row3) | (level5_carry & s2_row3)) << 1;

    // Add the low 27 bits and keep the upper rows in carry-save form
    wire [27:0] low_sum = {1'b0, level6_sum[26:0]} + {1'b0, level6_carry[26:0]};

    always @(posedge lane_clk) begin
        s3_low <= low_sum[26:0];
        s3_low_carry <= low_sum[27];
        s3_high_sum <= level6_sum[61:27];
        s3_high_carry <= level6_carry[61:27];
    end

    // Stage 4: upper adder
    wire [34:0] high_sum = s3_high_sum + s3_high_carry + {34'd0, s3_low_carry};

    always @(posedge lane_clk) begin
        s4_product <= {high_sum, s3_low};
    end

    // Stage 5: quotient of the high part by 15
    // With high = product[61:27] and p - 1 = 15 * 2^27, high = 15*q + r gives
    // product == r * 2^27 + low - q (mod p). The series below underestimates
    // high/15 by less than 1, so q is exact or one short and r lies in 0..29.
    wire [34:0] high = s4_product[61:27];
    wire [39:0] scaled_sum = {high, 4'd0} + {5'd0, high} + {9'd0, high[34:4]} + {13'd0, high[34:8]} + {17'd0, high[34:12]} + {21'd0, high[34:16]} + {25'd0, high[34:20]} + {29'd0, high[34:24]};

    always @(posedge lane_clk) begin
        s5_quotient <= scaled_sum[39:8];
        s5_high_lsbs <= high[4:0];
        s5_low <= s4_product[26:0];
    end

    // Stage 6: fold the quotient back
    // Only the low 5 bits of high - 15*q are needed, because the remainder is below 30.
    wire [4:0]  remainder = s5_high_lsbs + s5_quotient[4:0] - {s5_quotient[0], 4'd0};
    wire [32:0] difference = {1'b0, remainder, s5_low} - {1'b0, s5_quotient};

    always @(posedge lane_clk) begin
        s6_difference <= difference;
    end

    // Stage 7: correction
    // The difference lies in [-p, 2p), so no +2p candidate is needed. A quotient
    // above p needs a high part above 15*p, where the series is short by more
    // than 7/15, so an exact quotient comes with a remainder of 8 or more and a
    // short one with 15 or more.
    wire [32:0] minus_modulus = s6_difference - MODULUS;
    wire [32:0] plus_modulus = s6_difference + MODULUS;
    reg  [30:0] corrected;

    always @* begin
        if (!minus_modulus[32])
            corrected = minus_modulus[30:0];
        else if (!s6_difference[32])
            corrected = s6_difference[30:0];
        else
            corrected = plus_modulus[30:0];
    end

    always @(posedge lane_clk) begin
        s7_result <= corrected;
    end

    // Stages 8 to 10: result delay
    // The scheduler's issue pattern is built on a latency of exactly 10 cycles.
    always @(posedge lane_clk) begin
        s8_result <= s7_result;
        s9_result <= s8_result;
        s10_result <= s9_result;
    end

    assign out_valid = s10_valid;
    assign out_result = s10_result;

endmodule
