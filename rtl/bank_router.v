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
    input  [7:0]          point_update_valid,
    input  [31:0]         point_update_bank,
    input  [71:0]         point_update_address,
    input  [1:0]          point_update_half,
    input  [127:0]        point_update_distance,
    input  [3:0]          point_update_weight,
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
    wire [7:0]         head_update_valid;
    wire [31:0]        head_bank;
    wire [71:0]        head_address;
    wire [1:0]         head_half;
    wire [127:0]       head_distance;
    wire [3:0]         head_weight;

    wire [1:0]         blocked;
    wire [1:0]         advance;
    wire [2*BANKS-1:0] target;
    wire [2*BANKS-1:0] bank_allowed;
    wire [2*BANKS-1:0] grant;
    wire [BANKS-1:0]   contested;
    wire [BANKS-1:0]   space;

    reg                tie_owner;

    genvar c;
    genvar b;
    genvar j;

    // Camera heads
    generate
        for (c = 0; c < 2; c = c + 1) begin : camera
            localparam OTHER = 1 - c;

            wire owner = (c == 0) ? ~tie_owner : tie_owner;

            reg         valid;
            reg [7:0]   capture_sequence;
            reg [3:0]   update_valid;
            reg [15:0]  update_bank;
            reg [35:0]  update_address;
            reg         half;
            reg [63:0]  update_distance;
            reg [1:0]   weight;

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

            always @(posedge head_clk) begin
                capture_sequence <= point_sequence[8*c +: 8];
                update_valid <= point_update_valid[4*c +: 4];
                update_bank <= point_update_bank[16*c +: 16];
                update_address <= point_update_address[36*c +: 36];
                half <= point_update_half[c];
                update_distance <= point_update_distance[64*c +: 64];
                weight <= point_update_weight[2*c +: 2];
            end

            assign head_valid[c] = valid;
            assign head_sequence[8*c +: 8] = capture_sequence;
            assign head_update_valid[4*c +: 4] = update_valid;
            assign head_bank[16*c +: 16] = update_bank;
            assign head_address[36*c +: 36] = update_address;
            assign head_half[c] = half;
            assign head_distance[64*c +: 64] = update_distance;
            assign head_weight[2*c +: 2] = weight;

            // Block behind any older point of the other camera
            wire [5:0] other_valid = {head_valid[OTHER], stage_valid[3*OTHER +: 3], skid_valid[2*OTHER +: 2]};
            wire [47:0] other_sequence = {head_sequence[8*OTHER +: 8], stage_sequence[24*OTHER +: 24], skid_sequence[16*OTHER +: 16]};
            wire [5:0] other_older;

            for (j = 0; j < 6; j = j + 1) begin : order
                wire [7:0] gap = capture_sequence - other_sequence[8*j +: 8];
                assign other_older[j] = other_valid[j] & (gap != 8'd0) & ~gap[7];
            end

            assign blocked[c] = |other_older;

            // Decode the target banks
            for (b = 0; b < BANKS; b = b + 1) begin : decode
                localparam [3:0] NUMBER = b;
                wire [3:0] hit;

                for (j = 0; j < 4; j = j + 1) begin : slot
                    assign hit[j] = update_valid[j] & (update_bank[4*j +: 4] == NUMBER);
                end

                assign target[BANKS*c + b] = valid & (|hit);
                assign bank_allowed[BANKS*c + b] = ~target[BANKS*c + b] | (space[b] & (~contested[b] | owner));
                assign grant[BANKS*c + b] = advance[c] & target[BANKS*c + b];
            end

            // Advance when every target bank has room and no contest is lost
            assign advance[c] = valid & ~blocked[c] & (&bank_allowed[BANKS*c +: BANKS]);
        end
    endgenerate

    // Find contested banks
    assign contested = target[0 +: BANKS] & target[BANKS +: BANKS] & {BANKS{~blocked[0] & ~blocked[1]}};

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
            localparam [3:0] NUMBER = b;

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

            // Pick the update of the granted head that targets this bank
            wire [28:0] entry [0:1];

            for (c = 0; c < 2; c = c + 1) begin : source
                wire [28:0] slot_entry [0:3];
                wire [28:0] slot_masked [0:3];

                for (j = 0; j < 4; j = j + 1) begin : slot
                    wire hit = head_update_valid[4*c + j] & (head_bank[16*c + 4*j +: 4] == NUMBER);

                    assign slot_entry[j] = {(c == 1), head_weight[2*c +: 2], head_distance[64*c + 16*j +: 16], head_half[c], head_address[36*c + 9*j +: 9]};
                    assign slot_masked[j] = {29{hit}} & slot_entry[j];
                end

                assign entry[c] = slot_masked[0] | slot_masked[1] | slot_masked[2] | slot_masked[3];
            end

            wire transport_clk;

            clock_gate u_transport_gate (
                .clk(clk),
                .enable(granted),
                .test_enable(scan_en),
                .gated_clk(transport_clk)
            );

            always @(posedge transport_clk) begin
                if (grant[BANKS + b])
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
