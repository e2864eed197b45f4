// Four-state reset run

`timescale 1ns/1ps

module fourstate_tb;

  // Core clock period of the design
  // The make recipe defines CORE_PERIOD_NS for a design that does not run at 8.333 ns.
`ifdef CORE_PERIOD_NS
  localparam real CORE_PERIOD = `CORE_PERIOD_NS;
`else
  localparam real CORE_PERIOD = 8.333;
`endif
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 300;

  // The reset pins are low from time 0 and pass two flops of their own clock. The core's flops
  // therefore clear at core edge 2 and the register file's at register edge 2, which is core edge
  // 3 because clk_reg rises with core edges 1, 3, 5 and so on. The check starts in the low half of
  // core cycle 3, the first sample at which both domains must be out of X.
  localparam int CHECK_FROM_EDGE = 3;

  // Clocks, resets and test pins
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // Point ports
  logic pt0_valid = 1'b0;
  wire pt0_ready;
  logic [63:0] pt0_data = 64'd0;
  logic pt1_valid = 1'b0;
  wire pt1_ready;
  logic [63:0] pt1_data = 64'd0;

  // Brick port
  logic brk_in_valid = 1'b0;
  wire brk_in_ready;
  logic brk_in_first = 1'b0;
  logic [47:0] brk_in_data = 48'd0;
  wire brk_out_valid;
  logic brk_out_ready = 1'b1;
  wire brk_out_first;
  wire [47:0] brk_out_data;

  // Register port
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr = 8'd0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0] s_axi_wstrb = 4'd0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr = 8'd0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  almada_tsdf dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .pt0_valid(pt0_valid),
    .pt0_ready(pt0_ready),
    .pt0_data(pt0_data),
    .pt1_valid(pt1_valid),
    .pt1_ready(pt1_ready),
    .pt1_data(pt1_data),
    .brk_in_valid(brk_in_valid),
    .brk_in_ready(brk_in_ready),
    .brk_in_first(brk_in_first),
    .brk_in_data(brk_in_data),
    .brk_out_valid(brk_out_valid),
    .brk_out_ready(brk_out_ready),
    .brk_out_first(brk_out_first),
    .brk_out_data(brk_out_data),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Drive clk_core, and clk_reg at half its rate with rising edges aligned
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  always @(posedge clk_core) clk_reg <= ~clk_reg;

  // Collect the control outputs
  wire [25:0] control = {
    pt0_ready, pt1_ready, brk_in_ready, brk_out_valid, brk_out_first,
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
    scan_out
  };

  // Name the unknown control outputs
  function automatic string unknown_names();
    string names = "";
    if ($isunknown(pt0_ready)) names = {names, " pt0_ready"};
    if ($isunknown(pt1_ready)) names = {names, " pt1_ready"};
    if ($isunknown(brk_in_ready)) names = {names, " brk_in_ready"};
    if ($isunknown(brk_out_valid)) names = {names, " brk_out_valid"};
    if ($isunknown(brk_out_first)) names = {names, " brk_out_first"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    for (int i = 0; i < 16; i++)
      if ($isunknown(scan_out[i])) names = {names, $sformatf(" scan_out[%0d]", i)};
    return names;
  endfunction

  // Count core edges and sample the outputs in the low half of each core cycle
  // Every control output is a register on a rising edge, or a tie, so it is settled there.
  int edge_count = 0;
  int checked = 0;
  int failures = 0;

  always @(posedge clk_core) edge_count <= edge_count + 1;

  always @(negedge clk_core) begin
    if (edge_count >= CHECK_FROM_EDGE) begin
      checked++;
      if ($isunknown(control)) begin
        failures++;
        if (failures <= 20)
          $error("fourstate: core cycle %0d: unknown control outputs:%s", edge_count, unknown_names());
      end
    end
  end

  // Write a register
  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    do @(posedge clk_reg); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    do @(posedge clk_reg); while (!s_axi_bvalid);
  endtask

  // Read a register
  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk_reg);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    do @(posedge clk_reg); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    do @(posedge clk_reg); while (!s_axi_rvalid);
    data = s_axi_rdata;
  endtask

  logic [31:0] read_value;

  initial begin
    // Hold the design's own assertions until the synchronized resets are asserted
    // Until then their disable condition, the synchronized reset, is X, so they would fire on the
    // unknown start state rather than on a fault.
    $assertoff(0, dut);
    $display("fourstate: resets low from time 0, check from core cycle %0d", CHECK_FROM_EDGE);

    // Confirm that the run starts unknown
    #(CORE_PERIOD / 4);
    if (!$isunknown(control))
      $error("fourstate: the control outputs are known before any clock edge, so the run did not start from X");
    else
      $display("fourstate: start state unknown:%s", unknown_names());

    // Hold both resets for a few cycles with the clocks running
    wait (edge_count == CHECK_FROM_EDGE);
    $asserton(0, dut);
    $display("fourstate: core cycle %0d, synchronized resets asserted", edge_count);
    wait (edge_count == RESET_CYCLES);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    $display("fourstate: core cycle %0d, resets released", edge_count);

    // Access the register file once it is out of reset
    repeat (8) @(posedge clk_reg);
    register_write(8'h08, 32'd3);
    register_read(8'h04, read_value);
    $display("fourstate: core cycle %0d, STATUS reads %h", edge_count, read_value);
    register_read(8'h08, read_value);
    if (read_value !== 32'd3)
      $error("fourstate: VOXEL_SHIFT reads %h after writing 3", read_value);

    // Run idle and finish
    wait (edge_count == RESET_CYCLES + RUN_CYCLES);
    @(negedge clk_core);
    if (failures == 0)
      $display("fourstate: PASS, %0d samples of %0d control outputs known", checked, $bits(control));
    else
      $error("fourstate: FAIL, %0d of %0d samples had unknown control outputs", failures, checked);
    $finish;
  end

endmodule
