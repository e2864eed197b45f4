// Voxel memory wrapper of the low-power derivative
module voxel_sram (
    input         clk,
    input         enable,
    input         write,
    input         read,
    input  [8:0]  address,
    input  [47:0] write_data,
    output [47:0] read_data
);

    // Enable only the addressed half
    // The 512 words are two 256x48 macros, and address bit 8 chooses one, so an access draws one
    // small macro's energy.
    wire       upper = address[8];
    wire [1:0] half_enable = {enable & upper, enable & ~upper};

    wire [47:0] macro_write_data;
    wire [47:0] lower_read_data;
    wire [47:0] upper_read_data;

    // Interleave the two voxels bit by bit
    genvar i;
    generate
        for (i = 0; i < 24; i = i + 1) begin : interleave
            assign macro_write_data[2*i] = write_data[i];
            assign macro_write_data[2*i+1] = write_data[24+i];
        end
    endgenerate

    // Remember which half was read
    // Data registers in the lane take the read data one edge after the read, and a read and a
    // write never share an edge, so the half is kept from the read until the next one.
    reg read_upper;
    always @(posedge clk) begin
        if (enable && read) begin
            read_upper <= upper;
        end
    end

    // Take the read data from the half that was read
    // A macro holds its read data until its own next read, and the other half may be written
    // meanwhile.
    wire [47:0] macro_read_data = read_upper ? upper_read_data : lower_read_data;

    generate
        for (i = 0; i < 24; i = i + 1) begin : deinterleave
            assign read_data[i] = macro_read_data[2*i];
            assign read_data[24+i] = macro_read_data[2*i+1];
        end
    endgenerate

    RM_IHPSG13_1P_256x48_c2_bm_bist memory_lo (
        .A_CLK       (clk),
        .A_MEN       (half_enable[0]),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address[7:0]),
        .A_DIN       (macro_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (lower_read_data),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

    RM_IHPSG13_1P_256x48_c2_bm_bist memory_hi (
        .A_CLK       (clk),
        .A_MEN       (half_enable[1]),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address[7:0]),
        .A_DIN       (macro_write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (upper_read_data),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

endmodule
