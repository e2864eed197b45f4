// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int ALTERNATING_BITS = 64;
  localparam int RANDOM_BITS = 512;

  // Clocks, resets and test pins
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  // Functional ports held still
  wire pt0_ready;
  wire pt1_ready;
  wire brk_in_ready;
  wire brk_out_valid;
  wire brk_out_first;
  wire [47:0] brk_out_data;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  almada_tsdf dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .pt0_valid(1'b0),
    .pt0_ready(pt0_ready),
    .pt0_data(64'd0),
    .pt1_valid(1'b0),
    .pt1_ready(pt1_ready),
    .pt1_data(64'd0),
    .brk_in_valid(1'b0),
    .brk_in_ready(brk_in_ready),
    .brk_in_first(1'b0),
    .brk_in_data(48'd0),
    .brk_out_valid(brk_out_valid),
    .brk_out_ready(1'b0),
    .brk_out_first(brk_out_first),
    .brk_out_data(brk_out_data),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(8'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(8'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths and patterns
  int chain_length [CHAINS];
  bit chain_inverted [CHAINS];
  int shift_cycles;
  logic [CHAINS-1:0] pattern [];

  // Errors by chain
  int checked [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];

  // Read the chain lengths from the netlist's trace
  task automatic read_chains();
    string file_name;
    int file;
    int index;
    int length;
    int inverted;
    int longest = 0;
    if (!$value$plusargs("chains=%s", file_name))
      $fatal(1, "scan_shift: give the chain lengths as +chains=FILE");
    file = $fopen(file_name, "r");
    if (file == 0)
      $fatal(1, "scan_shift: cannot open %s", file_name);
    for (int chain = 0; chain < CHAINS; chain++) chain_length[chain] = -1;
    while ($fscanf(file, "%d %d %d", index, length, inverted) == 3) begin
      chain_length[index] = length;
      chain_inverted[index] = inverted[0];
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] <= 0)
        $fatal(1, "scan_shift: chain %0d has no length in %s", chain, file_name);
      if (chain_length[chain] > longest) longest = chain_length[chain];
    end
    shift_cycles = longest + ALTERNATING_BITS + RANDOM_BITS;
    $display("scan_shift: %0d chains from %s, longest %0d flops, %0d shift cycles", CHAINS, file_name, longest, shift_cycles);
  endtask

  // Build the pattern: alternating bits, then random bits
  // Neighbouring chains start in opposite phase, so that a bridge between them shows.
  task automatic build_pattern();
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pattern = new[shift_cycles];
    for (int cycle = 0; cycle < shift_cycles; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[cycle][chain] = cycle < ALTERNATING_BITS ? (cycle + chain) % 2 : $urandom_range(1);
  endtask

  // Drive both clocks in phase
  always #(SHIFT_PERIOD / 2) begin
    clk_core = ~clk_core;
    clk_reg = ~clk_reg;
  end

  // Check the scan outputs in the low half of each shift cycle, then set the next input bits
  // After rising edge e a chain of length L shows the bit that went in at edge e - L + 1.
  int edge_count = 0;

  always @(posedge clk_core) edge_count <= edge_count + 1;

  task automatic check_outputs(input int last_edge);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source = last_edge - chain_length[chain] + 1;
      logic expected;
      if (source < 0) continue;
      expected = pattern[source][chain] ^ chain_inverted[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (errors[chain] == 0) begin
          first_error[chain] = source;
          $error("scan_shift: chain %0d: scan_out is %b at edge %0d, and the bit shifted in at edge %0d was %b",
                 chain, scan_out[chain], last_edge, source, expected);
        end
        errors[chain]++;
      end
    end
  endtask

  int failed_chains = 0;

  initial begin
    read_chains();
    build_pattern();
    scan_in = pattern[0];

    // Shift the whole pattern through
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk_core);
      check_outputs(edge_count - 1);
      if (cycle + 1 < shift_cycles) scan_in = pattern[cycle + 1];
      if ((cycle + 1) % 200 == 0)
        $display("scan_shift: %0d of %0d shift cycles", cycle + 1, shift_cycles);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("scan_shift: chain %2d  %4d flops  %4d bits  ok", chain, chain_length[chain], checked[chain]);
      end else begin
        failed_chains++;
        $display("scan_shift: chain %2d  %4d flops  %4d bits  %0d wrong, first from edge %0d",
                 chain, chain_length[chain], checked[chain], errors[chain], first_error[chain]);
      end
    end
    if (failed_chains == 0)
      $display("scan_shift: PASS, every bit reached scan_out after its chain's length");
    else
      $error("scan_shift: FAIL, %0d of %0d chains lost or changed bits", failed_chains, CHAINS);
    $finish;
  end

endmodule
