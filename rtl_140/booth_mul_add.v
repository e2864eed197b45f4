// Booth multiply-add
module booth_mul_add #(
    parameter A_WIDTH = 17,
    parameter B_WIDTH = 16,
    parameter C_WIDTH = 16,
    parameter FRAC = 15,
    parameter OUT_WIDTH = 16
) (
    input  [A_WIDTH-1:0]   multiplicand,
    input  [B_WIDTH-1:0]   multiplier,
    input  [C_WIDTH-1:0]   addend,
    input                  round_bias,
    output [OUT_WIDTH-1:0] result
);

    // Columns above TOTAL only carry bits of the discarded upper product.
    localparam TOTAL = FRAC + OUT_WIDTH;
    localparam DIGITS = B_WIDTH / 2 + 1;
    localparam PP_WIDTH = A_WIDTH + 1;
    localparam ROWS = 11;

    // Sum the weights of the inverted sign bits
    function [TOTAL-1:0] sign_constant;
        input integer digit_count;
        integer j;
        reg [TOTAL-1:0] total;
        begin
            total = {TOTAL{1'b0}};
            for (j = 0; j < digit_count; j = j + 1) begin
                if (PP_WIDTH - 1 + 2 * j < TOTAL) begin
                    total = total + ({{TOTAL-1{1'b0}}, 1'b1} << (PP_WIDTH - 1 + 2 * j));
                end
            end
            if (C_WIDTH - 1 + FRAC < TOTAL) begin
                total = total + ({{TOTAL-1{1'b0}}, 1'b1} << (C_WIDTH - 1 + FRAC));
            end
            sign_constant = ~total + {{TOTAL-1{1'b0}}, 1'b1};
        end
    endfunction

    // Compress four rows into two
    function [2*TOTAL-1:0] compress_4_2;
        input [TOTAL-1:0] a;
        input [TOTAL-1:0] b;
        input [TOTAL-1:0] c;
        input [TOTAL-1:0] d;
        reg [TOTAL-1:0] first_sum;
        reg [TOTAL-1:0] first_carry;
        reg [TOTAL-1:0] second_sum;
        reg [TOTAL-1:0] second_carry;
        begin
            first_sum = a ^ b ^ c;
            first_carry = ((a & b) | (a & c) | (b & c)) << 1;
            second_sum = first_sum ^ d ^ first_carry;
            second_carry = ((first_sum & d) | (first_sum & first_carry) | (d & first_carry)) << 1;
            compress_4_2 = {second_carry, second_sum};
        end
    endfunction

    // Compress three rows into two
    function [2*TOTAL-1:0] compress_3_2;
        input [TOTAL-1:0] a;
        input [TOTAL-1:0] b;
        input [TOTAL-1:0] c;
        reg [TOTAL-1:0] sum;
        reg [TOTAL-1:0] carry;
        begin
            sum = a ^ b ^ c;
            carry = ((a & b) | (a & c) | (b & c)) << 1;
            compress_3_2 = {carry, sum};
        end
    endfunction

    localparam [TOTAL-1:0] SIGN_CONSTANT = sign_constant(DIGITS);

    wire [2*DIGITS:0]    multiplier_bits;
    wire [PP_WIDTH:0]    multiplicand_bits;
    wire [DIGITS-1:0]    digit_negative;
    wire [TOTAL-1:0]     rows [0:ROWS-1];

    assign multiplier_bits = {{2*DIGITS-B_WIDTH{1'b0}}, multiplier, 1'b0};
    assign multiplicand_bits = {multiplicand[A_WIDTH-1], multiplicand, 1'b0};

    // Build one partial product row per Booth digit
    genvar j;
    genvar i;
    generate
        for (j = 0; j < DIGITS; j = j + 1) begin : digit
            wire                one;
            wire                two;
            wire [PP_WIDTH-1:0] product;
            wire [PP_WIDTH-1:0] row_bits;
            wire [TOTAL-1:0]    placed;

            assign one = multiplier_bits[2*j+1] ^ multiplier_bits[2*j];
            assign two = (multiplier_bits[2*j+2] & ~multiplier_bits[2*j+1] & ~multiplier_bits[2*j])
                       | (~multiplier_bits[2*j+2] & multiplier_bits[2*j+1] & multiplier_bits[2*j]);
            assign digit_negative[j] = multiplier_bits[2*j+2] & ~(multiplier_bits[2*j+1] & multiplier_bits[2*j]);

            for (i = 0; i < PP_WIDTH; i = i + 1) begin : bit_select
                assign product[i] = ((one & multiplicand_bits[i+1]) | (two & multiplicand_bits[i])) ^ digit_negative[j];
            end

            // Invert the sign bit and let the constant row restore it
            assign row_bits = {~product[PP_WIDTH-1], product[PP_WIDTH-2:0]};

            // Put the previous digit's increment two columns below this row.
            // The top digit of an unsigned multiplier is 0 or +1, so its own increment is always 0.
            if (j == 0) begin : first
                assign placed = {{TOTAL-PP_WIDTH{1'b0}}, row_bits};
            end else begin : later
                assign placed = ({{TOTAL-PP_WIDTH{1'b0}}, row_bits} << (2 * j))
                              | ({{TOTAL-1{1'b0}}, digit_negative[j-1]} << (2 * j - 2));
            end
            assign rows[j] = placed;
        end

        // Pad the rows of a narrower multiplier
        for (j = DIGITS; j < ROWS - 2; j = j + 1) begin : unused_digit
            assign rows[j] = {TOTAL{1'b0}};
        end
    endgenerate

    // Place the addend above the fraction columns
    wire [C_WIDTH-1:0] addend_bits;

    generate
        if (C_WIDTH == 1) begin : single_bit_addend
            assign addend_bits = ~addend;
        end else begin : wide_addend
            assign addend_bits = {~addend[C_WIDTH-1], addend[C_WIDTH-2:0]};
        end
    endgenerate

    assign rows[ROWS-2] = {{TOTAL-C_WIDTH{1'b0}}, addend_bits} << FRAC;

    // Share one row between the rounding bias and the sign constant.
    // The constant starts at column A_WIDTH or FRAC, above the bias columns.
    wire [TOTAL-1:0] bias_row;

    assign bias_row = {{TOTAL-FRAC+1{1'b0}}, {FRAC-1{round_bias}}};
    assign rows[ROWS-1] = SIGN_CONSTANT | bias_row;

    // Reduce eleven rows to two
    wire [TOTAL-1:0] level1_sum [0:2];
    wire [TOTAL-1:0] level1_carry [0:2];
    wire [TOTAL-1:0] level2_sum;
    wire [TOTAL-1:0] level2_carry;
    wire [TOTAL-1:0] sum_row;
    wire [TOTAL-1:0] carry_row;

    assign {level1_carry[0], level1_sum[0]} = compress_4_2(rows[0], rows[1], rows[2], rows[3]);
    assign {level1_carry[1], level1_sum[1]} = compress_4_2(rows[4], rows[5], rows[6], rows[7]);
    assign {level1_carry[2], level1_sum[2]} = compress_3_2(rows[8], rows[9], rows[10]);

    assign {level2_carry, level2_sum} = compress_4_2(level1_sum[0], level1_carry[0], level1_sum[1], level1_carry[1]);

    assign {carry_row, sum_row} = compress_4_2(level1_sum[2], level1_carry[2], level2_sum, level2_carry);

    // Add the fraction columns for their carry alone
    wire [FRAC:0] fraction_sum;
    wire          fraction_carry;

    assign fraction_sum = {1'b0, sum_row[FRAC-1:0]} + {1'b0, carry_row[FRAC-1:0]};
    assign fraction_carry = fraction_sum[FRAC];

    // Find a tie from the operands
    // The fraction columns hold the product's low FRAC bits, which are exactly one half when the
    // two operands' lowest set bits lie FRAC-1 columns apart in total. Registered operands give
    // that long before the compressor's rows, so the tie costs the select no time.
    localparam TIE_COLUMNS = FRAC;

    wire [TIE_COLUMNS-1:0] multiplicand_lowest;
    wire [TIE_COLUMNS-1:0] multiplier_lowest;
    wire [TIE_COLUMNS-1:0] multiplicand_below;
    wire [TIE_COLUMNS-1:0] multiplier_below;

    assign multiplicand_below[0] = 1'b0;
    assign multiplier_below[0] = 1'b0;
    assign multiplicand_lowest[0] = multiplicand[0];
    assign multiplier_lowest[0] = multiplier[0];

    genvar bit_index;
    generate
        for (bit_index = 1; bit_index < TIE_COLUMNS; bit_index = bit_index + 1) begin : lowest
            assign multiplicand_below[bit_index] = multiplicand_below[bit_index-1] | multiplicand[bit_index-1];
            assign multiplier_below[bit_index] = multiplier_below[bit_index-1] | multiplier[bit_index-1];
            assign multiplicand_lowest[bit_index] = multiplicand[bit_index] & ~multiplicand_below[bit_index];
            assign multiplier_lowest[bit_index] = multiplier[bit_index] & ~multiplier_below[bit_index];
        end
    endgenerate

    wire [TIE_COLUMNS-1:0] half_pairs;

    generate
        for (bit_index = 0; bit_index < TIE_COLUMNS; bit_index = bit_index + 1) begin : pair
            assign half_pairs[bit_index] = multiplicand_lowest[bit_index] & multiplier_lowest[TIE_COLUMNS-1-bit_index];
        end
    endgenerate

    (* keep *) wire fraction_half;

    assign fraction_half = |half_pairs;

    // Round up on the carry, or on a tie while the bias is on
    // The bias input is low in revision A, which then truncates. With the bias high, a half less
    // one LSB is added to the fraction, so only a tie is left for the sign to decide below.
    (* keep *) wire round_select;

    assign round_select = fraction_carry | (fraction_half & round_bias);

    // Add the integer columns for both carries.
    // The sum plus one is written as ~(~s + ~c) and both sums are kept, so that synthesis
    // builds two adders side by side instead of an increment behind the first one.
    (* keep *) wire [OUT_WIDTH-1:0] integer_sum;
    (* keep *) wire [OUT_WIDTH-1:0] integer_sum_plus_one;

    assign integer_sum = sum_row[TOTAL-1:FRAC] + carry_row[TOTAL-1:FRAC];
    assign integer_sum_plus_one = ~(~sum_row[TOTAL-1:FRAC] + ~carry_row[TOTAL-1:FRAC]);

    // Detect the integer sum's sign on its own
    // The sign is the top column's two bits with the carry into that column. A prefix tree of
    // generate and propagate pairs over the integer columns below it gives that carry in
    // log2(OUT_WIDTH - 1) levels, apart from the adders, so the sign comes no later than the
    // adders' sums.
    localparam LOW_COLUMNS = OUT_WIDTH - 1;
    localparam LEVELS = $clog2(LOW_COLUMNS);

    // Level k of the tree takes columns k * LOW_COLUMNS and up of these vectors.
    wire [(LEVELS+1)*LOW_COLUMNS-1:0] column_generate;
    wire [(LEVELS+1)*LOW_COLUMNS-1:0] column_propagate;

    assign column_generate[LOW_COLUMNS-1:0] = sum_row[TOTAL-2:FRAC] & carry_row[TOTAL-2:FRAC];
    assign column_propagate[LOW_COLUMNS-1:0] = sum_row[TOTAL-2:FRAC] ^ carry_row[TOTAL-2:FRAC];

    genvar level;
    genvar column;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : prefix
            for (column = 0; column < LOW_COLUMNS; column = column + 1) begin : span
                localparam HERE = level * LOW_COLUMNS + column;
                localparam NEXT = HERE + LOW_COLUMNS;
                if (column >= (1 << level)) begin : combine
                    assign column_generate[NEXT] = column_generate[HERE]
                        | (column_propagate[HERE] & column_generate[HERE-(1<<level)]);
                    assign column_propagate[NEXT] = column_propagate[HERE] & column_propagate[HERE-(1<<level)];
                end else begin : pass
                    assign column_generate[NEXT] = column_generate[HERE];
                    assign column_propagate[NEXT] = column_propagate[HERE];
                end
            end
        end
    endgenerate

    (* keep *) wire integer_negative;

    assign integer_negative = sum_row[TOTAL-1] ^ carry_row[TOTAL-1] ^ column_generate[(LEVELS+1)*LOW_COLUMNS-1];

    // Select on the sign, then round
    // A negative sum rounds up on the carry alone, and any other on the carry or a tie. The sign
    // chooses between the two early selects in one gate, ahead of the result's multiplexer.
    wire round_up;

    assign round_up = integer_negative ? fraction_carry : round_select;
    assign result = round_up ? integer_sum_plus_one : integer_sum;

endmodule
