// Core control

module core_control #(
    parameter BANKS = 12
) (
    input                  clk,
    input                  rst_n,
    input                  scan_en,

    input      [3:0]       reg_voxel_shift,
    input      [15:0]      reg_origin_x,
    input      [15:0]      reg_origin_y,
    input      [15:0]      reg_origin_z,
    input      [15:0]      reg_trunc_recip,
    input                  apply_req,
    output reg             apply_ack,
    input                  page_req,
    input      [1:0]       page_op,
    output reg             page_ack,
    output reg             core_ready,
    output                 core_empty,
    output reg             page_busy,
    output reg [31:0]      points_accepted,
    output reg [31:0]      points_dropped,
    output reg [31:0]      updates_written,

    output reg [3:0]       voxel_shift,
    output reg [15:0]      origin_x,
    output reg [15:0]      origin_y,
    output reg [15:0]      origin_z,
    output reg [15:0]      trunc_recip,
    output reg             hold,
    input      [1:0]       port_ready,
    input                  pipeline_empty,
    input                  lanes_empty,
    output reg             page_start,
    output reg [1:0]       page_operation,
    input                  page_done,
    output reg             phase,
    input      [1:0]       point_accepted,
    input      [1:0]       point_dropped,
    input      [BANKS-1:0] lane_wrote
);

    localparam COUNT_WIDTH = $clog2(BANKS + 1);

    localparam INIT = 3'd0;
    localparam INIT_COPY = 3'd1;
    localparam IDLE = 3'd2;
    localparam WAIT = 3'd3;
    localparam APPLY_COPY = 3'd4;
    localparam APPLY_ACK = 3'd5;
    localparam PAGE_RUN = 3'd6;
    localparam PAGE_ACK = 3'd7;

    reg [2:0] state;

    // Toggle the lane phase
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    // Sample the drain inputs
    reg ports_quiet;
    reg pipeline_idle;
    reg lanes_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ports_quiet <= 1'b0;
            pipeline_idle <= 1'b0;
            lanes_idle <= 1'b0;
        end else begin
            ports_quiet <= ~|port_ready;
            pipeline_idle <= pipeline_empty;
            lanes_idle <= lanes_empty;
        end
    end

    assign core_empty = pipeline_idle & lanes_idle;

    // Detect a drained front end
    // Both readies low in the last two cycles means that no point entered at the last two edges,
    // so the registered empty flag covers every accepted point.
    wire drained = ports_quiet & ~|port_ready & pipeline_idle;
    wire any_request = apply_req | page_req;

    // Sequence apply and page operations
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= INIT;
            hold <= 1'b1;
            core_ready <= 1'b0;
            apply_ack <= 1'b0;
            page_ack <= 1'b0;
            page_busy <= 1'b0;
            page_start <= 1'b0;
            page_operation <= 2'd0;
        end else begin
            page_start <= 1'b0;
            case (state)
                INIT: begin
                    core_ready <= 1'b1;
                    state <= INIT_COPY;
                end
                INIT_COPY: begin
                    hold <= any_request;
                    state <= any_request ? WAIT : IDLE;
                end
                IDLE: begin
                    if (any_request) begin
                        hold <= 1'b1;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (apply_req & drained) begin
                        apply_ack <= 1'b1;
                        state <= APPLY_COPY;
                    end else if (page_req & drained & lanes_idle) begin
                        page_start <= 1'b1;
                        page_operation <= page_op;
                        page_busy <= 1'b1;
                        state <= PAGE_RUN;
                    end else if (~any_request) begin
                        hold <= 1'b0;
                        state <= IDLE;
                    end
                end
                APPLY_COPY: begin
                    state <= APPLY_ACK;
                end
                APPLY_ACK: begin
                    if (~apply_req) begin
                        apply_ack <= 1'b0;
                        hold <= page_req;
                        state <= page_req ? WAIT : IDLE;
                    end
                end
                PAGE_RUN: begin
                    if (page_done) begin
                        page_ack <= 1'b1;
                        state <= PAGE_ACK;
                    end
                end
                PAGE_ACK: begin
                    if (~page_req) begin
                        page_ack <= 1'b0;
                        page_busy <= 1'b0;
                        hold <= apply_req;
                        state <= apply_req ? WAIT : IDLE;
                    end
                end
            endcase
        end
    end

    // Copy the configuration at two successive edges
    // The register file samples the acknowledge (or core_ready) first at one of the next two
    // edges, so the second copy holds the values it had just before that register edge. The
    // second copy of an apply is skipped once the request has fallen, because a register reset
    // alone must leave the copy alone.
    wire copy = (state == INIT) |
                (state == INIT_COPY) |
                ((state == WAIT) & apply_req & drained) |
                ((state == APPLY_COPY) & apply_req);

    wire copy_clk;

    clock_gate u_copy_gate (
        .clk(clk),
        .enable(copy),
        .test_enable(scan_en),
        .gated_clk(copy_clk)
    );

    always @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            voxel_shift <= 4'd0;
            origin_x <= 16'd0;
            origin_y <= 16'd0;
            origin_z <= 16'd0;
            trunc_recip <= 16'd0;
        end else begin
            voxel_shift <= reg_voxel_shift;
            origin_x <= reg_origin_x;
            origin_y <= reg_origin_y;
            origin_z <= reg_origin_z;
            trunc_recip <= reg_trunc_recip;
        end
    end

    // Count the events of each cycle
    // The increments are registered first, because the handshakes arrive late from the ports.
    reg [1:0]             accepted_count;
    reg [1:0]             dropped_count;
    reg [COUNT_WIDTH-1:0] written_count;
    reg [COUNT_WIDTH-1:0] written_sum;
    integer               b;

    always @(*) begin
        written_sum = {COUNT_WIDTH{1'b0}};
        for (b = 0; b < BANKS; b = b + 1)
            written_sum = written_sum + lane_wrote[b];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted_count <= 2'd0;
            dropped_count <= 2'd0;
            written_count <= {COUNT_WIDTH{1'b0}};
        end else begin
            accepted_count <= point_accepted[0] + point_accepted[1];
            dropped_count <= point_dropped[0] + point_dropped[1];
            written_count <= written_sum;
        end
    end

    // Add the increments
    wire accepted_clk;
    wire dropped_clk;
    wire written_clk;

    clock_gate u_accepted_gate (
        .clk(clk),
        .enable(|accepted_count),
        .test_enable(scan_en),
        .gated_clk(accepted_clk)
    );

    clock_gate u_dropped_gate (
        .clk(clk),
        .enable(|dropped_count),
        .test_enable(scan_en),
        .gated_clk(dropped_clk)
    );

    clock_gate u_written_gate (
        .clk(clk),
        .enable(|written_count),
        .test_enable(scan_en),
        .gated_clk(written_clk)
    );

    always @(posedge accepted_clk or negedge rst_n) begin
        if (!rst_n)
            points_accepted <= 32'd0;
        else
            points_accepted <= points_accepted + {30'd0, accepted_count};
    end

    always @(posedge dropped_clk or negedge rst_n) begin
        if (!rst_n)
            points_dropped <= 32'd0;
        else
            points_dropped <= points_dropped + {30'd0, dropped_count};
    end

    always @(posedge written_clk or negedge rst_n) begin
        if (!rst_n)
            updates_written <= 32'd0;
        else
            updates_written <= updates_written + {{(32-COUNT_WIDTH){1'b0}}, written_count};
    end

endmodule
