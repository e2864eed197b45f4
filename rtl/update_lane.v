// Voxel update lane
module update_lane #(
    parameter WIDTH = 29
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              phase,
    input              queue_valid,
    input  [WIDTH-1:0] queue_data,
    output             queue_pop,
    output             popped,
    input              page_active,
    input              engine_read,
    input              engine_write,
    input  [8:0]       engine_address,
    input  [47:0]      engine_write_data,
    output [47:0]      read_data,
    output             wrote,
    output             idle
);

    // Issue only at edges that end a cycle of phase 0
    assign queue_pop = queue_valid & ~phase & ~page_active;

    // Track the stages
    reg read_pending;
    reg issue_valid;
    reg word_valid;
    reg update_valid;
    reg forward_valid;

    wire sram_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            issue_valid <= 1'b0;
            word_valid <= 1'b0;
            update_valid <= 1'b0;
            forward_valid <= 1'b0;
        end else begin
            read_pending <= sram_read;
            issue_valid <= queue_pop;
            word_valid <= issue_valid;
            update_valid <= word_valid;
            forward_valid <= update_valid;
        end
    end

    assign popped = issue_valid;
    assign wrote = forward_valid;
    assign idle = ~(issue_valid | word_valid | update_valid);

    // Capture the entry at issue.
    // It stays until the next issue, two edges later at the earliest, so stage A reads it directly.
    wire        issue_clk;
    reg  [8:0]  issue_address;
    reg         issue_half;
    reg  [15:0] issue_distance;
    reg  [1:0]  issue_weight;
    reg         issue_camera;

    clock_gate issue_gate (
        .clk         (clk),
        .enable      (queue_pop),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_address <= 9'd0;
            issue_half <= 1'b0;
            issue_distance <= 16'd0;
            issue_weight <= 2'd0;
            issue_camera <= 1'b0;
        end else begin
            issue_address <= queue_data[8:0];
            issue_half <= queue_data[9];
            issue_distance <= queue_data[25:10];
            issue_weight <= queue_data[27:26];
            issue_camera <= queue_data[28];
        end
    end

    // Register the read data straight from the macro (stage R)
    wire        word_clk;
    wire [47:0] sram_read_data;
    reg  [47:0] stored_word;

    clock_gate word_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_word <= 48'd0;
        end else begin
            stored_word <= sram_read_data;
        end
    end

    assign read_data = stored_word;

    // Take the word written at the previous edge when it has the same address.
    // The forwarding register keeps the written word as its two voxels, so that the half select
    // sits here in stage A and not behind the multiply-add. The address and half compares are
    // registered a cycle ahead (see below).
    reg  [23:0] forward_voxel;
    reg  [23:0] forward_other_voxel;
    reg         forward_hit;
    reg         same_half;

    // Pick the voxel
    wire [23:0] old_voxel;
    wire [23:0] other_voxel;
    wire [15:0] old_distance;
    wire [5:0]  old_weight;
    wire [1:0]  old_mask;

    assign old_voxel = forward_hit ? (same_half ? forward_voxel : forward_other_voxel)
                                   : (issue_half ? stored_word[47:24] : stored_word[23:0]);
    assign other_voxel = forward_hit ? (same_half ? forward_other_voxel : forward_voxel)
                                     : (issue_half ? stored_word[23:0] : stored_word[47:24]);
    assign old_distance = old_voxel[15:0];
    assign old_weight = old_voxel[21:16];
    assign old_mask = old_voxel[23:22];

    // Subtract the distances
    wire [16:0] difference;

    assign difference = {issue_distance[15], issue_distance} - {old_distance[15], old_distance};

    // Tabulate floor(w_in x 32768 / (w_old + w_in)) by {w_in, w_old}
    wire [15:0] factor_table [0:255];
    wire [15:0] factor;

    genvar entry;
    generate
        for (entry = 0; entry < 256; entry = entry + 1) begin : factor_entry
            if (entry < 64) begin : no_weight
                assign factor_table[entry] = 16'd0;
            end else begin : weight
                assign factor_table[entry] = ((entry / 64) * 32768) / ((entry % 64) + (entry / 64));
            end
        end
    endgenerate

    assign factor = factor_table[{issue_weight, old_weight}];

    // Saturate the weight and mark the camera
    wire [6:0] weight_sum;
    wire [5:0] new_weight;
    wire [1:0] new_mask;

    assign weight_sum = {1'b0, old_weight} + {5'd0, issue_weight};
    assign new_weight = weight_sum[6] ? 6'd63 : weight_sum[5:0];
    assign new_mask = old_mask | (issue_camera ? 2'b10 : 2'b01);

    // Register stage A
    wire        update_clk;
    reg  [16:0] update_difference;
    reg  [15:0] update_factor;
    reg  [15:0] update_old_distance;
    reg  [5:0]  update_weight;
    reg  [1:0]  update_mask;
    reg  [23:0] update_other_voxel;
    reg         update_half;
    reg  [8:0]  update_address;

    clock_gate update_gate (
        .clk         (clk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gated_clk   (update_clk)
    );

    always @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            update_difference <= 17'd0;
            update_factor <= 16'd0;
            update_old_distance <= 16'd0;
            update_weight <= 6'd0;
            update_mask <= 2'd0;
            update_other_voxel <= 24'd0;
            update_half <= 1'b0;
            update_address <= 9'd0;
        end else begin
            update_difference <= difference;
            update_factor <= factor;
            update_old_distance <= old_distance;
            update_weight <= new_weight;
            update_mask <= new_mask;
            update_other_voxel <= other_voxel;
            update_half <= issue_half;
            update_address <= issue_address;
        end
    end

    // Compare with the predecessor one edge ahead
    // While an update waits for its read, a same-word predecessor two cycles ahead is in stage B,
    // and both addresses and halves are registers. Stage A then reads the compares as registers.
    wire select_clk;

    clock_gate select_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_hit <= 1'b0;
            same_half <= 1'b0;
        end else begin
            forward_hit <= update_valid & (update_address == issue_address);
            same_half <= (update_half == issue_half);
        end
    end

    // Hold the rounding bias low for revision A.
    // A kept tie cell drives it because synthesis drops the name of a constant wire and sweeps
    // the bias row behind it. Revision B ties this net high.
    (* keep *) wire round_bias;

    (* keep *) sg13g2_tielo round_bias_tie (
        .L_LO (round_bias)
    );

    // Fold the update into the old distance (stage B)
    wire [15:0] new_distance;

    booth_mul_add #(
        .A_WIDTH   (17),
        .B_WIDTH   (16),
        .C_WIDTH   (16),
        .FRAC      (15),
        .OUT_WIDTH (16)
    ) fold (
        .multiplicand (update_difference),
        .multiplier   (update_factor),
        .addend       (update_old_distance),
        .round_bias   (round_bias),
        .result       (new_distance)
    );

    // Build the word with the other voxel unchanged
    wire [23:0] new_voxel;
    wire [47:0] new_word;

    assign new_voxel = {update_mask, update_weight, new_distance};
    assign new_word = update_half ? {new_voxel, update_other_voxel} : {update_other_voxel, new_voxel};

    // Keep the written word for a same-word update two cycles behind
    wire forward_clk;

    clock_gate forward_gate (
        .clk         (clk),
        .enable      (update_valid),
        .test_enable (scan_en),
        .gated_clk   (forward_clk)
    );

    always @(posedge forward_clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_voxel <= 24'd0;
            forward_other_voxel <= 24'd0;
        end else begin
            forward_voxel <= new_voxel;
            forward_other_voxel <= update_other_voxel;
        end
    end

    // Lend the port to the brick engine during a page operation.
    // Lane reads fall on phase 0 edges and writes on phase 1 edges, so phase picks the address.
    wire        sram_write;
    wire        sram_enable;
    wire [8:0]  sram_address;
    wire [47:0] sram_write_data;

    assign sram_read = page_active ? engine_read : queue_pop;
    assign sram_write = page_active ? engine_write : update_valid;
    assign sram_enable = sram_read | sram_write;
    assign sram_address = page_active ? engine_address : (phase ? update_address : queue_data[8:0]);
    assign sram_write_data = page_active ? engine_write_data : new_word;

    voxel_sram memory (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .read       (sram_read),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    // Check the port sharing
    read_write_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sram_read && sram_write));
    idle_during_page: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(page_active && !idle));

endmodule
