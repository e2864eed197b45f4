// Booth multiply-add unit test
module booth_mul_add_tb;

    localparam int LANE_VECTORS = 2000000;

    logic [16:0] lane_a;
    logic [15:0] lane_b;
    logic [15:0] lane_c;
    logic        lane_bias;
    logic [15:0] lane_result;

    logic [13:0] vox_a;
    logic [15:0] vox_b;
    logic [0:0]  vox_c;
    logic        vox_bias;
    logic [17:0] vox_result;

    booth_mul_add #(.A_WIDTH(17), .B_WIDTH(16), .C_WIDTH(16), .FRAC(15), .OUT_WIDTH(16)) lane_dut (
        .multiplicand(lane_a), .multiplier(lane_b), .addend(lane_c), .round_bias(lane_bias), .result(lane_result));

    booth_mul_add #(.A_WIDTH(14), .B_WIDTH(16), .C_WIDTH(1), .FRAC(12), .OUT_WIDTH(18)) vox_dut (
        .multiplicand(vox_a), .multiplier(vox_b), .addend(vox_c), .round_bias(vox_bias), .result(vox_result));

    int errors = 0;

    int ties [2];

    // Round the exact sum down, or with the bias up from above one half
    // ROUND_BIAS_NEAREST is set for the speed grade's multiply-add, whose bias also rounds a tie
    // away from zero. The tie takes the sign of the integer part at the result's width, which
    // differs from the exact sign only where the result overflows.
    function automatic longint expect_value(longint a, longint b, longint c, int frac, int bias, int out_width);
        longint total;
        longint half;
        longint integer_part;
        longint remainder;
        logic   negative;
        half = 64'sd1 <<< (frac - 1);
        total = a * b + (c <<< frac);
        integer_part = total >>> frac;
        remainder = total - (integer_part <<< frac);
        negative = integer_part[out_width - 1];
        if (bias && remainder > half) integer_part++;
`ifdef ROUND_BIAS_NEAREST
        if (bias && remainder == half && !negative) integer_part++;
`endif
        if (remainder == half) ties[negative]++;
        return integer_part & ((64'sd1 <<< out_width) - 1);
    endfunction

    task automatic check_lane(logic [16:0] a, logic [15:0] b, logic [15:0] c, logic bias);
        longint want;
        lane_a = a; lane_b = b; lane_c = c; lane_bias = bias;
        #1;
        want = expect_value($signed(a), longint'(b), $signed(c), 15, bias, 16);
        if (lane_result !== want[15:0]) begin
            errors++;
            if (errors < 10) $display("lane mismatch a=%0d b=%0d c=%0d bias=%0d got %0d want %0d",
                                      $signed(a), b, $signed(c), bias, lane_result, want[15:0]);
        end
    endtask

    task automatic check_vox(logic [13:0] a, logic [15:0] b, logic c, logic bias);
        longint want;
        vox_a = a; vox_b = b; vox_c = c; vox_bias = bias;
        #1;
        want = expect_value($signed(a), longint'(b), c ? -1 : 0, 12, bias, 18);
        if (vox_result !== want[17:0]) begin
            errors++;
            if (errors < 10) $display("voxelizer mismatch a=%0d b=%0d c=%0d bias=%0d got %0d want %0d",
                                      $signed(a), b, c, bias, vox_result, want[17:0]);
        end
    endtask

    // Make a product that ends in exactly one half
    // The multiplier's lowest one is at column k and the multiplicand's at column FRAC - 1 - k, so
    // the product's lowest one lands at column FRAC - 1.
    task automatic check_lane_tie(logic bias);
        int k;
        logic [16:0] a;
        logic [15:0] b;
        k = $urandom_range(14);
        b = 16'(($urandom | 1) << k);
        a = 17'($urandom);
        a = ((a >> (15 - k)) << (15 - k)) | (17'd1 << (14 - k));
        check_lane(a, b, $urandom, bias);
    endtask

    task automatic check_vox_tie(logic bias);
        int k;
        logic [13:0] a;
        logic [15:0] b;
        k = $urandom_range(11);
        b = 16'(($urandom | 1) << k);
        a = 14'($urandom);
        a = ((a >> (12 - k)) << (12 - k)) | (14'd1 << (11 - k));
        check_vox(a, b, $urandom, bias);
    endtask

    initial begin
        int n;
        logic [16:0] corner_a [0:7];
        logic [15:0] corner_b [0:7];
        corner_a = '{17'h00000, 17'h00001, 17'h1FFFF, 17'h0FFFF, 17'h10000, 17'h10001, 17'h08000, 17'h17FFF};
        corner_b = '{16'h0000, 16'h0001, 16'hFFFF, 16'h8000, 16'h7FFF, 16'hAAAA, 16'h5555, 16'hC000};

        $display("lane corners");
        for (int i = 0; i < 8; i++)
            for (int k = 0; k < 8; k++)
                for (int m = 0; m < 8; m++)
                    for (int bias = 0; bias < 2; bias++)
                        check_lane(corner_a[i], corner_b[k], corner_a[m][15:0], bias[0]);

        $display("lane sweep of every multiplier with random operands");
        for (int b = 0; b < 65536; b++)
            for (int r = 0; r < 8; r++)
                check_lane($urandom, b[15:0], $urandom, $urandom);

        $display("lane random, %0d vectors", LANE_VECTORS);
        for (n = 0; n < LANE_VECTORS; n++)
            check_lane($urandom, $urandom, $urandom, $urandom);

        // Fold the ties at -0.5 and +0.5 of the lane with old weight 2 and new weight 1
        $display("lane ties at -0.5 and +0.5, difference 8192 at factor 10922");
        for (int bias = 0; bias < 2; bias++) begin
            check_lane(17'd8192, 16'd10922, -16'sd2731, bias[0]);
            check_lane(17'd8192, 16'd10922, -16'sd2730, bias[0]);
        end

        $display("lane random ties, %0d vectors", LANE_VECTORS / 10);
        for (n = 0; n < LANE_VECTORS / 10; n++)
            check_lane_tie($urandom);

        $display("voxelizer sweep of every multiplier with random operands");
        for (int b = 0; b < 65536; b++)
            for (int r = 0; r < 8; r++)
                check_vox($urandom, b[15:0], $urandom, $urandom);

        $display("voxelizer sweep of every multiplicand at full-scale multipliers");
        for (int a = 0; a < 16384; a++)
            for (int r = 0; r < 8; r++) begin
                check_vox(a[13:0], corner_b[r], 1'b0, 1'b0);
                check_vox(a[13:0], corner_b[r], 1'b1, 1'b1);
            end

        $display("voxelizer random ties, %0d vectors", LANE_VECTORS / 10);
        for (n = 0; n < LANE_VECTORS / 10; n++)
            check_vox_tie($urandom);

        $display("ties checked: %0d with a negative integer part, %0d with a positive one", ties[1], ties[0]);
        if (ties[0] == 0 || ties[1] == 0) begin
            errors++; $display("a tie of one sign was not covered");
        end
        if (errors == 0) $display("PASS booth_mul_add");
        else $error("FAIL booth_mul_add, %0d mismatches", errors);
        $finish;
    end

endmodule
