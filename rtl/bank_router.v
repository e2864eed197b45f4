// Bank router

module bank_router #(
    parameter BANKS = 12,
    parameter QUEUE_DEPTH = 8
) (
    input                 clk,
    input                 rst_n,
    input                 scan_en,
    input  [1:0]          point_valid,
    output [1:0]          point_ready,
    input  [15:0]         point_sequence,
    input  [8*BANKS-1:0]  point_bank_mask,
    input  [71:0]         point_update_address,
    input  [1:0]          point_update_half,
    input  [127:0]        point_update_distance,
    input  [3:0]          point_update_weight,
    input  [1:0]          port_push,
    input  [15:0]         port_sequence,
    input  [3:0]          skid_valid,
    input  [31:0]         skid_sequence,
    input  [5:0]          stage_valid,
    input  [47:0]         stage_sequence,
    output [BANKS-1:0]    queue_write_valid,
    output [BANKS*29-1:0] queue_write_data,
    input  [BANKS-1:0]    lane_popped,
    output                empty,
    output                transport_empty
);

    localparam CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);
    localparam [CREDIT_WIDTH-1:0] CREDIT_LIMIT = QUEUE_DEPTH;

    wire [1:0]         head_valid;
    wire [15:0]        head_sequence;
    wire [8*BANKS-1:0] head_slot_mask;
    wire [2*BANKS-1:0] head_bank_mask;
    wire [71:0]        head_address;
    wire [1:0]         head_half;
    wire [127:0]       head_distance;
    wire [3:0]         head_weight;

    wire [1:0]         blocked;
    wire [1:0]         advance;
    wire [2*BANKS-1:0] bank_allowed;
    wire [2*BANKS-1:0] grant;
    wire [BANKS-1:0]   contested;
    wire [BANKS-1:0]   space;

    reg                tie_owner;

    // Compare two sequences
    // Sequence a is older than sequence b when (b - a) mod 256 lies in 1 to 127.
    function older;
        input [7:0] first;
        input [7:0] second;
        reg   [7:0] gap;
        begin
            gap = second - first;
            older = (gap != 8'd0) & ~gap[7];
        end
    endfunction

    // Leave V3's valid unused, because point_valid marks the kept point in V3
    /* verilator lint_off UNUSEDSIGNAL */
    wire [1:0] unused_stage_valid = {stage_valid[5], stage_valid[2]};
    /* verilator lint_on UNUSEDSIGNAL */

    genvar c;
    genvar b;
    genvar j;

    // Camera heads
    generate
        for (c = 0; c < 2; c = c + 1) begin : camera
            localparam OTHER = 1 - c;

            wire owner = (c == 0) ? ~tie_owner : tie_owner;

            reg                 valid;
            reg                 order_blocked;
            reg [7:0]           capture_sequence;
            reg [4*BANKS-1:0]   slot_mask;
            reg [BANKS-1:0]     bank_mask;
            reg [35:0]          update_address;
            reg                 half;
            reg [63:0]          update_distance;
            reg [1:0]           weight;

            // Load the head when it is empty or advances
            wire load = point_valid[c] & point_ready[c];
            wire head_clk;

            assign point_ready[c] = ~valid | advance[c];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    valid <= 1'b0;
                else
                    valid <= load | (valid & ~advance[c]);
            end

            clock_gate u_head_gate (
                .clk(clk),
                .enable(load),
                .test_enable(scan_en),
                .gated_clk(head_clk)
            );

            // Join the four slot masks into the point's bank mask
            wire [4*BANKS-1:0] incoming_slots = point_bank_mask[4*BANKS*c +: 4*BANKS];
            wire [BANKS-1:0] incoming_banks = incoming_slots[0 +: BANKS] | incoming_slots[BANKS +: BANKS]
                                            | incoming_slots[2*BANKS +: BANKS] | incoming_slots[3*BANKS +: BANKS];

            always @(posedge head_clk) begin
                capture_sequence <= point_sequence[8*c +: 8];
                slot_mask <= incoming_slots;
                bank_mask <= incoming_banks;
                update_address <= point_update_address[36*c +: 36];
                half <= point_update_half[c];
                update_distance <= point_update_distance[64*c +: 64];
                weight <= point_update_weight[2*c +: 2];
            end

            assign head_valid[c] = valid;
            assign head_sequence[8*c +: 8] = capture_sequence;
            assign head_slot_mask[4*BANKS*c +: 4*BANKS] = slot_mask;
            assign head_bank_mask[BANKS*c +: BANKS] = bank_mask;
            assign head_address[36*c +: 36] = update_address;
            assign head_half[c] = half;
            assign head_distance[64*c +: 64] = update_distance;
            assign head_weight[2*c +: 2] = weight;

            // List the other camera's points that stay in the block after this edge
            // Points move between the other camera's stages without leaving it. Only a point dropped
            // in V3 leaves, and the other head's point when it advances. A point pushed at the port
            // joins. A kept point in V3 is the one that point_valid offers.
            wire [5:0] staying_valid = {port_push[OTHER],
                                        point_valid[OTHER],
                                        stage_valid[3*OTHER +: 2],
                                        skid_valid[2*OTHER +: 2]};
            wire [47:0] staying_sequence = {port_sequence[8*OTHER +: 8],
                                            stage_sequence[24*OTHER +: 24],
                                            skid_sequence[16*OTHER +: 16]};

            // Check the order for both sequences that the head can hold after this edge
            wire [5:0] older_than_held;
            wire [5:0] older_than_incoming;

            for (j = 0; j < 6; j = j + 1) begin : order
                assign older_than_held[j] = staying_valid[j] & older(staying_sequence[8*j +: 8], capture_sequence);
                assign older_than_incoming[j] = staying_valid[j] & older(staying_sequence[8*j +: 8], point_sequence[8*c +: 8]);
            end

            wire head_older_than_held = head_valid[OTHER] & older(head_sequence[8*OTHER +: 8], capture_sequence);
            wire head_older_than_incoming = head_valid[OTHER] & older(head_sequence[8*OTHER +: 8], point_sequence[8*c +: 8]);

            // Keep both results apart
            // Synthesis would otherwise share one compare behind a select on load, which puts the
            // whole compare behind the accept loop.
            (* keep *) wire blocked_if_held;
            (* keep *) wire blocked_if_incoming;

            assign blocked_if_held = (|older_than_held) | (head_older_than_held & ~advance[OTHER]);
            assign blocked_if_incoming = (|older_than_incoming) | (head_older_than_incoming & ~advance[OTHER]);

            // Register the order check a cycle ahead
            // The head reads a flag, so the accept loop holds no sequence compare.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    order_blocked <= 1'b0;
                else if (load)
                    order_blocked <= blocked_if_incoming;
                else
                    order_blocked <= blocked_if_held;
            end

            assign blocked[c] = order_blocked;

            // Allow each target bank with space and no lost contest
            for (b = 0; b < BANKS; b = b + 1) begin : decode
                assign bank_allowed[BANKS*c + b] = ~bank_mask[b] | (space[b] & (~contested[b] | owner));
                assign grant[BANKS*c + b] = advance[c] & bank_mask[b];
            end

            // Advance when every target bank has room and no contest is lost
            assign advance[c] = valid & ~order_blocked & (&bank_allowed[BANKS*c +: BANKS]);
        end
    endgenerate

    // Find contested banks
    wire both_free = head_valid[0] & head_valid[1] & ~blocked[0] & ~blocked[1];

    assign contested = head_bank_mask[0 +: BANKS] & head_bank_mask[BANKS +: BANKS] & {BANKS{both_free}};

    // Alternate the winner of contested banks
    wire winner_advances = tie_owner ? advance[1] : advance[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tie_owner <= 1'b0;
        else if ((|contested) & winner_advances)
            tie_owner <= ~tie_owner;
    end

    // Count credits and fill the transport registers
    wire [BANKS-1:0] transport_valid;

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank
            reg [CREDIT_WIDTH-1:0] credit;
            reg                    loaded;
            reg [28:0]             transport_data;

            wire granted = grant[b] | grant[BANKS + b];

            assign space[b] = (credit < CREDIT_LIMIT);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    credit <= {CREDIT_WIDTH{1'b0}};
                else if (granted & ~lane_popped[b])
                    credit <= credit + 1'b1;
                else if (~granted & lane_popped[b])
                    credit <= credit - 1'b1;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    loaded <= 1'b0;
                else
                    loaded <= granted;
            end

            assign transport_valid[b] = loaded;

            // Pick the update of each head that targets this bank
            wire [28:0] entry [0:1];

            for (c = 0; c < 2; c = c + 1) begin : source
                wire [28:0] slot_entry [0:3];
                wire [28:0] slot_masked [0:3];

                for (j = 0; j < 4; j = j + 1) begin : slot
                    wire hit = head_slot_mask[4*BANKS*c + BANKS*j + b];

                    assign slot_entry[j] = {(c == 1), head_weight[2*c +: 2], head_distance[64*c + 16*j +: 16], head_half[c], head_address[36*c + 9*j +: 9]};
                    assign slot_masked[j] = {29{hit}} & slot_entry[j];
                end

                assign entry[c] = slot_masked[0] | slot_masked[1] | slot_masked[2] | slot_masked[3];
            end

            // Pick the head that a grant of this bank goes to
            // At most one head is granted a bank, so the choice needs only the heads' registers and
            // stays off the accept loop: camera 1 when camera 0 does not target the bank or is
            // blocked, or when camera 1 owns the contest.
            wire target_0 = head_valid[0] & head_bank_mask[b];
            wire target_1 = head_valid[1] & head_bank_mask[BANKS + b];
            wire take_camera_1 = target_1 & (~target_0 | blocked[0] | (tie_owner & ~blocked[1]));

            wire transport_clk;

            clock_gate u_transport_gate (
                .clk(clk),
                .enable(granted),
                .test_enable(scan_en),
                .gated_clk(transport_clk)
            );

            always @(posedge transport_clk) begin
                if (take_camera_1)
                    transport_data <= entry[1];
                else
                    transport_data <= entry[0];
            end

            assign queue_write_data[29*b +: 29] = transport_data;
        end
    endgenerate

    assign queue_write_valid = transport_valid;
    assign empty = ~head_valid[0] & ~head_valid[1];
    assign transport_empty = ~|transport_valid;

endmodule
