// Almada-TSDF top level

module almada_tsdf #(
    parameter BANKS = 10,
    parameter QUEUE_DEPTH = 8
) (
    input         clk_core,
    input         clk_reg,
    input         rst_core_n,
    input         rst_reg_n,

    input         pt0_valid,
    output        pt0_ready,
    input  [63:0] pt0_data,
    input         pt1_valid,
    output        pt1_ready,
    input  [63:0] pt1_data,

    input         brk_in_valid,
    output        brk_in_ready,
    input         brk_in_first,
    input  [47:0] brk_in_data,
    output        brk_out_valid,
    input         brk_out_ready,
    output        brk_out_first,
    output [47:0] brk_out_data,

    input         s_axi_awvalid,
    output        s_axi_awready,
    input  [7:0]  s_axi_awaddr,
    input         s_axi_wvalid,
    output        s_axi_wready,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    output        s_axi_bvalid,
    input         s_axi_bready,
    output [1:0]  s_axi_bresp,
    input         s_axi_arvalid,
    output        s_axi_arready,
    input  [7:0]  s_axi_araddr,
    output        s_axi_rvalid,
    input         s_axi_rready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,

    input         scan_en,
    input         test_mode,
    input  [15:0] scan_in,
    output [15:0] scan_out
);

    // Synchronize the resets
    wire core_rst_n;
    wire reg_rst_n;

    reset_sync u_core_reset (
        .clk(clk_core),
        .reset_in_n(rst_core_n),
        .test_mode(test_mode),
        .reset_out_n(core_rst_n)
    );

    reset_sync u_reg_reset (
        .clk(clk_reg),
        .reset_in_n(rst_reg_n),
        .test_mode(test_mode),
        .reset_out_n(reg_rst_n)
    );

    // Register file
    wire [3:0]  reg_voxel_shift;
    wire [15:0] reg_origin_x;
    wire [15:0] reg_origin_y;
    wire [15:0] reg_origin_z;
    wire [15:0] reg_trunc_recip;
    wire        apply_req;
    wire        apply_ack;
    wire        page_req;
    wire [1:0]  page_op;
    wire        page_ack;
    wire        core_ready;
    wire        core_empty;
    wire        page_busy;
    wire [31:0] points_accepted;
    wire [31:0] points_dropped;
    wire [31:0] updates_written;

    axil_regs #(
        .BANKS(BANKS)
    ) u_regs (
        .clk(clk_reg),
        .rst_n(reg_rst_n),
        .scan_en(scan_en),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid),
        .s_axi_wready(s_axi_wready),
        .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb),
        .s_axi_bvalid(s_axi_bvalid),
        .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr),
        .s_axi_rvalid(s_axi_rvalid),
        .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata),
        .s_axi_rresp(s_axi_rresp),
        .voxel_shift(reg_voxel_shift),
        .origin_x(reg_origin_x),
        .origin_y(reg_origin_y),
        .origin_z(reg_origin_z),
        .trunc_recip(reg_trunc_recip),
        .apply_req(apply_req),
        .apply_ack(apply_ack),
        .page_req(page_req),
        .page_op(page_op),
        .page_ack(page_ack),
        .core_ready(core_ready),
        .core_empty(core_empty),
        .page_busy(page_busy),
        .points_accepted(points_accepted),
        .points_dropped(points_dropped),
        .updates_written(updates_written)
    );

    // Core control
    wire [3:0]       voxel_shift;
    wire [15:0]      origin_x;
    wire [15:0]      origin_y;
    wire [15:0]      origin_z;
    wire [15:0]      trunc_recip;
    wire             hold;
    wire             pipeline_empty;
    wire             lanes_empty;
    wire             page_start;
    wire [1:0]       page_operation;
    wire             page_done;
    wire             page_active;
    wire             phase;
    wire [1:0]       point_dropped;
    wire [BANKS-1:0] lane_wrote;

    core_control #(
        .BANKS(BANKS)
    ) u_control (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .reg_voxel_shift(reg_voxel_shift),
        .reg_origin_x(reg_origin_x),
        .reg_origin_y(reg_origin_y),
        .reg_origin_z(reg_origin_z),
        .reg_trunc_recip(reg_trunc_recip),
        .apply_req(apply_req),
        .apply_ack(apply_ack),
        .page_req(page_req),
        .page_op(page_op),
        .page_ack(page_ack),
        .core_ready(core_ready),
        .core_empty(core_empty),
        .page_busy(page_busy),
        .points_accepted(points_accepted),
        .points_dropped(points_dropped),
        .updates_written(updates_written),
        .voxel_shift(voxel_shift),
        .origin_x(origin_x),
        .origin_y(origin_y),
        .origin_z(origin_z),
        .trunc_recip(trunc_recip),
        .hold(hold),
        .port_ready({pt1_ready, pt0_ready}),
        .pipeline_empty(pipeline_empty),
        .lanes_empty(lanes_empty),
        .page_start(page_start),
        .page_operation(page_operation),
        .page_done(page_done),
        .phase(phase),
        .point_accepted({pt1_valid & pt1_ready, pt0_valid & pt0_ready}),
        .point_dropped(point_dropped),
        .lane_wrote(lane_wrote)
    );

    // Point ports and voxelizers
    wire [1:0]   skid_out_valid;
    wire [1:0]   skid_out_ready;
    wire [115:0] skid_out_data;
    wire [1:0]   skid_empty;
    wire [3:0]   skid_valid;
    wire [31:0]  skid_sequence;

    wire [1:0]   point_valid;
    wire [1:0]   point_ready;
    wire [15:0]  point_sequence;
    wire [8*BANKS-1:0] point_bank_mask;
    wire [71:0]  point_update_address;
    wire [1:0]   point_update_half;
    wire [127:0] point_update_distance;
    wire [3:0]   point_update_weight;
    wire [5:0]   stage_valid;
    wire [47:0]  stage_sequence;
    wire [1:0]   voxelizer_empty;

    wire [1:0]   port_valid = {pt1_valid, pt0_valid};
    wire [115:0] port_data = {pt1_data[57:0], pt0_data[57:0]};
    wire [1:0]   port_ready;
    wire [1:0]   port_push = port_valid & port_ready;
    wire [15:0]  port_sequence = {pt1_data[57:50], pt0_data[57:50]};

    assign pt0_ready = port_ready[0];
    assign pt1_ready = port_ready[1];

    genvar c;

    generate
        for (c = 0; c < 2; c = c + 1) begin : camera
            point_skid #(
                .WIDTH(58)
            ) u_skid (
                .clk(clk_core),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .in_valid(port_valid[c]),
                .in_ready(port_ready[c]),
                .in_data(port_data[58*c +: 58]),
                .hold(hold),
                .out_valid(skid_out_valid[c]),
                .out_ready(skid_out_ready[c]),
                .out_data(skid_out_data[58*c +: 58]),
                .entry_valid(skid_valid[2*c +: 2]),
                .entry_sequence(skid_sequence[16*c +: 16])
            );

            assign skid_empty[c] = ~|skid_valid[2*c +: 2];

            voxelizer #(
                .BANKS(BANKS),
                .CAMERA(c)
            ) u_voxelizer (
                .clk(clk_core),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .voxel_shift(voxel_shift),
                .origin_x(origin_x),
                .origin_y(origin_y),
                .origin_z(origin_z),
                .trunc_recip(trunc_recip),
                .in_valid(skid_out_valid[c]),
                .in_ready(skid_out_ready[c]),
                .in_data(skid_out_data[58*c +: 58]),
                .out_valid(point_valid[c]),
                .out_ready(point_ready[c]),
                .out_sequence(point_sequence[8*c +: 8]),
                .update_bank_mask(point_bank_mask[4*BANKS*c +: 4*BANKS]),
                .update_address(point_update_address[36*c +: 36]),
                .update_half(point_update_half[c]),
                .update_distance(point_update_distance[64*c +: 64]),
                .update_weight(point_update_weight[2*c +: 2]),
                .dropped(point_dropped[c]),
                .stage_valid(stage_valid[3*c +: 3]),
                .stage_sequence(stage_sequence[24*c +: 24]),
                .empty(voxelizer_empty[c])
            );
        end
    endgenerate

    // Router
    wire [BANKS-1:0]    queue_write_valid;
    wire [BANKS*29-1:0] queue_write_data;
    wire [BANKS-1:0]    lane_popped;
    wire                heads_empty;
    wire                transport_empty;

    bank_router #(
        .BANKS(BANKS),
        .QUEUE_DEPTH(QUEUE_DEPTH)
    ) u_router (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .point_valid(point_valid),
        .point_ready(point_ready),
        .point_sequence(point_sequence),
        .point_bank_mask(point_bank_mask),
        .point_update_address(point_update_address),
        .point_update_half(point_update_half),
        .point_update_distance(point_update_distance),
        .point_update_weight(point_update_weight),
        .port_push(port_push),
        .port_sequence(port_sequence),
        .skid_valid(skid_valid),
        .skid_sequence(skid_sequence),
        .stage_valid(stage_valid),
        .stage_sequence(stage_sequence),
        .queue_write_valid(queue_write_valid),
        .queue_write_data(queue_write_data),
        .lane_popped(lane_popped),
        .empty(heads_empty),
        .transport_empty(transport_empty)
    );

    // Brick engine
    wire [BANKS-1:0]    engine_read;
    wire [BANKS-1:0]    engine_write;
    wire [8:0]          engine_address;
    wire [47:0]         engine_write_data;
    wire [BANKS*48-1:0] lane_read_data;
    wire [BANKS-1:0]    bank_page_active;

    brick_engine #(
        .BANKS(BANKS)
    ) u_engine (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .start(page_start),
        .operation(page_operation),
        .done(page_done),
        .active(page_active),
        .bank_active(bank_page_active),
        .lane_read(engine_read),
        .lane_write(engine_write),
        .lane_address(engine_address),
        .lane_write_data(engine_write_data),
        .lane_read_data(lane_read_data),
        .brk_in_valid(brk_in_valid),
        .brk_in_ready(brk_in_ready),
        .brk_in_first(brk_in_first),
        .brk_in_data(brk_in_data),
        .brk_out_valid(brk_out_valid),
        .brk_out_ready(brk_out_ready),
        .brk_out_first(brk_out_first),
        .brk_out_data(brk_out_data)
    );

    // Queues and lanes
    wire [BANKS-1:0] queue_valid;
    wire [BANKS-1:0] queue_pop;
    wire [BANKS-1:0] lane_idle;

    genvar b;

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank
            wire [28:0] queue_data;

            bank_queue #(
                .DEPTH(QUEUE_DEPTH),
                .WIDTH(29)
            ) u_queue (
                .clk(clk_core),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .write_valid(queue_write_valid[b]),
                .write_data(queue_write_data[29*b +: 29]),
                .read_valid(queue_valid[b]),
                .read_data(queue_data),
                .read_pop(queue_pop[b])
            );

            update_lane #(
                .WIDTH(29)
            ) u_lane (
                .clk(clk_core),
                .rst_n(core_rst_n),
                .scan_en(scan_en),
                .phase(phase),
                .queue_valid(queue_valid[b]),
                .queue_data(queue_data),
                .queue_pop(queue_pop[b]),
                .popped(lane_popped[b]),
                .page_active(bank_page_active[b]),
                .engine_read(engine_read[b]),
                .engine_write(engine_write[b]),
                .engine_address(engine_address),
                .engine_write_data(engine_write_data),
                .read_data(lane_read_data[48*b +: 48]),
                .wrote(lane_wrote[b]),
                .idle(lane_idle[b])
            );
        end
    endgenerate

    // Report the pipelines empty
    assign pipeline_empty = (&skid_empty) & (&voxelizer_empty) & heads_empty;
    assign lanes_empty = transport_empty & ~|queue_valid & (&lane_idle);

    // Leave the scan pins open here, because the scan chains are stitched in layout.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] unused_inputs = {scan_in, pt1_data[63:58], pt0_data[63:58]};
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = 16'b0;

endmodule
