// Almada-TSDF testbench port drivers and monitors

// Register and core copies
config_t reg_config = '{shift: 4'd0, origin_x: 16'd0, origin_y: 16'd0, origin_z: 16'd0, recip: 16'h1000};
logic [1:0] reg_page_op = 2'd0;

// Pseudo-random numbers independent of the simulator's seed
int unsigned random_state = 32'h2545_f491;

// Point offered to a port after some idle cycles
typedef struct {
  logic [63:0] word;
  int gap;
} offer_t;

// Point port drivers
offer_t offers0[$];
offer_t offers1[$];
bit offering[2] = '{1'b0, 1'b0};
int idle_cycles[2] = '{0, 0};
longint taken[2] = '{0, 0};
longint accept_log0[$];
longint accept_log1[$];
bit accept_mark[2][HISTORY];
bit both_low[HISTORY];
longint sampled_edge = 0;

// Reset pins as the bench drives them
bit core_pin_low = 1'b1;
longint core_fall_cycle = 0;
longint core_rise_cycle = 0;
bit reg_pin_low = 1'b1;
longint reg_fall_cycle = 0;
longint reg_rise_cycle = 0;

// Page operation as the bench expects it
int page_operation = 0;
bit page_expected = 1'b0;
bit page_resolved = 1'b0;
bit page_complete = 1'b0;
int page_grace = 0;
int out_beats = 0;
int in_beats = 0;
int out_ready_percent = 100;
int in_gap_percent = 0;
int first_marker_beat = -1;
logic [47:0] page_words[MAX_WORDS];
bit page_written[MAX_WORDS];

// Brick input sender
bit in_offering = 1'b0;
bit in_offer_stale = 1'b0;
int send_index = 0;
logic [47:0] stale_words[$];
longint stale_taken = 0;
bit in_idle_offer = 1'b0;

// Apply tracking
longint apply_boundary = 0;
longint apply_release = 0;
bit apply_tracked = 1'b0;
bit apply_cancel = 1'b0;

// Register handshake edges
longint last_write_edge = 0;
longint last_read_edge = 0;
int port_errors = 0;

// Register requests, served one at a time on each channel
typedef struct {
  logic [7:0] address;
  logic [31:0] data;
  logic [3:0] strobe;
} reg_request_t;

reg_request_t write_requests[$];
reg_request_t read_requests[$];
int writes_issued = 0;
int writes_done = 0;
int reads_issued = 0;
int reads_done = 0;
logic [31:0] read_results[$];

// Port drivers, monitors and register tasks
class port_tasks;

  // Draw pseudo-random numbers
  function void seed_random(int unsigned seed);
    random_state = seed == 0 ? 32'h2545_f491 : seed;
  endfunction

  function int unsigned rnd();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // Report a port rule broken, a few times at most
  function void port_fail(string message);
    port_errors = port_errors + 1;
    if (port_errors <= 12) begin
      fail(message);
    end
  endfunction

  // Core reset window in which no port may accept
  function bit core_in_reset();
    if (core_pin_low) begin
      return cycle >= core_fall_cycle + 3;
    end
    return cycle < core_rise_cycle + 2;
  endfunction

  function bit reg_in_reset();
    if (reg_pin_low) begin
      return reg_cycle >= reg_fall_cycle + 3;
    end
    return reg_cycle < reg_rise_cycle + 2;
  endfunction

  // Offer a point on a camera's port
  function void offer_point(int camera, logic [63:0] word, int gap);
    offer_t entry;
    entry.word = word;
    entry.gap = gap;
    if (camera == 0) begin
      offers0.push_back(entry);
    end
    else begin
      offers1.push_back(entry);
    end
  endfunction

  // Reach the per-camera queues
  function int offers_left(int camera);
    return camera == 0 ? offers0.size() : offers1.size();
  endfunction

  function offer_t offer_head(int camera);
    return camera == 0 ? offers0[0] : offers1[0];
  endfunction

  function longint accept_edge(int camera, int index);
    return camera == 0 ? accept_log0[index] : accept_log1[index];
  endfunction

  function int accept_count(int camera);
    return camera == 0 ? accept_log0.size() : accept_log1.size();
  endfunction

  function bit ports_idle();
    return offers0.size() == 0 && offers1.size() == 0 && !offering[0] && !offering[1];
  endfunction

  // Set the inputs for the next edge
  function void drive_ports();
    for (int camera = 0; camera < 2; camera++) begin
      if (!offering[camera] && offers_left(camera) > 0) begin
        if (idle_cycles[camera] >= offer_head(camera).gap) begin
          offering[camera] = 1'b1;
        end
        else begin
          idle_cycles[camera] = idle_cycles[camera] + 1;
        end
      end
    end
    next_pt0_valid = offering[0];
    next_pt1_valid = offering[1];
    if (offering[0]) begin
      next_pt0_data = offers0[0].word;
    end
    if (offering[1]) begin
      next_pt1_data = offers1[0].word;
    end

    // Brick input: stale beats first, then the page from beat 0
    if (!in_offering) begin
      if (stale_words.size() > 0) begin
        in_offering = 1'b1;
        in_offer_stale = 1'b1;
      end
      else if (page_expected && (page_operation == 2 || page_operation == 3) && send_index < total_words) begin
        if (int'(rnd() % 100) >= in_gap_percent) begin
          in_offering = 1'b1;
          in_offer_stale = 1'b0;
        end
      end
    end
    if (in_offering && in_offer_stale) begin
      next_brk_in_valid = 1'b1;
      next_brk_in_first = 1'b0;
      next_brk_in_data = stale_words[0];
    end
    else if (in_offering) begin
      next_brk_in_valid = 1'b1;
      next_brk_in_first = send_index == 0 || send_index == first_marker_beat;
      next_brk_in_data = page_words[send_index];
    end
    else begin
      next_brk_in_valid = in_idle_offer;
      next_brk_in_first = in_idle_offer;
      next_brk_in_data = 48'h5a5a_5a5a_5a5a;
    end

    // Brick output: back-pressure only during a page out or swap
    if (page_expected && (page_operation == 1 || page_operation == 3)) begin
      next_brk_out_ready = int'(rnd() % 100) < out_ready_percent;
    end
    else begin
      next_brk_out_ready = 1'b1;
    end
  endfunction

  // Finish the bench's side of a page operation
  function void page_finish();
    if (page_operation == 2 || page_operation == 3) begin
      for (int beat = 0; beat < total_words; beat++) begin
        model.load_word(beat, page_words[beat], 1'b0);
      end
    end
    page_complete = 1'b1;
    page_expected = 1'b0;
    page_grace = 4;
  endfunction

  // Take the transfers of the edge ahead and check the port rules
  function void sample_ports();
    logic ready[2];
    accept_t entry;
    bit fire;
    longint edge_ahead;
    edge_ahead = cycle + 1;
    ready[0] = pt0_ready;
    ready[1] = pt1_ready;

    // Check that control outputs are known
    if (checks_on) begin
      if ($isunknown({pt0_ready, pt1_ready, brk_in_ready, brk_out_valid})) begin
        port_fail("unknown value on pt0_ready, pt1_ready, brk_in_ready or brk_out_valid");
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        port_fail("unknown value on an AXI4-Lite ready or valid output");
      end
      if (brk_out_valid === 1'b1 && $isunknown({brk_out_first, brk_out_data})) begin
        port_fail("unknown brk_out_first or brk_out_data while brk_out_valid");
      end
    end

    // Check that nothing is accepted in a reset (Clocks and resets)
    if (checks_on && core_in_reset()) begin
      if (pt0_ready === 1'b1 || pt1_ready === 1'b1 || brk_in_ready === 1'b1 || brk_out_valid === 1'b1) begin
        port_fail("a core port is ready or valid while the core is in reset");
      end
    end
    if (checks_on && clk_reg === 1'b0 && reg_in_reset()) begin
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1) begin
        port_fail("the AXI4-Lite port is ready while the register file is in reset");
      end
    end

    // Record the point handshakes
    for (int camera = 0; camera < 2; camera++) begin
      fire = offering[camera] && ready[camera] === 1'b1;
      accept_mark[camera][edge_ahead % HISTORY] = fire;
      if (!fire) begin
        continue;
      end
      if (page_expected && page_resolved) begin
        port_fail($sformatf("pt%0d accepted a point during a page operation (Page operations, step 4)", camera));
      end
      entry.word = offer_head(camera).word;
      if ($test$plusargs("trace_points")) begin
        $display("TRACE point camera %0d edge %0d word %016h", camera, edge_ahead, entry.word);
      end
      entry.at = edge_ahead;
      if (camera == 0) begin
        accepted0.push_back(entry);
        accept_log0.push_back(edge_ahead);
        void'(offers0.pop_front());
      end
      else begin
        accepted1.push_back(entry);
        accept_log1.push_back(edge_ahead);
        void'(offers1.pop_front());
      end
      taken[camera] = taken[camera] + 1;
      count_accepted = count_accepted + 1;
      offering[camera] = 1'b0;
      idle_cycles[camera] = 0;
    end
    both_low[edge_ahead % HISTORY] = ready[0] !== 1'b1 && ready[1] !== 1'b1;
    sampled_edge = edge_ahead;

    // Check the brick port outside a page operation (Brick port)
    if (page_grace > 0) begin
      page_grace = page_grace - 1;
    end
    if (checks_on && !page_expected && page_grace == 0) begin
      if (brk_in_ready === 1'b1) begin
        port_fail("brk_in_ready is high outside a page operation (Brick port)");
      end
      if (brk_out_valid === 1'b1) begin
        port_fail("brk_out_valid is high outside a page operation (Brick port)");
      end
    end

    // Take a brick input beat
    if (brk_in_valid && brk_in_ready === 1'b1) begin
      if (in_offer_stale) begin
        void'(stale_words.pop_front());
        stale_taken = stale_taken + 1;
      end
      else if (in_offering) begin
        if (!page_resolved) begin
          model.resolve_all(1'b0, 0);
          page_resolved = 1'b1;
        end
        if ($test$plusargs("trace_brick") && send_index < 8) begin
          $display("TRACE in beat %0d edge %0d data %012h first %b", send_index, edge_ahead, brk_in_data, brk_in_first);
        end
        page_written[send_index] = 1'b1;
        send_index = send_index + 1;
        in_beats = in_beats + 1;
      end
      in_offering = 1'b0;
      in_offer_stale = 1'b0;
    end

    // Take a brick output beat
    // Before the first reset has reached the flops, the outputs hold whatever state the block
    // started in, so beats count only once the checks are on.
    if (checks_on && brk_out_valid === 1'b1 && brk_out_ready) begin
      if (!page_expected || page_operation == 2) begin
        port_fail("a brick output beat moved outside a page out or swap");
      end
      else if (out_beats >= total_words) begin
        port_fail("a brick output beat after the last beat");
      end
      else begin
        if (!page_resolved) begin
          model.resolve_all(1'b0, 0);
          page_resolved = 1'b1;
        end
        if (brk_out_first !== (out_beats == 0)) begin
          port_fail($sformatf("brk_out_first is %b on beat %0d (Brick port)", brk_out_first, out_beats));
        end
        if ($test$plusargs("trace_brick") && out_beats < 8) begin
          $display("TRACE out beat %0d edge %0d data %012h first %b", out_beats, edge_ahead, brk_out_data, brk_out_first);
        end
        model.check_word(out_beats, brk_out_data);
        out_beats = out_beats + 1;
      end
    end

    // Close the page when every beat has moved
    if (page_expected) begin
      if ((page_operation == 1 && out_beats == total_words) ||
          (page_operation == 2 && in_beats == total_words) ||
          (page_operation == 3 && out_beats == total_words && in_beats == total_words)) begin
        page_finish();
      end
    end
  endfunction

  // Wait for cycles at the falling edge
  task wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Wait for the slot before a rising edge of clk_reg
  task reg_slot();
    @(negedge clk_core);
    while (clk_reg !== 1'b0) begin
      @(negedge clk_core);
    end
  endtask

  // Update the register model after a write is taken
  function void model_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [15:0] value;
    case (address[7:2])
      6'h00: begin
        if (strobe[0]) begin
          reg_page_op = data[2:1];
        end
      end
      6'h02: begin
        if (strobe[0]) begin
          reg_config.shift = data[3:0] > 11 ? 4'd11 : data[3:0];
        end
      end
      6'h03, 6'h04, 6'h05, 6'h06: begin
        case (address[7:2])
          6'h03: value = reg_config.origin_x;
          6'h04: value = reg_config.origin_y;
          6'h05: value = reg_config.origin_z;
          default: value = reg_config.recip;
        endcase
        if (strobe[0]) begin
          value[7:0] = data[7:0];
        end
        if (strobe[1]) begin
          value[15:8] = data[15:8];
        end
        case (address[7:2])
          6'h03: reg_config.origin_x = value;
          6'h04: reg_config.origin_y = value;
          6'h05: reg_config.origin_z = value;
          default: reg_config.recip = value;
        endcase
      end
      default: begin
      end
    endcase
  endfunction

  // Serve write requests on the AXI4-Lite write channels
  task write_agent();
    reg_request_t request;
    bit address_done;
    bit data_done;
    bit response_done;
    bit write_taken;
    longint address_edge;
    longint data_edge;
    int slots;
    forever begin
      while (write_requests.size() == 0) begin
        @(negedge clk_core);
      end
      request = write_requests[0];
      address_done = 1'b0;
      data_done = 1'b0;
      response_done = 1'b0;
      write_taken = 1'b0;
      address_edge = 0;
      data_edge = 0;
      slots = 0;
      reg_slot();
      next_s_axi_awvalid = 1'b1;
      next_s_axi_awaddr = request.address;
      next_s_axi_wvalid = 1'b1;
      next_s_axi_wdata = request.data;
      next_s_axi_wstrb = request.strobe;
      next_s_axi_bready = 1'b1;
      while (!response_done) begin
        #(period_ns / 4.0);
        if (address_done && data_done && s_axi_bvalid === 1'b1) begin
          response_done = 1'b1;
          if (s_axi_bresp !== 2'b00) begin
            fail($sformatf("write of 0x%02h: bresp %b, expected OKAY", request.address, s_axi_bresp));
          end
        end
        else if (s_axi_bvalid === 1'b1) begin
          fail($sformatf("write of 0x%02h: bvalid before the write was taken", request.address));
        end
        if (s_axi_awvalid && s_axi_awready === 1'b1) begin
          address_done = 1'b1;
          address_edge = cycle + 1;
        end
        if (s_axi_wvalid && s_axi_wready === 1'b1) begin
          data_done = 1'b1;
          data_edge = cycle + 1;
        end
        if (address_done && data_done && !write_taken) begin
          write_taken = 1'b1;
          model_write(request.address, request.data, request.strobe);
          last_write_edge = address_edge > data_edge ? address_edge : data_edge;
        end
        reg_slot();
        if (address_done) begin
          next_s_axi_awvalid = 1'b0;
        end
        if (data_done) begin
          next_s_axi_wvalid = 1'b0;
        end
        if (response_done) begin
          next_s_axi_bready = 1'b0;
        end
        slots = slots + 1;
        if (slots > 400) begin
          fail($sformatf("write of 0x%02h did not complete", request.address));
          $fatal(1, "register write hangs");
        end
      end
      if (address_edge != data_edge) begin
        fail($sformatf("write of 0x%02h: address taken at edge %0d, data at %0d (Where requests meet: one edge)",
                       request.address, address_edge, data_edge));
      end
      void'(write_requests.pop_front());
      writes_done = writes_done + 1;
    end
  endtask

  // Serve read requests on the AXI4-Lite read channels
  task read_agent();
    reg_request_t request;
    bit address_done;
    bit response_done;
    logic [31:0] data;
    int slots;
    forever begin
      while (read_requests.size() == 0) begin
        @(negedge clk_core);
      end
      request = read_requests[0];
      address_done = 1'b0;
      response_done = 1'b0;
      slots = 0;
      data = 32'd0;
      reg_slot();
      next_s_axi_arvalid = 1'b1;
      next_s_axi_araddr = request.address;
      next_s_axi_rready = 1'b1;
      while (!response_done) begin
        #(period_ns / 4.0);
        if (address_done && s_axi_rvalid === 1'b1) begin
          response_done = 1'b1;
          data = s_axi_rdata;
          if (s_axi_rresp !== 2'b00) begin
            fail($sformatf("read of 0x%02h: rresp %b, expected OKAY", request.address, s_axi_rresp));
          end
          if ($isunknown(s_axi_rdata)) begin
            fail($sformatf("read of 0x%02h: unknown bits in rdata", request.address));
          end
        end
        else if (s_axi_rvalid === 1'b1) begin
          fail($sformatf("read of 0x%02h: rvalid before the address was taken", request.address));
        end
        if (s_axi_arvalid && s_axi_arready === 1'b1) begin
          address_done = 1'b1;
          last_read_edge = cycle + 1;
        end
        reg_slot();
        if (address_done) begin
          next_s_axi_arvalid = 1'b0;
        end
        if (response_done) begin
          next_s_axi_rready = 1'b0;
        end
        slots = slots + 1;
        if (slots > 400) begin
          fail($sformatf("read of 0x%02h did not complete", request.address));
          $fatal(1, "register read hangs");
        end
      end
      void'(read_requests.pop_front());
      read_results.push_back(data);
      reads_done = reads_done + 1;
    end
  endtask

  // Write a register and wait for the response
  task axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    reg_request_t request;
    int ticket;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    ticket = writes_issued;
    writes_issued = writes_issued + 1;
    write_requests.push_back(request);
    wait (writes_done > ticket);
  endtask

  // Read a register
  task axi_read(logic [7:0] address, output logic [31:0] data);
    reg_request_t request;
    int ticket;
    request.address = address;
    request.data = 32'd0;
    request.strobe = 4'h0;
    ticket = reads_issued;
    reads_issued = reads_issued + 1;
    read_requests.push_back(request);
    wait (reads_done > ticket);
    data = read_results[ticket];
  endtask

  // Read a register and compare the masked value
  task expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, value & mask, mask));
    end
  endtask

  // Poll a register until the masked value appears
  task wait_register(logic [7:0] address, logic [31:0] mask, logic [31:0] value, int max_cycles, string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    axi_read(address, data);
    while ((data & mask) !== (value & mask)) begin
      if (cycle - start > max_cycles) begin
        fail($sformatf("%s: register 0x%02h still 0x%08h after %0d cycles, waiting for 0x%08h under 0x%08h",
                       what, address, data, max_cycles, value & mask, mask));
        return;
      end
      axi_read(address, data);
    end
  endtask

  // Write a configuration into the registers
  task write_config(config_t settings);
    axi_write(VOXEL_SHIFT, {28'd0, settings.shift});
    axi_write(ORIGIN_X, {16'd0, settings.origin_x});
    axi_write(ORIGIN_Y, {16'd0, settings.origin_y});
    axi_write(ORIGIN_Z, {16'd0, settings.origin_z});
    axi_write(TRUNC_RECIP, {16'd0, settings.recip});
  endtask

  // Find the port hold of an apply and give points after it the new configuration
  task track_apply(longint write_edge, config_t settings);
    longint at;
    longint start;
    int run;
    apply_tracked = 1'b0;
    apply_cancel = 1'b0;
    at = write_edge + 1;
    run = 0;
    start = 0;
    while (run < 3) begin
      while (sampled_edge < at) begin
        @(negedge clk_core);
        #(period_ns * 3.0 / 8.0);
      end
      if (apply_cancel) begin
        return;
      end
      if (both_low[at % HISTORY]) begin
        if (run == 0) begin
          start = at;
        end
        run = run + 1;
      end
      else begin
        run = 0;
      end
      at = at + 1;
      if (at > write_edge + 40) begin
        fail($sformatf("apply written at edge %0d: the point ports were not held (Configuration apply, step 2)", write_edge));
        return;
      end
    end
    apply_boundary = start;
    model.add_epoch(start, settings);

    // Find the release of the ports
    while (1) begin
      while (sampled_edge < at) begin
        @(negedge clk_core);
        #(period_ns * 3.0 / 8.0);
      end
      if (apply_cancel) begin
        return;
      end
      if (!both_low[at % HISTORY]) begin
        break;
      end
      at = at + 1;
    end
    apply_release = at;
    apply_tracked = 1'b1;
  endtask

  // Request an apply of the registers as they stand
  task apply_config(bit wait_done = 1'b1, bit track = 1'b1);
    config_t settings;
    apply_tracked = 1'b0;
    axi_write(CTRL, {28'd0, 1'b0, reg_page_op, 1'b1});
    settings = reg_config;
    if (track) begin
      fork
        track_apply(last_write_edge, settings);
      join_none
    end
    if (wait_done) begin
      wait_register(CTRL, 32'h1, 32'h0, 2000, "apply acknowledge");
      wait (apply_tracked);
    end
  endtask

  // Write and apply a configuration
  task configure(config_t settings);
    write_config(settings);
    apply_config();
    expect_register(STATUS, 32'h4, 32'h4, "STATUS.APPLIED after an apply");
  endtask

  // Prepare the words of a page in or swap
  function void fill_page(int kind);
    for (int beat = 0; beat < total_words; beat++) begin
      page_words[beat] = kind == 0 ? 48'd0 : {rnd(), rnd()};
      page_written[beat] = 1'b0;
    end
  endfunction

  // Set one voxel of the prepared page
  function void set_page_voxel(int voxel, int unsigned state);
    int beat;
    int ix;
    int iy;
    int iz;
    model.voxel_coords(voxel, ix, iy, iz);
    beat = model.beat_of_voxel(voxel);
    page_words[beat][24 * (ix & 1) +: 24] = state[23:0];
  endfunction

  // Arm the bench's side of a page operation
  function void page_arm(int operation, int ready_percent, int gap_percent);
    page_operation = operation;
    page_expected = 1'b1;
    page_resolved = 1'b0;
    page_complete = 1'b0;
    out_beats = 0;
    in_beats = 0;
    send_index = 0;
    out_ready_percent = ready_percent;
    in_gap_percent = gap_percent;
    for (int beat = 0; beat < total_words; beat++) begin
      page_written[beat] = 1'b0;
    end
  endfunction

  // Wait for every beat and for the block to finish
  task page_wait(string what);
    longint limit;
    longint start;
    start = cycle;
    limit = longint'(total_words) * 6 + 4000;
    while (!page_complete) begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%s: page stuck at %0d beats out and %0d in of %0d", what, out_beats, in_beats, total_words));
        $fatal(1, "page operation hangs");
      end
    end
    wait_register(STATUS, 32'h1, 32'h0, 200, {what, ": STATUS.PAGE_BUSY after the last beat"});
    expect_register(CTRL, 32'h8, 32'h0, {what, ": CTRL.START after the operation"});
    note($sformatf("%s done in %0d cycles", what, cycle - start));
  endtask

  // Run a whole page operation
  task page(int operation, int ready_percent, int gap_percent, string what);
    page_arm(operation, ready_percent, gap_percent);
    axi_write(CTRL, {28'd0, 1'b1, operation[1:0], 1'b0});
    page_wait(what);
  endtask

  // Abort the bench's side of a page after a core reset and keep offering stale beats
  function void page_abort(int stale);
    int next;
    if (page_operation == 2 || page_operation == 3) begin
      for (int beat = 0; beat < total_words; beat++) begin
        if (page_written[beat]) begin
          model.load_word(beat, page_words[beat], 1'b1);
        end
      end
      next = send_index;
      if (in_offering && !in_offer_stale) begin
        in_offer_stale = 1'b1;
      end
      for (int k = 0; k < stale; k++) begin
        if (next + k < total_words) begin
          stale_words.push_back(page_words[next + k]);
        end
      end
    end
    page_expected = 1'b0;
    page_complete = 1'b0;
    page_grace = 0;
  endfunction

  // Assert and release the resets
  task core_reset_assert();
    @(negedge clk_core);
    next_rst_core_n = 1'b0;
    core_pin_low = 1'b1;
    core_fall_cycle = cycle;
  endtask

  task core_reset_release();
    @(negedge clk_core);
    next_rst_core_n = 1'b1;
    core_pin_low = 1'b0;
    core_rise_cycle = cycle;

    // Fold the points that were in flight, each either applied or not
    model.resolve_all(1'b1, core_fall_cycle - SURE_CYCLES);
    count_accepted = 0;
    count_dropped = 0;
    count_updates = 0;
    model.add_epoch(core_rise_cycle + 1, reg_config);
  endtask

  task reg_reset_assert();
    @(negedge clk_core);
    next_rst_reg_n = 1'b0;
    reg_pin_low = 1'b1;
    reg_fall_cycle = reg_cycle;
    reg_config = '{shift: 4'd0, origin_x: 16'd0, origin_y: 16'd0, origin_z: 16'd0, recip: 16'h1000};
    reg_page_op = 2'd0;
  endtask

  task reg_reset_release();
    @(negedge clk_core);
    next_rst_reg_n = 1'b1;
    reg_pin_low = 1'b0;
    reg_rise_cycle = reg_cycle;
  endtask

  // Wait until both cameras have offered every point
  task wait_ports_idle(int max_cycles, string what);
    longint start;
    start = cycle;
    while (!ports_idle()) begin
      @(negedge clk_core);
      if (cycle - start > max_cycles) begin
        fail($sformatf("%s: points still waiting after %0d cycles (%0d and %0d left)", what, max_cycles,
                       offers0.size(), offers1.size()));
        $fatal(1, "point ports stuck");
      end
    end
  endtask

  // Measure the accept rate of a camera between two edges
  function int rate_per_kcycle(int camera, longint from, longint to);
    int count;
    count = 0;
    for (int i = 0; i < accept_count(camera); i++) begin
      if (accept_edge(camera, i) > from && accept_edge(camera, i) <= to) begin
        count = count + 1;
      end
    end
    if (to <= from) begin
      return 0;
    end
    return int'((longint'(count) * 1000) / (to - from));
  endfunction

endclass
