// AXI4-Lite register file

module axil_regs #(
    parameter BANKS = 12
) (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             s_axi_awvalid,
    output reg        s_axi_awready,
    input      [7:0]  s_axi_awaddr,
    input             s_axi_wvalid,
    output reg        s_axi_wready,
    input      [31:0] s_axi_wdata,
    input      [3:0]  s_axi_wstrb,
    output reg        s_axi_bvalid,
    input             s_axi_bready,
    output     [1:0]  s_axi_bresp,
    input             s_axi_arvalid,
    output reg        s_axi_arready,
    input      [7:0]  s_axi_araddr,
    output reg        s_axi_rvalid,
    input             s_axi_rready,
    output reg [31:0] s_axi_rdata,
    output     [1:0]  s_axi_rresp,

    output reg [3:0]  voxel_shift,
    output     [15:0] origin_x,
    output     [15:0] origin_y,
    output     [15:0] origin_z,
    output     [15:0] trunc_recip,
    output reg        apply_req,
    input             apply_ack,
    output reg        page_req,
    output reg [1:0]  page_op,
    input             page_ack,
    input             core_ready,
    input             core_empty,
    input             page_busy,
    input      [31:0] points_accepted,
    input      [31:0] points_dropped,
    input      [31:0] updates_written
);

    localparam [7:0] REVISION = 8'h0A;
    localparam [7:0] BANK_COUNT = BANKS;

    localparam [5:0] CTRL = 6'd0;
    localparam [5:0] STATUS = 6'd1;
    localparam [5:0] VOXEL_SHIFT = 6'd2;
    localparam [5:0] ORIGIN_X = 6'd3;
    localparam [5:0] ORIGIN_Y = 6'd4;
    localparam [5:0] ORIGIN_Z = 6'd5;
    localparam [5:0] TRUNC_RECIP = 6'd6;
    localparam [5:0] POINTS_ACCEPTED = 6'd7;
    localparam [5:0] POINTS_DROPPED = 6'd8;
    localparam [5:0] UPDATES_WRITTEN = 6'd9;
    localparam [5:0] ID = 6'd10;

    assign s_axi_bresp = 2'b00;
    assign s_axi_rresp = 2'b00;

    // Take a write once address and data are both valid
    // Both readies rise together for one cycle, so the two channels are taken at one edge.
    wire write_take = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_bvalid <= 1'b0;
        end else begin
            s_axi_awready <= ~s_axi_awready & ~s_axi_bvalid & s_axi_awvalid & s_axi_wvalid;
            s_axi_wready <= ~s_axi_awready & ~s_axi_bvalid & s_axi_awvalid & s_axi_wvalid;
            s_axi_bvalid <= write_take | (s_axi_bvalid & ~s_axi_bready);
        end
    end

    // Decode the write
    wire [5:0] write_word = s_axi_awaddr[7:2];
    wire       write_low = write_take & s_axi_wstrb[0];

    wire ctrl_write = write_low & (write_word == CTRL);
    wire status_write = write_low & (write_word == STATUS);
    wire config_write = write_take & (write_word >= VOXEL_SHIFT) & (write_word <= TRUNC_RECIP);

    // Decide on a start
    wire start_write = ctrl_write & s_axi_wdata[3];
    wire page_pending = page_req | page_busy;
    wire start_refused = page_pending | ~core_ready;

    // Hold the requests until the core acknowledges
    // A pending page request is dropped while the core is in reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_req <= 1'b0;
            page_req <= 1'b0;
            page_op <= 2'd0;
        end else begin
            apply_req <= (apply_req & ~apply_ack) | (ctrl_write & s_axi_wdata[0]);
            page_req <= core_ready & ((page_req & ~page_ack) | (start_write & ~start_refused));
            if (ctrl_write & ~page_pending)
                page_op <= s_axi_wdata[2:1];
        end
    end

    // Keep the status flags
    // The core's second configuration copy holds the registers as they were just before the
    // edge that first sees its acknowledge or its core_ready, so a configuration write at that
    // edge leaves APPLIED clear.
    reg refused;
    reg applied;
    reg core_ready_seen;

    wire copy_seen = (apply_req & apply_ack) | (core_ready & ~core_ready_seen);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused <= 1'b0;
            applied <= 1'b0;
            core_ready_seen <= 1'b1;
        end else begin
            refused <= (refused & ~(status_write & s_axi_wdata[3])) | (start_write & start_refused);
            applied <= ~config_write & (applied | copy_seen);
            core_ready_seen <= core_ready;
        end
    end

    // Write the configuration bytes
    // Byte j of the group holds byte j % 2 of ORIGIN_X, ORIGIN_Y, ORIGIN_Z and TRUNC_RECIP.
    wire [63:0] config_bytes;

    genvar j;

    generate
        for (j = 0; j < 8; j = j + 1) begin : config_byte
            localparam [5:0] WORD = ORIGIN_X + j / 2;
            localparam [7:0] RESET_VALUE = (j == 7) ? 8'h10 : 8'h00;

            wire      byte_clk;
            reg [7:0] value;

            clock_gate u_gate (
                .clk(clk),
                .enable(write_take & s_axi_wstrb[j % 2] & (write_word == WORD)),
                .test_enable(scan_en),
                .gated_clk(byte_clk)
            );

            always @(posedge byte_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= RESET_VALUE;
                else
                    value <= s_axi_wdata[8*(j % 2) +: 8];
            end

            assign config_bytes[8*j +: 8] = value;
        end
    endgenerate

    assign origin_x = config_bytes[15:0];
    assign origin_y = config_bytes[31:16];
    assign origin_z = config_bytes[47:32];
    assign trunc_recip = config_bytes[63:48];

    // Store a shift over 11 as 11
    wire shift_clk;

    clock_gate u_shift_gate (
        .clk(clk),
        .enable(write_low & (write_word == VOXEL_SHIFT)),
        .test_enable(scan_en),
        .gated_clk(shift_clk)
    );

    always @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n)
            voxel_shift <= 4'd0;
        else if (s_axi_wdata[3:0] > 4'd11)
            voxel_shift <= 4'd11;
        else
            voxel_shift <= s_axi_wdata[3:0];
    end

    // Take a read address
    wire read_take = s_axi_arready & s_axi_arvalid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_arready <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else begin
            s_axi_arready <= ~s_axi_arready & ~s_axi_rvalid & s_axi_arvalid;
            s_axi_rvalid <= read_take | (s_axi_rvalid & ~s_axi_rready);
        end
    end

    // Select the read word
    reg [31:0] read_word;

    always @(*) begin
        case (s_axi_araddr[7:2])
            CTRL:            read_word = {28'd0, page_pending, page_op, apply_req};
            STATUS:          read_word = {27'd0, core_ready, refused, applied, core_empty, page_busy};
            VOXEL_SHIFT:     read_word = {28'd0, voxel_shift};
            ORIGIN_X:        read_word = {16'd0, origin_x};
            ORIGIN_Y:        read_word = {16'd0, origin_y};
            ORIGIN_Z:        read_word = {16'd0, origin_z};
            TRUNC_RECIP:     read_word = {16'd0, trunc_recip};
            POINTS_ACCEPTED: read_word = points_accepted;
            POINTS_DROPPED:  read_word = points_dropped;
            UPDATES_WRITTEN: read_word = updates_written;
            ID:              read_word = {16'd0, REVISION, BANK_COUNT};
            default:         read_word = 32'd0;
        endcase
    end

    // Register the read data
    // The word is taken from the registers before this edge, so a write at the same edge is
    // not seen.
    wire read_clk;

    clock_gate u_read_gate (
        .clk(clk),
        .enable(read_take),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        s_axi_rdata <= read_word;
    end

endmodule
