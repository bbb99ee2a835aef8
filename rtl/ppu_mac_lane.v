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
    reg [30:0] s1_c;
    reg [15:0] s1_booth_one;
    reg [15:0] s1_booth_two;
    reg [15:0] s1_booth_negative;

    reg [61:0] s2_row0;
    reg [61:0] s2_row1;
    reg [61:0] s2_row2;
    reg [61:0] s2_row3;

    reg [17:0] s3_low;
    reg        s3_low_carry;
    reg [43:0] s3_high_sum;
    reg [43:0] s3_high_carry;

    reg [61:0] s4_product;

    reg [39:0] s5_series_sum;
    reg [39:0] s5_series_carry;
    reg [4:0]  s5_high_lsbs;
    reg [26:0] s5_low;

    reg [31:0] s6_quotient;
    reg [4:0]  s6_high_lsbs;
    reg [26:0] s6_low;

    reg [5:0]  s7_difference_high;
    reg [26:0] s7_difference_low;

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

    // Stage 1: operand register, with b recoded into radix-4 Booth digits
    // The recoding sits ahead of the register because the operand ports have
    // slack to spare and each digit select fans out to a whole row.
    wire [32:0] booth_bits = {1'b0, in_b, 1'b0};
    wire [15:0] booth_one;
    wire [15:0] booth_two;
    wire [15:0] booth_negative;

    generate
        for (i = 0; i < 16; i = i + 1) begin : booth_digit
            wire [2:0] triple = booth_bits[2*i+2:2*i];
            assign booth_one[i] = triple[1] ^ triple[0];
            assign booth_two[i] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
            assign booth_negative[i] = triple[2];
        end
    endgenerate

    always @(posedge lane_clk) begin
        s1_a <= in_a;
        s1_c <= in_c;
        s1_booth_one <= booth_one;
        s1_booth_two <= booth_two;
        s1_booth_negative <= booth_negative;
    end

    // Stage 2: Booth rows of a*b, with c and the sign offset as row 16
    wire [61:0] booth_row [0:15];
    wire [61:0] level0 [0:16];

    generate
        for (i = 0; i < 16; i = i + 1) begin : booth
            wire [31:0] magnitude = ({32{s1_booth_one[i]}} & {1'b0, s1_a}) | ({32{s1_booth_two[i]}} & {s1_a, 1'b0});
            wire [32:0] pattern = {1'b0, magnitude} ^ {33{s1_booth_negative[i]}};
            assign booth_row[i] = {28'd0, ~s1_booth_negative[i], pattern} << (2 * i);
        end
    endgenerate

    // Place each row's negate bit in the free low bits of the next row
    assign level0[0] = booth_row[0];

    generate
        for (i = 1; i < 16; i = i + 1) begin : negate_merge
            assign level0[i] = booth_row[i] | ({61'd0, s1_booth_negative[i-1]} << (2 * i - 2));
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

    // Add the low 18 bits and keep the upper rows in carry-save form
    wire [18:0] low_sum = {1'b0, level6_sum[17:0]} + {1'b0, level6_carry[17:0]};

    always @(posedge lane_clk) begin
        s3_low <= low_sum[17:0];
        s3_low_carry <= low_sum[18];
        s3_high_sum <= level6_sum[61:18];
        s3_high_carry <= level6_carry[61:18];
    end

    // Stage 4: upper adder
    // The low carry enters through a set bit 0 so that the sum stays a
    // two-operand add and maps to a prefix adder.
    wire [44:0] high_sum = {s3_high_sum, 1'b1} + {s3_high_carry, s3_low_carry};

    always @(posedge lane_clk) begin
        s4_product <= {high_sum[44:1], s3_low};
    end

    // Stage 5: quotient series of the high part by 15, in carry-save form
    // With high = product[61:27] and p - 1 = 15 * 2^27, high = 15*q + r gives
    // product == r * 2^27 + low - q (mod p). The series below underestimates
    // high/15 by less than 1, so q is exact or one short and r lies in 0..29.
    wire [34:0] high = s4_product[61:27];
    wire [39:0] term [0:7];

    assign term[0] = {1'b0, high, 4'd0};
    assign term[1] = {5'd0, high};
    assign term[2] = {9'd0, high[34:4]};
    assign term[3] = {13'd0, high[34:8]};
    assign term[4] = {17'd0, high[34:12]};
    assign term[5] = {21'd0, high[34:16]};
    assign term[6] = {25'd0, high[34:20]};
    assign term[7] = {29'd0, high[34:24]};

    // Compress 8 terms to 6, 4, 3 and 2
    // The series stays below 2^40, so no carry leaves bit 39.
    wire [39:0] series1_sum0 = term[0] ^ term[1] ^ term[2];
    wire [39:0] series1_carry0 = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    wire [39:0] series1_sum1 = term[3] ^ term[4] ^ term[5];
    wire [39:0] series1_carry1 = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;

    wire [39:0] series2_sum0 = series1_sum0 ^ series1_carry0 ^ series1_sum1;
    wire [39:0] series2_carry0 = ((series1_sum0 & series1_carry0) | (series1_sum0 & series1_sum1) | (series1_carry0 & series1_sum1)) << 1;
    wire [39:0] series2_sum1 = series1_carry1 ^ term[6] ^ term[7];
    wire [39:0] series2_carry1 = ((series1_carry1 & term[6]) | (series1_carry1 & term[7]) | (term[6] & term[7])) << 1;

    wire [39:0] series3_sum = series2_sum0 ^ series2_carry0 ^ series2_sum1;
    wire [39:0] series3_carry = ((series2_sum0 & series2_carry0) | (series2_sum0 & series2_sum1) | (series2_carry0 & series2_sum1)) << 1;

    wire [39:0] series4_sum = series3_sum ^ series3_carry ^ series2_carry1;
    wire [39:0] series4_carry = ((series3_sum & series3_carry) | (series3_sum & series2_carry1) | (series3_carry & series2_carry1)) << 1;

    always @(posedge lane_clk) begin
        s5_series_sum <= series4_sum;
        s5_series_carry <= series4_carry;
        s5_high_lsbs <= high[4:0];
        s5_low <= s4_product[26:0];
    end

    // Stage 6: quotient adder
    wire [39:0] scaled_sum = s5_series_sum + s5_series_carry;

    always @(posedge lane_clk) begin
        s6_quotient <= scaled_sum[39:8];
        s6_high_lsbs <= s5_high_lsbs;
        s6_low <= s5_low;
    end

    // Stage 7: fold the quotient back
    // Only the low 5 bits of high - 15*q are needed, because the remainder is
    // below 30. The difference r*2^27 + low - q is kept as a signed 6-bit upper
    // part over the 27 low bits, and the low borrow only selects between two
    // upper parts computed beside it.
    wire [4:0]  remainder = s6_high_lsbs + s6_quotient[4:0] - {s6_quotient[0], 4'd0};
    wire [27:0] low_difference = {1'b0, s6_low} - {1'b0, s6_quotient[26:0]};
    wire [5:0]  upper_difference = {1'b0, remainder} - {1'b0, s6_quotient[31:27]};
    wire [5:0]  upper_borrowed = upper_difference - 6'd1;
    wire [5:0]  high_difference = low_difference[27] ? upper_borrowed : upper_difference;

    always @(posedge lane_clk) begin
        s7_difference_high <= high_difference;
        s7_difference_low <= low_difference[26:0];
    end

    // Stage 8: correction
    // Over every 35-bit high part the upper part lies in -10..15, so with
    // p = 15*2^27 + 1 the difference is at least p only when the upper part is
    // 15 and the low part is nonzero, and then d - p is the low part less one.
    // A negative upper part takes d + p, whose upper part fits in 4 bits.
    wire        low_zero = s7_difference_low == 27'd0;
    wire        low_full = &s7_difference_low;
    wire        over_modulus = s7_difference_high == 6'd15 && !low_zero;
    wire        negative = s7_difference_high[5];
    wire [26:0] low_decrement = s7_difference_low - 27'd1;
    wire [26:0] low_increment = s7_difference_low + 27'd1;
    wire [3:0]  high_increment = s7_difference_high[3:0] + 4'd15 + {3'd0, low_full};
    reg  [30:0] corrected;

    always @* begin
        if (over_modulus)
            corrected = {4'd0, low_decrement};
        else if (negative)
            corrected = {high_increment, low_increment};
        else
            corrected = {s7_difference_high[3:0], s7_difference_low};
    end

    always @(posedge lane_clk) begin
        s8_result <= corrected;
    end

    // Stages 9 and 10: result delay
    // The scheduler's issue pattern is built on a latency of exactly 10 cycles.
    always @(posedge lane_clk) begin
        s9_result <= s8_result;
        s10_result <= s9_result;
    end

    assign out_valid = s10_valid;
    assign out_result = s10_result;

endmodule
