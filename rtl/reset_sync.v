// Reset synchronizer

module reset_sync (
    input  clk,
    input  reset_in_n,
    input  test_mode,
    output reset_out_n
);

    // Sample the pin as data
    // Both edges of the reset therefore reach the logic at clock edges, two edges after the pin.
    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= reset_in_n;
        second_stage <= first_stage;
    end

    // Bypass in scan shift
    assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
