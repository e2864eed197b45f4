// Bank update queue
module bank_queue #(
    parameter DEPTH = 8,
    parameter WIDTH = 29
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              write_valid,
    input  [WIDTH-1:0] write_data,
    output             read_valid,
    output [WIDTH-1:0] read_data,
    input              read_pop
);

    localparam POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
    localparam integer LAST_INDEX = DEPTH - 1;
    localparam [POINTER_WIDTH-1:0] LAST = LAST_INDEX[POINTER_WIDTH-1:0];

    reg [POINTER_WIDTH-1:0] write_pointer;
    reg [POINTER_WIDTH-1:0] read_pointer;
    reg [POINTER_WIDTH:0]   occupancy;
    reg                     not_empty;

    wire [WIDTH-1:0] stored [0:DEPTH-1];

    // Store each entry behind its own clock gate
    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : entry
            localparam [POINTER_WIDTH-1:0] INDEX = k;

            wire            entry_clk;
            reg [WIDTH-1:0] data;

            clock_gate entry_gate (
                .clk         (clk),
                .enable      (write_valid & (write_pointer == INDEX)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    data <= {WIDTH{1'b0}};
                end else begin
                    data <= write_data;
                end
            end

            assign stored[k] = data;
        end
    endgenerate

    // Advance the pointers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {POINTER_WIDTH{1'b0}};
            read_pointer <= {POINTER_WIDTH{1'b0}};
        end else begin
            if (write_valid) begin
                write_pointer <= (write_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : write_pointer + 1'b1;
            end
            if (read_pop) begin
                read_pointer <= (read_pointer == LAST) ? {POINTER_WIDTH{1'b0}} : read_pointer + 1'b1;
            end
        end
    end

    // Count the entries
    reg [POINTER_WIDTH:0] occupancy_next;

    always @(*) begin
        case ({write_valid, read_pop})
            2'b10:   occupancy_next = occupancy + 1'b1;
            2'b01:   occupancy_next = occupancy - 1'b1;
            default: occupancy_next = occupancy;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy <= {(POINTER_WIDTH + 1){1'b0}};
            not_empty <= 1'b0;
        end else begin
            occupancy <= occupancy_next;
            not_empty <= (occupancy_next != {(POINTER_WIDTH + 1){1'b0}});
        end
    end

    assign read_valid = not_empty;
    assign read_data = stored[read_pointer];

endmodule
