// Point skid buffer

module point_skid #(
    parameter WIDTH = 64
) (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              in_valid,
    output reg         in_ready,
    input  [WIDTH-1:0] in_data,
    input              hold,
    output             out_valid,
    input              out_ready,
    output [WIDTH-1:0] out_data,
    output [1:0]       entry_valid,
    output [15:0]      entry_sequence
);

    reg             first_valid;
    reg             second_valid;
    reg [WIDTH-1:0] first_data;
    reg [WIDTH-1:0] second_data;

    wire push = in_valid & in_ready;
    wire pop = first_valid & out_ready;

    // Decide which entries load
    // A push never meets a full buffer, because ready fell at the edge that filled it.
    wire first_from_second = pop & second_valid;
    wire first_from_input = push & (~first_valid | pop);
    wire first_load = first_from_second | first_from_input;
    wire second_load = push & first_valid & ~pop;

    wire second_held = second_valid | (push & first_valid);
    wire first_valid_next = (first_valid & ~pop) | second_valid | push;
    wire second_valid_next = second_held & ~pop;

    // Count the entries
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            first_valid <= first_valid_next;
            second_valid <= second_valid_next;
        end
    end

    // Raise ready while an entry stays free after this edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_ready <= 1'b0;
        else
            in_ready <= ~hold & ~second_valid_next;
    end

    // Store the entries
    wire first_clk;
    wire second_clk;

    clock_gate u_first_gate (
        .clk(clk),
        .enable(first_load),
        .test_enable(scan_en),
        .gated_clk(first_clk)
    );

    clock_gate u_second_gate (
        .clk(clk),
        .enable(second_load),
        .test_enable(scan_en),
        .gated_clk(second_clk)
    );

    // Refill the first entry from the second one while it is valid
    // No push meets a valid second entry, so the select needs no pop and stays off the ready path.
    always @(posedge first_clk) begin
        if (second_valid)
            first_data <= second_data;
        else
            first_data <= in_data;
    end

    always @(posedge second_clk) begin
        second_data <= in_data;
    end

    assign out_valid = first_valid;
    assign out_data = first_data;
    assign entry_valid = {second_valid, first_valid};
    assign entry_sequence = {second_data[57:50], first_data[57:50]};

endmodule
