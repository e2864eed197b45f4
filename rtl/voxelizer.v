// Point voxelizer

module voxelizer #(
    parameter BANKS = 12,
    parameter CAMERA = 0
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [3:0]  voxel_shift,
    input  [15:0] origin_x,
    input  [15:0] origin_y,
    input  [15:0] origin_z,
    input  [15:0] trunc_recip,
    input         in_valid,
    output        in_ready,
    input  [57:0] in_data,
    output        out_valid,
    input         out_ready,
    output [7:0]  out_sequence,
    output [4*BANKS-1:0] update_bank_mask,
    output [35:0] update_address,
    output        update_half,
    output [63:0] update_distance,
    output [1:0]  update_weight,
    output        dropped,
    output [2:0]  stage_valid,
    output [23:0] stage_sequence,
    output        empty
);

    // Camera 0 looks along z, camera 1 along y.
    localparam [4:0] AXIS_LAST = (CAMERA == 0) ? 5'd15 : 5'd31;
    localparam [4:0] AXIS_BEFORE_LAST = AXIS_LAST - 5'd1;
    localparam [3:0] BANK_COUNT = BANKS[3:0];
    localparam [5:0] BANKS_TIMES_1 = {2'b00, BANK_COUNT};
    localparam [5:0] BANKS_TIMES_2 = {1'b0, BANK_COUNT, 1'b0};
    localparam [5:0] BANKS_TIMES_4 = {BANK_COUNT, 2'b00};

    reg        v1_valid;
    reg        v1_keep;
    reg [7:0]  v1_sequence;
    reg [1:0]  v1_weight;
    reg [3:0]  v1_pair;
    reg        v1_half;
    reg [4:0]  v1_y;
    reg [3:0]  v1_z;
    reg [11:0] v1_fraction;

    reg        v2_valid;
    reg        v2_keep;
    reg [7:0]  v2_sequence;
    reg [1:0]  v2_weight;
    reg        v2_half;
    reg [4:0]  v2_y;
    reg [3:0]  v2_z;
    reg [15:0] v2_base;
    reg [3:0]  v2_bank;

    reg        v3_valid;
    reg        v3_keep;
    reg [7:0]  v3_sequence;
    reg [1:0]  v3_weight;
    reg        v3_half;
    reg [4*BANKS-1:0] v3_bank_mask;
    reg [35:0] v3_address;
    reg [63:0] v3_distance;

    // Advance the stages
    // A stage has room when some stage from it to V3 is empty or holds a dropped point, or when the
    // router takes the point in V3. Written this way, out_ready from the router enters every take
    // at its last gate.
    wire v3_full = v3_valid & v3_keep;
    wire v2_full = v2_valid & v3_full;
    wire v1_full = v1_valid & v2_full;
    wire v3_room = ~v3_full | out_ready;
    wire v2_room = ~v2_full | out_ready;
    wire v1_room = ~v1_full | out_ready;

    wire v3_leave = v3_valid & v3_room;
    wire v3_take = v2_valid & v3_room;
    wire v2_take = v1_valid & v2_room;
    wire v1_take = in_valid & v1_room;

    assign in_ready = v1_room;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v1_valid <= 1'b0;
            v2_valid <= 1'b0;
            v3_valid <= 1'b0;
        end else begin
            v1_valid <= v1_take | (v1_valid & ~v2_take);
            v2_valid <= v2_take | (v2_valid & ~v3_take);
            v3_valid <= v3_take | (v3_valid & ~v3_leave);
        end
    end

    // Gate the stage registers
    wire v1_clk;
    wire v2_clk;
    wire v3_clk;

    clock_gate u_v1_gate (
        .clk(clk),
        .enable(v1_take),
        .test_enable(scan_en),
        .gated_clk(v1_clk)
    );

    clock_gate u_v2_gate (
        .clk(clk),
        .enable(v2_take),
        .test_enable(scan_en),
        .gated_clk(v2_clk)
    );

    clock_gate u_v3_gate (
        .clk(clk),
        .enable(v3_take),
        .test_enable(scan_en),
        .gated_clk(v3_clk)
    );

    // V1: subtract the origin
    wire signed [16:0] delta_x = $signed({in_data[15], in_data[15:0]}) - $signed({origin_x[15], origin_x});
    wire signed [16:0] delta_y = $signed({in_data[31], in_data[31:16]}) - $signed({origin_y[15], origin_y});
    wire signed [16:0] delta_z = $signed({in_data[47], in_data[47:32]}) - $signed({origin_z[15], origin_z});

    // Shift to voxel indices
    // The axis coordinate is shifted with 12 zero bits below it, so the bits shifted out of the index are the fraction f.
    wire signed [16:0] delta_axis = (CAMERA == 0) ? delta_z : delta_y;
    wire signed [28:0] axis_scaled = $signed({delta_axis, 12'b0}) >>> voxel_shift;
    wire signed [16:0] index_axis = axis_scaled[28:12];
    wire signed [16:0] index_x = delta_x >>> voxel_shift;
    wire signed [16:0] index_y = (CAMERA == 0) ? (delta_y >>> voxel_shift) : index_axis;
    wire signed [16:0] index_z = (CAMERA == 0) ? index_axis : (delta_z >>> voxel_shift);

    // Check the range and the confidence
    wire inside_x = ~index_x[16] & (index_x[15:0] < {10'd0, BANKS_TIMES_2});
    wire inside_y = (index_y[16:5] == 12'd0);
    wire inside_z = (index_z[16:4] == 13'd0);
    wire confident = (in_data[49:48] != 2'd0);

    always @(posedge v1_clk) begin
        v1_keep <= inside_x & inside_y & inside_z & confident;
        v1_sequence <= in_data[57:50];
        v1_weight <= in_data[49:48];
        v1_pair <= index_x[4:1];
        v1_half <= index_x[0];
        v1_y <= index_y[4:0];
        v1_z <= index_z[3:0];
        v1_fraction <= axis_scaled[11:0];
    end

    // V2: multiply (f - 2048) by the reciprocal
    wire [13:0] centred_fraction = {{3{~v1_fraction[11]}}, v1_fraction[10:0]};

    // The product lies within -32768 to 32751, so its two top bits only repeat the sign.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    booth_mul_add #(
        .A_WIDTH(14),
        .B_WIDTH(16),
        .C_WIDTH(1),
        .FRAC(12),
        .OUT_WIDTH(18)
    ) u_multiply (
        .multiplicand(centred_fraction),
        .multiplier(trunc_recip),
        .addend(1'b0),
        .round_bias(1'b0),
        .result(product)
    );

    // Sum the bank
    // The sum stays below 64 for 10 to 14 banks, so three conditional subtractions reduce it.
    function [3:0] bank_of;
        input [5:0] sum;
        reg [5:0] rest;
        begin
            rest = sum;
            if (rest >= BANKS_TIMES_4)
                rest = rest - BANKS_TIMES_4;
            if (rest >= BANKS_TIMES_2)
                rest = rest - BANKS_TIMES_2;
            if (rest >= BANKS_TIMES_1)
                rest = rest - BANKS_TIMES_1;
            bank_of = rest[3:0];
        end
    endfunction

    wire [5:0] bank_sum = {2'b00, v1_pair} + {1'b0, v1_y} + {2'b00, v1_z};

    always @(posedge v2_clk) begin
        v2_keep <= v1_keep;
        v2_sequence <= v1_sequence;
        v2_weight <= v1_weight;
        v2_half <= v1_half;
        v2_y <= v1_y;
        v2_z <= v1_z;
        v2_base <= product[15:0];
        v2_bank <= bank_of(bank_sum);
    end

    // V3: step the distance by the reciprocal
    wire signed [18:0] base = {{3{v2_base[15]}}, v2_base};
    wire signed [18:0] recip = {3'b000, trunc_recip};
    wire signed [18:0] distance_near = base + recip;
    wire signed [18:0] distance_far = base - recip;
    wire signed [18:0] distance_farthest = base - (recip <<< 1);

    // Clip the distances to 16 bits
    function [15:0] clip;
        input [18:0] value;
        begin
            if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111)
                clip = value[15:0];
            else if (value[18])
                clip = 16'h8000;
            else
                clip = 16'h7fff;
        end
    endfunction

    wire [15:0] clip_near = clip(distance_near);
    wire [15:0] clip_far = clip(distance_far);
    wire [15:0] clip_farthest = clip(distance_farthest);

    // Decode the banks one-hot
    // The router reads the masks straight from its head, so the decode sits here, a stage early.
    // The other three banks are rotations of the point's own bank.
    wire [BANKS-1:0] mask_own;
    wire [BANKS-1:0] mask_near;
    wire [BANKS-1:0] mask_far;
    wire [BANKS-1:0] mask_farthest;

    genvar b;

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank_decode
            localparam [3:0] NUMBER = b;

            assign mask_own[b] = (v2_bank == NUMBER);
            assign mask_near[b] = mask_own[(b + 1) % BANKS];
            assign mask_far[b] = mask_own[(b + BANKS - 1) % BANKS];
            assign mask_farthest[b] = mask_own[(b + BANKS - 2) % BANKS];
        end
    endgenerate

    // Step the axis index
    wire [4:0] axis_index = (CAMERA == 0) ? {1'b0, v2_z} : v2_y;
    wire [4:0] axis_near = axis_index - 5'd1;
    wire [4:0] axis_far = axis_index + 5'd1;
    wire [4:0] axis_farthest = axis_index + 5'd2;

    wire [8:0] address_near = (CAMERA == 0) ? {axis_near[3:0], v2_y} : {v2_z, axis_near};
    wire [8:0] address_own = {v2_z, v2_y};
    wire [8:0] address_far = (CAMERA == 0) ? {axis_far[3:0], v2_y} : {v2_z, axis_far};
    wire [8:0] address_farthest = (CAMERA == 0) ? {axis_farthest[3:0], v2_y} : {v2_z, axis_farthest};

    // Flag the updates inside the volume
    wire near_inside = (axis_index != 5'd0);
    wire far_inside = (axis_index != AXIS_LAST);
    wire farthest_inside = (axis_index < AXIS_BEFORE_LAST);

    always @(posedge v3_clk) begin
        v3_keep <= v2_keep;
        v3_sequence <= v2_sequence;
        v3_weight <= v2_weight;
        v3_half <= v2_half;
        v3_bank_mask <= {mask_farthest & {BANKS{v2_keep & farthest_inside}},
                         mask_far & {BANKS{v2_keep & far_inside}},
                         mask_own & {BANKS{v2_keep}},
                         mask_near & {BANKS{v2_keep & near_inside}}};
        v3_address <= {address_farthest, address_far, address_own, address_near};
        v3_distance <= {clip_farthest, clip_far, v2_base, clip_near};
    end

    // Hand the point to the router
    assign out_valid = v3_valid & v3_keep;
    assign dropped = v3_valid & ~v3_keep;
    assign out_sequence = v3_sequence;
    assign update_bank_mask = v3_bank_mask;
    assign update_address = v3_address;
    assign update_half = v3_half;
    assign update_distance = v3_distance;
    assign update_weight = v3_weight;

    // Export the stages for the order check
    assign stage_valid = {v3_valid, v2_valid, v1_valid};
    assign stage_sequence = {v3_sequence, v2_sequence, v1_sequence};
    assign empty = ~v1_valid & ~v2_valid & ~v3_valid;

endmodule
