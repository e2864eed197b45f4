// Almada-TSDF top-level testbench

`timescale 1ns/1ps

module almada_tsdf_tb;

  // Sizes
  localparam int MAX_BANKS = 14;
  localparam int X_STRIDE = 2 * MAX_BANKS;
  localparam int MAX_VOXELS = X_STRIDE * 32 * 16;
  localparam int MAX_WORDS = 512 * MAX_BANKS;
  localparam int HISTORY = 65536;
  localparam int WATCHDOG_CYCLES = 150000;

  // Revision under test
  // REVISION_B expects the ID revision field 0x0B and rounds the folded distance to nearest.
`ifdef REVISION_B
  localparam logic [7:0] REVISION = 8'h0B;
`else
  localparam logic [7:0] REVISION = 8'h0A;
`endif

  // Register offsets
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] VOXEL_SHIFT = 8'h08;
  localparam logic [7:0] ORIGIN_X = 8'h0C;
  localparam logic [7:0] ORIGIN_Y = 8'h10;
  localparam logic [7:0] ORIGIN_Z = 8'h14;
  localparam logic [7:0] TRUNC_RECIP = 8'h18;
  localparam logic [7:0] POINTS_ACCEPTED = 8'h1C;
  localparam logic [7:0] POINTS_DROPPED = 8'h20;
  localparam logic [7:0] UPDATES_WRITTEN = 8'h24;
  localparam logic [7:0] ID = 8'h28;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  // Point ports
  logic pt0_valid = 1'b0;
  logic pt0_ready;
  logic [63:0] pt0_data = 64'd0;
  logic pt1_valid = 1'b0;
  logic pt1_ready;
  logic [63:0] pt1_data = 64'd0;

  // Brick port
  logic brk_in_valid = 1'b0;
  logic brk_in_ready;
  logic brk_in_first = 1'b0;
  logic [47:0] brk_in_data = 48'd0;
  logic brk_out_valid;
  logic brk_out_ready = 1'b0;
  logic brk_out_first;
  logic [47:0] brk_out_data;

  // Register port
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = 8'd0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0] s_axi_wstrb = 4'd0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = 8'd0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // Test pins
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  // Values for the input pins, set by the bench's classes and copied to the pins by module code
  logic next_pt0_valid = 1'b0;
  logic [63:0] next_pt0_data = 64'd0;
  logic next_pt1_valid = 1'b0;
  logic [63:0] next_pt1_data = 64'd0;
  logic next_brk_in_valid = 1'b0;
  logic next_brk_in_first = 1'b0;
  logic [47:0] next_brk_in_data = 48'd0;
  logic next_brk_out_ready = 1'b0;
  logic next_s_axi_awvalid = 1'b0;
  logic [7:0] next_s_axi_awaddr = 8'd0;
  logic next_s_axi_wvalid = 1'b0;
  logic [31:0] next_s_axi_wdata = 32'd0;
  logic [3:0] next_s_axi_wstrb = 4'd0;
  logic next_s_axi_bready = 1'b0;
  logic next_s_axi_arvalid = 1'b0;
  logic [7:0] next_s_axi_araddr = 8'd0;
  logic next_s_axi_rready = 1'b0;
  logic next_rst_core_n = 1'b0;
  logic next_test_mode = 1'b0;
  logic next_rst_reg_n = 1'b0;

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

  // Run state
  real period_ns = 8.333;
  longint cycle = 0;
  longint reg_cycle = 0;
  string test_name = "";
  int errors = 0;
  int error_limit = 25;
  int banks = 12;
  int total_words = 512 * 12;
  bit checks_on = 1'b0;

  // Report a failure and stop after too many
  function automatic void fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $fatal(1, "too many errors");
    end
  endfunction

  // Print a progress line
  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  `include "tb/almada_tsdf_tb_model.svh"

  volume_model model;

  // Print what the scoreboard has queued
  function automatic void report_model();
    while (model.notes.size() > 0) begin
      note(model.notes.pop_front());
    end
    while (model.failures.size() > 0) begin
      fail(model.failures.pop_front());
    end
  endfunction

  `include "tb/almada_tsdf_tb_ports.svh"
  `include "tb/almada_tsdf_tb_tests.svh"

  test_runs bench;

  // Copy the values set by the classes onto the pins
  // Pins are written only here, because the simulator may not wake logic on a class method's write to a module signal.
  function automatic void drive_pins();
    pt0_valid = next_pt0_valid;
    pt0_data = next_pt0_data;
    pt1_valid = next_pt1_valid;
    pt1_data = next_pt1_data;
    brk_in_valid = next_brk_in_valid;
    brk_in_first = next_brk_in_first;
    brk_in_data = next_brk_in_data;
    brk_out_ready = next_brk_out_ready;
    s_axi_awvalid = next_s_axi_awvalid;
    s_axi_awaddr = next_s_axi_awaddr;
    s_axi_wvalid = next_s_axi_wvalid;
    s_axi_wdata = next_s_axi_wdata;
    s_axi_wstrb = next_s_axi_wstrb;
    s_axi_bready = next_s_axi_bready;
    s_axi_arvalid = next_s_axi_arvalid;
    s_axi_araddr = next_s_axi_araddr;
    s_axi_rready = next_s_axi_rready;
    rst_core_n = next_rst_core_n;
    rst_reg_n = next_rst_reg_n;
    test_mode = next_test_mode;
  endfunction

  // Generate both clocks with aligned rising edges
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      if (clk_reg == 1'b0) begin
        reg_cycle = reg_cycle + 1;
      end
      clk_core = 1'b1;
      clk_reg = ~clk_reg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Drive and sample every port once a cycle
  initial begin
    @(negedge clk_core);
    forever begin
      #(period_ns / 16.0);
      bench.drive_ports();
      drive_pins();
      #(period_ns / 4.0 - period_ns / 16.0);
      bench.sample_ports();
      report_model();
      @(negedge clk_core);
    end
  end

  // Serve register requests
  initial begin
    @(negedge clk_core);
    bench.write_agent();
  end

  initial begin
    @(negedge clk_core);
    bench.read_agent();
  end

  // Stop a run that hangs
  initial begin
    @(negedge clk_core);
    wait (cycle >= WATCHDOG_CYCLES);
    $display("BENCH FAIL %s: watchdog after %0d cycles", test_name, cycle);
    $fatal(1, "watchdog");
  end

  // Run the selected test
  initial begin : main
    string name;
    model = new();
    bench = new();
    name = "workload";
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("error_limit=%d", error_limit));
    test_name = name;
    bench.start_bench();
    case (name)
      "workload": bench.test_workload();
      "repeat": bench.test_repeat();
      "merge": bench.test_merge();
      "lane": bench.test_lane();
      "apply": bench.test_apply();
      "reset_core": bench.test_reset_core();
      "reset_reg": bench.test_reset_reg();
      "page": bench.test_page();
      "edges": bench.test_edges();
      default: begin
        fail($sformatf("unknown test %s", name));
      end
    endcase
    bench.finish_bench();
  end

endmodule
