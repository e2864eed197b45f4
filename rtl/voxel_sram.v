// Voxel memory wrapper
module voxel_sram (
    input         clk,
    input         enable,
    input         write,
    input         read,
    input  [8:0]  address,
    input  [47:0] write_data,
    output [47:0] read_data
);

    // Use bits 8 to 55 next to the centre pins
    localparam [63:0] USED_BITS = 64'h00FF_FFFF_FFFF_FF00;

    wire [63:0] macro_write_data;
    wire [63:0] macro_read_data;

    assign macro_write_data[7:0] = 8'd0;
    assign macro_write_data[63:56] = 8'd0;

    // Interleave the two voxels bit by bit
    genvar i;
    generate
        for (i = 0; i < 24; i = i + 1) begin : interleave
            assign macro_write_data[8+2*i] = write_data[i];
            assign macro_write_data[9+2*i] = write_data[24+i];
            assign read_data[i] = macro_read_data[8+2*i];
            assign read_data[24+i] = macro_read_data[9+2*i];
        end
    endgenerate

    RM_IHPSG13_1P_512x64_c2_bm_bist memory (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (macro_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_read_data),
        .A_BM        (USED_BITS),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
