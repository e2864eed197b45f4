// Almada-TSDF testbench runs

bit final_paged = 1'b0;

// Runs of the bench
class test_runs extends port_tasks;

  // Build a configuration
  function config_t make_config(int shift, int origin_x, int origin_y, int origin_z, int recip);
    config_t settings;
    settings.shift = shift[3:0];
    settings.origin_x = origin_x[15:0];
    settings.origin_y = origin_y[15:0];
    settings.origin_z = origin_z[15:0];
    settings.recip = recip[15:0];
    return settings;
  endfunction

  // Pack a point word; bits 63:58 carry noise that the block ignores
  function logic [63:0] point_word(int x, int y, int z, int confidence, int sequence_number);
    logic [63:0] word;
    logic [31:0] noise;
    noise = rnd();
    word[15:0] = x[15:0];
    word[31:16] = y[15:0];
    word[47:32] = z[15:0];
    word[49:48] = confidence[1:0];
    word[57:50] = sequence_number[7:0];
    word[63:58] = noise[5:0];
    return word;
  endfunction

  // Make a point whose own voxel is (ix, iy, iz); a negative offset picks the axis offset at random
  function logic [63:0] point_in_voxel(config_t settings, int camera, int ix, int iy, int iz,
                                                 int axis_offset, int confidence, int sequence_number);
    int span;
    int x;
    int y;
    int z;
    span = 1 << settings.shift;
    x = int'($signed(settings.origin_x)) + ix * span + int'(rnd() % span);
    y = int'($signed(settings.origin_y)) + iy * span;
    z = int'($signed(settings.origin_z)) + iz * span;
    y = y + ((camera == 1 && axis_offset >= 0) ? axis_offset : int'(rnd() % span));
    z = z + ((camera == 0 && axis_offset >= 0) ? axis_offset : int'(rnd() % span));
    if (x < -32768 || x > 32767 || y < -32768 || y > 32767 || z < -32768 || z > 32767) begin
      fail($sformatf("bench: voxel (%0d,%0d,%0d) lies outside the coordinate range", ix, iy, iz));
    end
    return point_word(x, y, z, confidence, sequence_number);
  endfunction

  // Make a point anywhere in the volume, a few of them dropped
  function logic [63:0] spread_point(config_t settings, int camera, int sequence_number, int drop_percent);
    int ix;
    int iy;
    int iz;
    int confidence;
    int pick;
    ix = rnd_range(0, 2 * banks - 1);
    iy = rnd_range(0, 31);
    iz = rnd_range(0, 15);
    confidence = rnd_range(1, 3);
    pick = rnd_range(0, 99);
    if (pick < drop_percent / 2) begin
      confidence = 0;
    end
    else if (pick < drop_percent) begin
      case (rnd_range(0, 5))
        0: ix = -1;
        1: ix = 2 * banks;
        2: iy = -1;
        3: iy = 32;
        4: iz = -1;
        default: iz = 16;
      endcase
    end
    return point_in_voxel(settings, camera, ix, iy, iz, -1, confidence, sequence_number);
  endfunction

  // Make a point whose four updates go to banks bank_sum - 1 to bank_sum + 2
  function logic [63:0] banked_point(config_t settings, int camera, int bank_sum, int x_low, int x_high,
                                               int axis_offset, int confidence, int sequence_number);
    int ix;
    int iy;
    int iz;
    int pair;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      if (camera == 0) begin
        iy = rnd_range(0, 31);
        iz = rnd_range(1, 13);
      end
      else begin
        iy = rnd_range(1, 29);
        iz = rnd_range(0, 15);
      end
      pair = (bank_sum - iy - iz) % banks;
      if (pair < 0) begin
        pair = pair + banks;
      end
      ix = 2 * pair + rnd_range(0, 1);
      if (ix >= x_low && ix <= x_high) begin
        return point_in_voxel(settings, camera, ix, iy, iz, axis_offset, confidence, sequence_number);
      end
    end
    fail("bench: no voxel fits the bank and x range");
    return 64'd0;
  endfunction

  // Tell whether a point leaves every voxel with an explicit expectation alone
  function bit clear_of_expectations(logic [63:0] word, int camera, config_t settings);
    voxelized_t result;
    result = model.voxelize(word, camera, settings);
    for (int k = 0; k < result.count; k++) begin
      foreach (expectations[i]) begin
        if (expectations[i].voxel == result.voxel[k]) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // Make a point in a box of voxels that keeps off the expected voxels
  function logic [63:0] region_point(config_t settings, int camera, int x_low, int x_high, int y_low, int y_high,
                                     int z_low, int z_high, int sequence_number);
    logic [63:0] word;
    do begin
      word = point_in_voxel(settings, camera, rnd_range(x_low, x_high), rnd_range(y_low, y_high), rnd_range(z_low, z_high),
                            -1, rnd_range(1, 3), sequence_number);
    end while (!clear_of_expectations(word, camera, settings));
    return word;
  endfunction

  // Make a banked point that keeps off the expected voxels
  function logic [63:0] clear_banked_point(config_t settings, int camera, int bank_sum, int x_low, int x_high,
                                           int sequence_number);
    logic [63:0] word;
    do begin
      word = banked_point(settings, camera, bank_sum, x_low, x_high, -1, rnd_range(1, 3), sequence_number);
    end while (!clear_of_expectations(word, camera, settings));
    return word;
  endfunction

  // Wait until every point is in and the block is empty
  task drain(string what);
    wait_ports_idle(50000, what);
    wait_register(STATUS, 32'h2, 32'h2, 3000, {what, ": STATUS.EMPTY"});
  endtask

  // Wait until a camera has taken a number of points
  task wait_taken(int camera, longint count, int max_cycles, string what);
    longint start;
    start = cycle;
    while (taken[camera] < count) begin
      @(negedge clk_core);
      if (cycle - start > max_cycles) begin
        fail($sformatf("%s: camera %0d took %0d points, waiting for %0d", what, camera, taken[camera], count));
        $fatal(1, "point port stuck");
      end
    end
  endtask

  // Find the hold that follows a register write
  function longint hold_start(longint write_edge);
    int run;
    longint start;
    run = 0;
    start = 0;
    for (longint at = write_edge + 1; at <= sampled_edge; at++) begin
      if (both_low[at % HISTORY]) begin
        if (run == 0) begin
          start = at;
        end
        run = run + 1;
        if (run >= 3) begin
          return start;
        end
      end
      else begin
        run = 0;
      end
    end
    return 0;
  endfunction

  // Reset, identify the block and check the state after reset
  task start_bench();
    int unsigned seed;
    logic [31:0] data;
    seed = 32'h9e37_79b9;
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 33 + test_name[i];
    end
    seed_random(seed);
    model.clear_volume();
    epochs.delete();
    model.add_epoch(0, reg_config);
    note("resetting both domains");

    // Pulse the pins high once so that the synchronized resets fall at an edge
    // A synchronizer that starts low never falls, and registers behind an idle clock gate would keep their start values.
    wait_cycles(4);
    next_rst_core_n = 1'b1;
    next_rst_reg_n = 1'b1;
    wait_cycles(3);
    next_rst_core_n = 1'b0;
    next_rst_reg_n = 1'b0;
    wait_cycles(12);
    @(negedge clk_core);
    next_rst_core_n = 1'b1;
    next_rst_reg_n = 1'b1;
    core_pin_low = 1'b0;
    reg_pin_low = 1'b0;
    core_rise_cycle = cycle;
    reg_rise_cycle = reg_cycle;
    model.add_epoch(cycle + 1, reg_config);
    wait_cycles(1);
    checks_on = 1'b1;
    wait_register(STATUS, 32'h10, 32'h10, 200, "STATUS.CORE_READY after reset");
    axi_read(ID, data);
    banks = data[7:0];
    if (data[15:8] !== REVISION) begin
      fail($sformatf("ID revision field is 0x%02h, expected 0x%02h", data[15:8], REVISION));
    end
    if (banks < 10 || banks > 14) begin
      fail($sformatf("ID gives %0d banks, outside 10 to 14", banks));
      $fatal(1, "bad bank count");
    end
    total_words = 512 * banks;
    note($sformatf("ID 0x%08h: %0d banks, %0d words in the volume", data, banks, total_words));
  endtask

  // Page the volume out, check it and the counters, and end the run
  task finish_bench();
    logic [31:0] data;
    drain("final drain");
    if (!final_paged) begin
      note("paging the whole volume out");
      page(1, 80, 0, "final page out");
    end
    axi_read(POINTS_ACCEPTED, data);
    if (data !== count_accepted[31:0]) begin
      fail($sformatf("POINTS_ACCEPTED reads %0d, expected %0d (Counters)", data, count_accepted));
    end
    axi_read(POINTS_DROPPED, data);
    if (data !== count_dropped[31:0]) begin
      fail($sformatf("POINTS_DROPPED reads %0d, expected %0d (Counters)", data, count_dropped));
    end
    axi_read(UPDATES_WRITTEN, data);
    if (data !== count_updates[31:0]) begin
      fail($sformatf("UPDATES_WRITTEN reads %0d, expected %0d (Counters)", data, count_updates));
    end
    note($sformatf("counters: %0d points accepted, %0d dropped, %0d updates written",
                   count_accepted, count_dropped, count_updates));
    expect_register(STATUS, 32'h3, 32'h2, "STATUS.EMPTY and PAGE_BUSY at the end");
    model.check_expectations();
    report_model();
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("bench failed");
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Spread scene at full rate on both ports
  task test_workload();
    config_t settings;
    int count;
    int capture;
    int rate0;
    int rate1;
    int lower;
    int higher;
    longint from;
    longint to;
    logic [31:0] data;
    settings = make_config(3, -37, -90, -11, 16'h5000);
    count = 1536;
    capture = 64;
    configure(settings);
    fill_page(0);
    page(2, 100, 0, "page in zeros");
    note($sformatf("offering %0d points a camera in captures of %0d, both ports valid every cycle", count, capture));
    for (int i = 0; i < count; i++) begin
      for (int camera = 0; camera < 2; camera++) begin
        offer_point(camera, spread_point(settings, camera, (240 + i / capture) & 255, 2), 0);
      end
    end
    wait_taken(0, 400, 5000, "workload");
    axi_read(STATUS, data);
    if (data[1] !== 1'b0) begin
      fail("STATUS.EMPTY is set while points are flowing");
    end
    wait_ports_idle(20000, "workload");

    // Measure after the queues have filled, up to the first camera to run out
    from = (accept_edge(0, 0) > accept_edge(1, 0) ? accept_edge(0, 0) : accept_edge(1, 0)) + 200;
    to = accept_edge(0, count - 1) < accept_edge(1, count - 1) ? accept_edge(0, count - 1) : accept_edge(1, count - 1);
    rate0 = rate_per_kcycle(0, from, to);
    rate1 = rate_per_kcycle(1, from, to);
    lower = rate0 < rate1 ? rate0 : rate1;
    higher = rate0 < rate1 ? rate1 : rate0;
    note($sformatf("steady state from edge %0d to %0d: camera 0 %0d, camera 1 %0d points per 1000 cycles",
                   from, to, rate0, rate1));
    $display("FIGURE points_per_kcycle %0d", lower);
    $display("FIGURE workload_start_ns %0d", longint'((real'(from) - 0.5) * period_ns));
    $display("FIGURE workload_end_ns %0d", longint'((real'(to) - 0.5) * period_ns));
    if (lower * 10 < higher * 8) begin
      fail($sformatf("camera rates %0d and %0d differ by more than 20%% on equal sequences (Accept loop: neither camera starves)",
                     rate0, rate1));
    end
  endtask

  // One camera repeating one point
  task test_repeat();
    config_t settings;
    logic [63:0] word;
    voxelized_t result;
    int count;
    int rate;
    longint from;
    longint to;
    settings = make_config(4, 0, 0, 0, 16'h1000);
    count = 480;
    configure(settings);
    fill_page(1);
    word = point_in_voxel(settings, 0, 5, 10, 7, 3, 1, 9);
    result = model.voxelize(word, 0, settings);
    for (int k = 0; k < result.count; k++) begin
      set_page_voxel(result.voxel[k], result.distance[k] < 0 ? 24'h3e7fff : 24'h3e8000);
    end
    page(2, 100, 0, "page in");
    note($sformatf("camera 0 repeats one point %0d times into %s and three more voxels", count, model.voxel_text(result.voxel[1])));
    for (int i = 0; i < count; i++) begin
      offer_point(0, word, 0);
    end
    wait_ports_idle(20000, "repeat");
    from = accept_edge(0, 0) + 60;
    to = accept_edge(0, count - 1);
    rate = rate_per_kcycle(0, from, to);
    note($sformatf("steady state from edge %0d to %0d: %0d points, so %0d updates of each voxel, per 1000 cycles",
                   from, to, rate, rate));
    $display("FIGURE repeat_updates_per_kcycle %0d", rate);
    for (int k = 0; k < result.count; k++) begin
      model.expect_voxel(result.voxel[k], 32'h7f0000, 32'h7f0000, "repeated voxel weight 63 and camera 0");
    end
  endtask

  // Design review R1 directed case: the younger head must wait for an older point anywhere in the block
  task r1_case(config_t settings, int target_iy, int target_iz, int older_sequence, int middle_sequence,
                         int younger_sequence, string what);
    int pair;
    int ix;
    int target;
    logic [63:0] word;
    logic [63:0] second;
    logic [63:0] third;
    voxelized_t result;
    longint start;
    pair = (2 - target_iy - target_iz) % banks;
    if (pair < 0) begin
      pair = pair + banks;
    end
    ix = 2 * pair;
    target = model.voxel_index(ix, target_iy, target_iz);
    second = point_in_voxel(settings, 1, ix, target_iy + 1, target_iz, 0, 3, middle_sequence);
    third = point_in_voxel(settings, 0, ix, target_iy, target_iz, 0, 3, younger_sequence);
    result = model.voxelize(second, 1, settings);
    if (result.voxel[0] != target || result.distance[0] != 1000 || result.bank[0] != 2) begin
      fail($sformatf("bench: %s second point gives %0d in bank %0d", what, result.distance[0], result.bank[0]));
    end
    result = model.voxelize(third, 0, settings);
    if (result.voxel[1] != target || result.distance[1] != -1000 || result.bank[0] != 1) begin
      fail($sformatf("bench: %s third point gives %0d in bank %0d", what, result.distance[1], result.bank[1]));
    end

    // Fill bank 7 from camera 1, then its next point, then camera 0's younger point
    model.expect_voxel(target, 32'h3fffff, {8'd0, 6'd63, 16'hfffe},
                       {what, REVISION == 8'h0B ? ": -2 in order, 2 out of order" : ": -2 in order, 0 out of order"});
    start = taken[1];
    for (int i = 0; i < 24; i++) begin
      do begin
        word = banked_point(settings, 1, 7, 0, 2 * banks - 1, -1, 2, older_sequence);
      end while (!clear_of_expectations(word, 1, settings));
      offer_point(1, word, 0);
    end
    offer_point(1, second, 0);
    wait_taken(1, start + 25, 2000, what);
    offer_point(0, third, 0);
    note($sformatf("%s: sequences %0d, %0d, %0d meet at %s", what, older_sequence, middle_sequence, younger_sequence, model.voxel_text(target)));
    drain(what);
  endtask

  // Points of the directed order cases
  logic [63:0] behind_older[10];
  logic [63:0] behind_younger[10];
  logic [63:0] alternate_words[2][3];

  // Check that a directed point folds its own voxel with its second update
  function voxelized_t directed_updates(logic [63:0] word, int camera, config_t settings, int voxel, string what);
    voxelized_t result;
    result = model.voxelize(word, camera, settings);
    if (result.dropped || result.count != 4 || result.voxel[1] != voxel) begin
      fail($sformatf("bench: %s point on camera %0d misses %s", what, camera, model.voxel_text(voxel)));
    end
    return result;
  endfunction

  // Place the directed order cases and record what their voxels must hold
  // Each case meets in one voxel that starts at weight 62, so the weight saturates and the two orders leave
  // different distances. Every other point keeps off these voxels.
  function void plan_order_cases(config_t settings);
    voxelized_t older;
    voxelized_t younger;
    voxelized_t update[2][3];
    int older_camera;
    int voxel;
    int unsigned state;
    int unsigned first;
    int unsigned second;
    int offsets[2][3];
    int weights[2][3];

    // Put the older point up to four edges behind the younger one on the other port
    for (int n = 0; n < 10; n++) begin
      older_camera = n % 2;
      voxel = model.voxel_index(2 * n, 26, 12);
      behind_older[n] = point_in_voxel(settings, older_camera, 2 * n, 26, 12, 0, 1, 2 + 2 * n);
      behind_younger[n] = point_in_voxel(settings, 1 - older_camera, 2 * n, 26, 12, 3, 3, 3 + 2 * n);
      older = directed_updates(behind_older[n], older_camera, settings, voxel, "older");
      younger = directed_updates(behind_younger[n], 1 - older_camera, settings, voxel, "younger");
      state = 24'h3e4e20;
      set_page_voxel(voxel, state);
      state = model.fold(state, older.distance[1], older.weight, older_camera);
      state = model.fold(state, younger.distance[1], younger.weight, 1 - older_camera);
      model.expect_voxel(voxel, 32'hffffff, state,
                         $sformatf("older point on camera %0d taken %0d edges after the younger one", older_camera, n / 2));
    end

    // Alternate three points a camera with equal sequences
    offsets = '{'{3, 2, 2}, '{2, 0, 0}};
    weights = '{'{2, 2, 3}, '{3, 3, 2}};
    voxel = model.voxel_index(0, 26, 4);
    for (int camera = 0; camera < 2; camera++) begin
      for (int i = 0; i < 3; i++) begin
        alternate_words[camera][i] = point_in_voxel(settings, camera, 0, 26, 4, offsets[camera][i], weights[camera][i], 30);
        update[camera][i] = directed_updates(alternate_words[camera][i], camera, settings, voxel, "alternating");
      end
    end
    first = 24'h3eb1e0;
    second = 24'h3eb1e0;
    set_page_voxel(voxel, first);
    for (int i = 0; i < 3; i++) begin
      first = model.fold(first, update[0][i].distance[1], update[0][i].weight, 0);
      first = model.fold(first, update[1][i].distance[1], update[1][i].weight, 1);
      second = model.fold(second, update[1][i].distance[1], update[1][i].weight, 1);
      second = model.fold(second, update[0][i].distance[1], update[0][i].weight, 0);
    end
    model.expect_either(voxel, 32'hffffff, first, second, "three points a camera on equal sequences, alternating");
  endfunction

  // Offer each older point up to four edges after the younger one, into an empty block
  task run_behind_cases();
    int older_camera;
    int behind;
    longint older_at;
    longint younger_at;
    for (int n = 0; n < 10; n++) begin
      older_camera = n % 2;
      behind = n / 2;
      offer_point(1 - older_camera, behind_younger[n], 0);
      offer_point(older_camera, behind_older[n], behind);
      drain("older point behind");
      older_at = accept_edge(older_camera, accept_count(older_camera) - 1);
      younger_at = accept_edge(1 - older_camera, accept_count(1 - older_camera) - 1);
      if (older_at - younger_at != behind) begin
        fail($sformatf("bench: older point on camera %0d taken %0d edges after the younger one, planned %0d",
                       older_camera, older_at - younger_at, behind));
      end
    end
    note("older points taken 0 to 4 edges after the younger one on the other camera");
  endtask

  // Offer three points a camera with equal sequences at the same edges, into an empty block
  // Both heads load at one edge and refill as they advance, so each contested grant goes to the other camera
  // and the voxel sees the cameras alternate.
  task run_alternate_case();
    longint at0;
    longint at1;
    for (int i = 0; i < 3; i++) begin
      offer_point(0, alternate_words[0][i], 0);
      offer_point(1, alternate_words[1][i], 0);
    end
    drain("alternating cameras");
    for (int i = 0; i < 3; i++) begin
      at0 = accept_edge(0, accept_count(0) - 3 + i);
      at1 = accept_edge(1, accept_count(1) - 3 + i);
      if (at0 != at1 || at0 != accept_edge(0, accept_count(0) - 3) + i) begin
        fail($sformatf("point %0d of the alternating case taken at edges %0d and %0d, not one a cycle on both ports (Point ports)",
                       i, at0, at1));
      end
    end
    note("three points a camera on equal sequences taken at the same edges");
  endtask

  // Order between the cameras and fairness
  task test_merge();
    config_t settings;
    int region_high;
    int n0;
    int n1;
    int run;
    int longest;
    int last;
    longint from;
    longint to;
    longint i0;
    longint i1;
    longint at;
    int pair;
    settings = make_config(2, 0, 0, 0, 2000);
    configure(settings);
    fill_page(1);
    // Give the two directed voxels weight 62 at distance 0
    pair = (2 - 8 - 5) % banks;
    if (pair < 0) begin
      pair = pair + banks;
    end
    set_page_voxel(model.voxel_index(2 * pair, 8, 5), 24'h3e0000);
    pair = (2 - 20 - 9) % banks;
    if (pair < 0) begin
      pair = pair + banks;
    end
    set_page_voxel(model.voxel_index(2 * pair, 20, 9), 24'h3e0000);
    plan_order_cases(settings);
    page(2, 100, 0, "page in");

    r1_case(settings, 8, 5, 3, 4, 5, "R1 case");

    // Contend on equal sequences in a region
    note("both cameras in one region with equal sequences");
    for (int i = 0; i < 200; i++) begin
      offer_point(0, region_point(settings, 0, 0, 2 * banks - 1, 0, 15, 0, 7, 10), 0);
      offer_point(1, region_point(settings, 1, 0, 2 * banks - 1, 0, 15, 0, 7, 10), 0);
    end
    drain("equal sequences");

    // Contend with camera 1 one capture behind
    note("camera 1 one capture behind camera 0");
    for (int i = 0; i < 128; i++) begin
      offer_point(0, region_point(settings, 0, 0, 2 * banks - 1, 0, 15, 0, 7, 20 + i / 16), 0);
      offer_point(1, region_point(settings, 1, 0, 2 * banks - 1, 0, 15, 0, 7, 19 + i / 16), 0);
    end
    drain("unequal sequences");

    // Keep both cameras on four banks with equal sequences
    note("both cameras on banks 4 to 7 with equal sequences");
    region_high = banks - 1;
    i0 = accept_count(0);
    i1 = accept_count(1);
    for (int i = 0; i < 300; i++) begin
      offer_point(0, clear_banked_point(settings, 0, 5, 0, region_high, 40), 0);
      offer_point(1, clear_banked_point(settings, 1, 5, region_high + 1, 2 * banks - 1, 40), 0);
    end
    wait_ports_idle(20000, "fairness");
    from = (accept_edge(0, i0) > accept_edge(1, i1) ? accept_edge(0, i0) : accept_edge(1, i1)) + 100;
    to = accept_edge(0, i0 + 299) < accept_edge(1, i1 + 299) ? accept_edge(0, i0 + 299) : accept_edge(1, i1 + 299);
    to = to - 20;
    n0 = 0;
    n1 = 0;
    run = 0;
    longest = 0;
    last = -1;
    for (at = from + 1; at <= to; at++) begin
      for (int camera = 0; camera < 2; camera++) begin
        if (!accept_mark[camera][at % HISTORY]) begin
          continue;
        end
        if (camera == 0) begin
          n0 = n0 + 1;
        end
        else begin
          n1 = n1 + 1;
        end
        run = camera == last ? run + 1 : 1;
        last = camera;
        longest = run > longest ? run : longest;
      end
    end
    note($sformatf("hot banks from edge %0d to %0d: camera 0 took %0d, camera 1 took %0d, longest run %0d",
                   from, to, n0, n1, longest));
    if (n0 == 0 || n1 == 0 || (n0 > n1 ? n0 - n1 : n1 - n0) > 8 + (n0 + n1) / 20) begin
      fail($sformatf("contested banks: camera 0 took %0d and camera 1 %0d points (Accept loop, rule 2: the winner alternates)",
                     n0, n1));
    end
    if (longest > 4) begin
      fail($sformatf("contested banks: one camera took %0d points in a row (Where requests meet: neither waits for more than one)",
                     longest));
    end
    drain("fairness");

    // Wrap the sequences from 255 to 0
    r1_case(settings, 20, 9, 254, 255, 0, "R1 case across the wrap");
    note("both cameras across the sequence_number wrap");
    for (int i = 0; i < 96; i++) begin
      offer_point(0, region_point(settings, 0, 0, 2 * banks - 1, 16, 31, 8, 15, (1 + i / 16) & 255), 0);
      offer_point(1, region_point(settings, 1, 0, 2 * banks - 1, 16, 31, 8, 15, (i / 16) & 255), 0);
    end
    for (int i = 0; i < 96; i++) begin
      offer_point(0, region_point(settings, 0, 0, 2 * banks - 1, 16, 31, 8, 15, (253 + i / 24) & 255), 0);
      offer_point(1, region_point(settings, 1, 0, 2 * banks - 1, 16, 31, 8, 15, (253 + i / 24) & 255), 0);
    end
    drain("sequence wrap");

    // Run the directed order cases on an empty block
    run_behind_cases();
    run_alternate_case();
  endtask

  // Offer a burst at a port spacing and keep the lane busy with one word
  task lane_burst(config_t settings, int spacing, int kind, int row, int sequence_number);
    int ix;
    int iy;
    int iz;
    iy = row;
    iz = 8;
    case (kind)
      0: begin
        ix = 6;
        for (int i = 0; i < 8; i++) begin
          offer_point(0, point_in_voxel(settings, 0, ix, iy, iz, -1, rnd_range(1, 3), sequence_number), i == 0 ? 0 : spacing - 1);
        end
      end
      1: begin
        ix = 6;
        for (int i = 0; i < 8; i++) begin
          offer_point(0, point_in_voxel(settings, 0, ix + (i & 1), iy, iz, -1, rnd_range(1, 3), sequence_number),
                      i == 0 ? 0 : spacing - 1);
        end
      end
      2: begin
        ix = 10;
        for (int i = 0; i < 8; i++) begin
          offer_point(0, point_in_voxel(settings, 0, ix, iy + (i & 1), iz - (i & 1), -1, rnd_range(1, 3), sequence_number),
                      i == 0 ? 0 : spacing - 1);
        end
      end
      default: begin
        ix = 14;
        for (int i = 0; i < 4; i++) begin
          offer_point(0, point_in_voxel(settings, 0, ix, iy, iz, -1, rnd_range(1, 3), (sequence_number + 2 * i) & 255),
                      i == 0 ? 0 : 2 * spacing - 1);
          offer_point(1, point_in_voxel(settings, 1, ix, iy, iz, -1, rnd_range(1, 3), (sequence_number + 2 * i + 1) & 255),
                      i == 0 ? spacing - 1 : 2 * spacing - 1);
        end
      end
    endcase
    drain($sformatf("lane burst spacing %0d kind %0d", spacing, kind));
  endtask

  // Lane arithmetic and forwarding
  task test_lane();
    config_t base;
    config_t wide;
    logic [63:0] word;
    logic [63:0] saturating[$];
    logic [63:0] first_points[$];
    voxelized_t result;
    int unsigned state;
    int cases_ix[4];
    int cases_offset[4];
    int cases_weight[4];
    int unsigned cases_start[4];
    int cases_result[4];
    int row;
    int sum;
    base = make_config(11, -32768, -32768, -32768, 16'h0800);
    wide = make_config(11, -32768, -32768, -32768, 16'hffff);
    configure(base);
    fill_page(1);

    // Set up the worked cases of Update arithmetic
    cases_offset = '{1021, 1014, 1024, 1724};
    cases_weight = '{1, 1, 3, 2};
    cases_start = '{24'h01000a, 24'h010003, 24'h01ffff, 24'h80_1234};
    cases_result = REVISION == 8'h0B ? '{4, -4, 0, 700} : '{3, -4, -1, 700};
    for (int k = 0; k < 4; k++) begin
      set_page_voxel(model.voxel_index(k, 2, 4), cases_start[k]);
      word = point_in_voxel(base, 0, k, 2, 4, cases_offset[k], cases_weight[k], 1);
      first_points.push_back(word);
      model.expect_voxel(model.voxel_index(k, 2, 4), 32'h3fffff, {8'd0, 6'(cases_start[k][21:16] + cases_weight[k]), 16'(cases_result[k])},
                   $sformatf("worked case %0d", k + 1));
    end

    // Set up empty voxels for first updates and nearly full ones for saturation
    for (int k = 0; k < 6; k++) begin
      word = point_in_voxel(wide, k % 2, 16 + k % 4, k % 2 == 0 ? 20 + k : 28, k % 2 == 0 ? 12 : 8 + k, -1, k % 3 + 1, 2);
      result = model.voxelize(word, k % 2, wide);
      for (int u = 0; u < result.count; u++) begin
        state = rnd();
        set_page_voxel(result.voxel[u], {state[23:22], 6'd0, state[15:0]});
        model.expect_voxel(result.voxel[u], 32'h3fffff, {8'd0, 6'(k % 3 + 1), 16'(result.distance[u])},
                     $sformatf("first update %0d of an empty voxel stores d_in", u));
      end
      saturating.push_back(word);
    end
    for (int w_old = 61; w_old <= 63; w_old++) begin
      for (int w_in = 1; w_in <= 3; w_in++) begin
        word = point_in_voxel(wide, 0, (w_old - 61) * 3 + w_in - 1, 20, 2, -1, w_in, 3);
        result = model.voxelize(word, 0, wide);
        for (int u = 0; u < result.count; u++) begin
          state = rnd();
          set_page_voxel(result.voxel[u], {state[23:22], 6'(w_old), state[15:0]});
        end
        sum = w_old + w_in;
        model.expect_voxel(result.voxel[1], 32'h3f0000, {10'd0, 6'(sum > 63 ? 63 : sum), 16'd0},
                     $sformatf("weight %0d plus %0d saturates", w_old, w_in));
        saturating.push_back(word);
      end
    end
    page(2, 100, 0, "page in");

    note("worked cases of Update arithmetic");
    foreach (first_points[i]) begin
      offer_point(0, first_points[i], 3);
    end
    drain("worked cases");

    // Same voxel, same word, same bank and both cameras at spacings of 1 to 5 cycles
    row = 4;
    for (int spacing = 1; spacing <= 5; spacing++) begin
      note($sformatf("bursts at a port spacing of %0d cycles", spacing));
      for (int kind = 0; kind < 4; kind++) begin
        lane_burst(base, spacing, kind, row, 16 * spacing + 4 * kind);
        row = row + 1;
      end
    end

    // First updates and saturation with a wide factor
    note("first updates of empty voxels and weight saturation");
    configure(wide);
    for (int i = 0; i < saturating.size(); i++) begin
      offer_point(i < 6 ? i % 2 : 0, saturating[i], 2);
    end
    drain("saturation");
  endtask

  // Configuration apply under sparse and saturating traffic
  task test_apply();
    config_t first;
    config_t second;
    config_t third;
    config_t current;
    longint write_edge;
    longint boundary;
    longint last_beat;
    longint held_taken[2];
    int latency;
    int worst;
    int last_cycle_hits;
    first = make_config(3, -50, -60, -20, 16'h1800);
    second = make_config(3, -42, -52, -28, 16'h2000);
    third = make_config(4, -70, -100, -40, 16'h0c00);
    configure(first);
    fill_page(1);
    page(2, 100, 0, "page in");

    // Sparse traffic: camera 0 every cycle, camera 1 every third
    note("applies under sparse traffic");
    for (int i = 0; i < 2400; i++) begin
      offer_point(0, spread_point(first, 0, 7, 0), 0);
    end
    for (int i = 0; i < 800; i++) begin
      offer_point(1, spread_point(first, 1, 7, 0), 2);
    end
    current = first;
    last_cycle_hits = 0;
    worst = 0;
    for (int k = 0; k < 6; k++) begin
      wait_cycles(40 + 7 * k);
      current = current == first ? second : first;
      write_config(current);
      apply_config();
      latency = int'(apply_release - last_write_edge);
      worst = latency > worst ? latency : worst;
      boundary = apply_boundary;
      if (accept_mark[0][(boundary - 1) % HISTORY] || accept_mark[1][(boundary - 1) % HISTORY]) begin
        last_cycle_hits = last_cycle_hits + 1;
      end
      note($sformatf("apply %0d: hold from edge %0d, released after %0d cycles, point in the last ready cycle: %0d",
                     k, boundary, latency, accept_mark[0][(boundary - 1) % HISTORY] || accept_mark[1][(boundary - 1) % HISTORY]));
    end
    if (last_cycle_hits == 0) begin
      fail("no apply had a point accepted in the last cycle that ready was high");
    end
    drain("sparse applies");

    // Saturating traffic: complete within 64 cycles of the write
    note("applies under saturating traffic");
    for (int i = 0; i < 900; i++) begin
      offer_point(0, spread_point(current, 0, 8 + i / 300, 1), 0);
      offer_point(1, spread_point(current, 1, 8 + i / 300, 1), 0);
    end
    for (int k = 0; k < 3; k++) begin
      wait_cycles(150);
      current = current == first ? second : first;
      write_config(current);
      apply_config();
      latency = int'(apply_release - last_write_edge);
      note($sformatf("apply under saturating traffic released the ports %0d cycles after the write", latency));
      if (latency > 64) begin
        fail($sformatf("apply under saturating traffic took %0d cycles from the CTRL write, more than 64 (Configuration apply)",
                       latency));
      end
    end
    drain("saturating applies");

    // Full queues on four banks make the longest drain
    note("applies with both cameras on four banks");
    hot_traffic(current, 400, 10);
    for (int k = 0; k < 2; k++) begin
      wait_cycles(300);
      current = current == first ? second : first;
      write_config(current);
      apply_config();
      latency = int'(apply_release - last_write_edge);
      note($sformatf("apply with full queues released the ports %0d cycles after the write", latency));
      if (latency > 64) begin
        fail($sformatf("apply with full queues took %0d cycles from the CTRL write, more than 64 (Configuration apply)",
                       latency));
      end
    end
    drain("applies on four banks");

    // Origin written across a traffic gap takes effect only at the apply
    note("origin written across a traffic gap");
    for (int i = 0; i < 150; i++) begin
      offer_point(0, spread_point(current, 0, 12, 0), 0);
      offer_point(1, spread_point(current, 1, 12, 0), 1);
    end
    drain("taken_before the gap");
    axi_write(ORIGIN_X, {16'd0, third.origin_x});
    axi_write(ORIGIN_Y, {16'd0, third.origin_y});
    axi_write(ORIGIN_Z, {16'd0, third.origin_z});
    expect_register(STATUS, 32'h4, 32'h0, "STATUS.APPLIED after an origin write");
    for (int i = 0; i < 150; i++) begin
      offer_point(0, spread_point(current, 0, 13, 0), 0);
      offer_point(1, spread_point(current, 1, 13, 0), 1);
    end
    wait_cycles(100);
    axi_write(VOXEL_SHIFT, {28'd0, third.shift});
    axi_write(TRUNC_RECIP, {16'd0, third.recip});
    drain("after the gap");
    apply_config();
    expect_register(STATUS, 32'h4, 32'h4, "STATUS.APPLIED after the apply");
    current = third;

    // Apply and page out pending together: the apply is served first
    note("apply and page out requested together");
    for (int i = 0; i < 600; i++) begin
      offer_point(0, spread_point(current, 0, 14, 1), 0);
      offer_point(1, spread_point(current, 1, 14, 1), 0);
    end
    wait_cycles(200);
    write_config(first);
    page_arm(1, 100, 0);
    axi_write(CTRL, {28'd0, 1'b1, 2'd1, 1'b1});
    write_edge = last_write_edge;
    fork
      track_apply(write_edge, first);
    join_none
    while (out_beats < 200) begin
      wait_cycles(1);
    end
    expect_register(CTRL, 32'h9, 32'h8, "CTRL during the page: APPLY served first, START running");
    expect_register(STATUS, 32'h5, 32'h5, "STATUS during the page: PAGE_BUSY and APPLIED");
    page_wait("page out after the apply");
    wait (apply_tracked);
    note($sformatf("apply hold from edge %0d, page start write at edge %0d", apply_boundary, write_edge));

    drain("apply and page out together");

    // Apply requested while a page in runs, so that the page ends with the apply pending
    // Offer no dropped points here, so that a point taken before the new copy lands in voxels the scoreboard does not expect.
    note("apply requested during a page in");
    for (int i = 0; i < 500; i++) begin
      offer_point(0, spread_point(first, 0, 15, 0), 0);
      offer_point(1, spread_point(first, 1, 15, 0), 0);
    end
    wait_cycles(150);
    fill_page(1);
    page_arm(2, 100, 20);
    axi_write(CTRL, {28'd0, 1'b1, 2'd2, 1'b0});
    while (in_beats < 1500) begin
      wait_cycles(1);
    end
    write_config(second);
    apply_config(1'b0);
    write_edge = last_write_edge;
    note($sformatf("apply written at edge %0d, %0d beats into the page in", write_edge, in_beats));
    expect_register(CTRL, 32'h9, 32'h9, "CTRL with an apply requested in the page in: APPLY pending, START running");
    expect_register(STATUS, 32'hd, 32'h1, "STATUS with an apply requested in the page in: PAGE_BUSY, not APPLIED or REFUSED");

    // Check the release after the last beat
    while (!page_complete) begin
      wait_cycles(1);
    end
    last_beat = sampled_edge;
    held_taken[0] = taken[0];
    held_taken[1] = taken[1];
    page_wait("page in with an apply pending");
    wait (apply_tracked);
    note($sformatf("page in ended at edge %0d, apply released the ports at edge %0d", last_beat, apply_release));
    if (apply_release <= last_beat) begin
      fail($sformatf("ports released at edge %0d, before the last beat of the page in at edge %0d (Page operations, step 4)",
                     apply_release, last_beat));
    end
    expect_register(CTRL, 32'h9, 32'h0, "CTRL after the apply that followed the page in");
    expect_register(STATUS, 32'hd, 32'h4, "STATUS after the apply that followed the page in: APPLIED, not REFUSED");

    // Resume the traffic in the new configuration
    for (int i = 0; i < 100; i++) begin
      offer_point(0, spread_point(second, 0, 16, 1), 0);
      offer_point(1, spread_point(second, 1, 16, 1), 0);
    end
    wait_taken(0, held_taken[0] + 100, 2000, "traffic after the apply that followed the page in");
    wait_taken(1, held_taken[1] + 100, 2000, "traffic after the apply that followed the page in");
    note($sformatf("%0d and %0d points taken since the release", taken[0] - held_taken[0], taken[1] - held_taken[1]));
  endtask

  // Keep both cameras on four banks so that the pipelines drain slowly
  function void hot_traffic(config_t settings, int count, int sequence_number);
    for (int i = 0; i < count; i++) begin
      offer_point(0, banked_point(settings, 0, 3, 0, banks - 1, -1, rnd_range(1, 3), sequence_number), 0);
      offer_point(1, banked_point(settings, 1, 3, banks, 2 * banks - 1, -1, rnd_range(1, 3), sequence_number), 0);
    end
  endfunction

  // Core reset alone in mid-traffic and mid-apply
  task test_reset_core();
    config_t first;
    config_t second;
    config_t third;
    longint taken_before;
    first = make_config(4, -100, -200, -50, 16'h1400);
    second = make_config(4, -84, -216, -34, 16'h0c00);
    third = make_config(3, -20, -30, -5, 16'h1a00);
    configure(first);
    fill_page(1);
    page(2, 100, 0, "page in");

    // Traffic, new registers without an apply, then a core reset
    note("core reset in mid-traffic with new registers not yet applied");
    for (int i = 0; i < 900; i++) begin
      offer_point(0, spread_point(first, 0, 30 + i / 200, 2), 0);
      offer_point(1, spread_point(first, 1, 30 + i / 200, 2), 0);
    end
    wait_cycles(250);
    write_config(second);
    expect_register(STATUS, 32'h4, 32'h0, "STATUS.APPLIED after new registers");
    wait_cycles(60);
    core_reset_assert();
    in_idle_offer = 1'b1;
    wait_cycles(4);
    expect_register(STATUS, 32'h10, 32'h0, "STATUS.CORE_READY in the core reset");
    expect_register(POINTS_ACCEPTED, 32'hffffffff, 32'h0, "POINTS_ACCEPTED in the core reset");
    expect_register(POINTS_DROPPED, 32'hffffffff, 32'h0, "POINTS_DROPPED in the core reset");
    expect_register(UPDATES_WRITTEN, 32'hffffffff, 32'h0, "UPDATES_WRITTEN in the core reset");
    axi_write(CTRL, {28'd0, 1'b1, 2'd1, 1'b0});
    expect_register(STATUS, 32'h8, 32'h8, "STATUS.REFUSED after a start in the core reset");
    expect_register(CTRL, 32'h8, 32'h0, "CTRL.START after a refused start");
    wait_cycles(4);

    // Access every port in the first cycle after the reset ends
    taken_before = taken[0] + taken[1];
    core_reset_release();
    fork
      begin
        logic [31:0] value;
        axi_read(STATUS, value);
      end
    join_none
    wait_register(STATUS, 32'h10, 32'h10, 200, "STATUS.CORE_READY after the core reset");
    wait_cycles(20);
    in_idle_offer = 1'b0;
    if (taken[0] + taken[1] == taken_before) begin
      fail("no point was accepted after the core reset ended");
    end
    expect_register(STATUS, 32'h4, 32'h4, "STATUS.APPLIED after the core reset copied the registers");
    axi_write(STATUS, 32'h0);
    expect_register(STATUS, 32'h8, 32'h8, "STATUS.REFUSED after writing 0");
    axi_write(STATUS, 32'h8);
    expect_register(STATUS, 32'h8, 32'h0, "STATUS.REFUSED after writing 1");
    drain("after the first core reset");

    // Core reset with an apply pending
    note("core reset with an apply pending under hot traffic");
    hot_traffic(second, 300, 50);
    wait_cycles(120);
    write_config(third);
    apply_config(1'b0);
    core_reset_assert();
    wait_cycles(6);
    expect_register(CTRL, 32'h1, 32'h1, "CTRL.APPLY pending in the core reset");
    wait_cycles(6);
    core_reset_release();
    wait_register(CTRL, 32'h1, 32'h0, 400, "CTRL.APPLY served after the core reset");
    expect_register(STATUS, 32'h4, 32'h4, "STATUS.APPLIED after the apply");
    drain("after the apply in reset");

    // Core reset with a page request pending
    note("core reset with a page request pending under hot traffic");
    hot_traffic(third, 300, 51);
    wait_cycles(120);
    axi_write(CTRL, {28'd0, 1'b1, 2'd1, 1'b0});
    core_reset_assert();
    wait_cycles(12);
    core_reset_release();
    wait_register(STATUS, 32'h10, 32'h10, 200, "STATUS.CORE_READY after the third core reset");
    expect_register(CTRL, 32'h8, 32'h0, "CTRL.START after the core reset cleared the request");
    wait_cycles(100);
    expect_register(STATUS, 32'h1, 32'h0, "STATUS.PAGE_BUSY after the core reset cleared the request");
  endtask

  // Register reset alone in mid-traffic, mid-apply and mid-page
  task test_reset_reg();
    config_t first;
    config_t second;
    logic [31:0] read_value;
    longint taken_before;
    bit read_done;
    bit write_done;
    first = make_config(2, 10, -20, 30, 16'h2400);
    second = make_config(2, 2, -28, 38, 16'h1000);
    configure(first);
    fill_page(1);
    page(2, 100, 0, "page in");

    // Register reset during traffic, with a write and a read waiting on the port
    note("register reset in mid-traffic");
    for (int i = 0; i < 700; i++) begin
      offer_point(0, spread_point(first, 0, 60, 2), 0);
      offer_point(1, spread_point(first, 1, 60, 2), 0);
    end
    wait_cycles(300);
    reg_reset_assert();
    taken_before = taken[0] + taken[1];
    wait_cycles(5);
    read_done = 1'b0;
    write_done = 1'b0;
    fork
      begin
        axi_read(TRUNC_RECIP, read_value);
        read_done = 1'b1;
      end
      begin
        axi_write(VOXEL_SHIFT, 32'h5);
        write_done = 1'b1;
      end
    join_none
    wait_cycles(10);
    if (taken[0] + taken[1] == taken_before) begin
      fail("the point ports stopped during a register reset alone");
    end
    reg_reset_release();
    wait (read_done && write_done);
    if (read_value[15:0] !== 16'h1000) begin
      fail($sformatf("TRUNC_RECIP read in the first cycle after the register reset gives 0x%04h, expected 0x1000",
                     read_value[15:0]));
    end
    expect_register(VOXEL_SHIFT, 32'hf, 32'h5, "VOXEL_SHIFT written in the first cycle after the register reset");
    expect_register(ORIGIN_X, 32'hffff, 32'h0, "ORIGIN_X after the register reset");
    expect_register(ORIGIN_Y, 32'hffff, 32'h0, "ORIGIN_Y after the register reset");
    expect_register(ORIGIN_Z, 32'hffff, 32'h0, "ORIGIN_Z after the register reset");
    expect_register(CTRL, 32'hf, 32'h0, "CTRL after the register reset");
    expect_register(STATUS, 32'h1c, 32'h10, "STATUS after the register reset: CORE_READY only");
    drain("after the register reset");

    // Register reset with an apply pending: the core keeps its copy
    note("register reset with an apply pending under hot traffic");
    write_config(first);
    hot_traffic(first, 300, 61);
    wait_cycles(120);
    write_config(second);
    apply_config(1'b0, 1'b0);
    reg_reset_assert();
    taken_before = taken[0] + taken[1];
    wait_cycles(12);
    reg_reset_release();
    wait_cycles(4);
    expect_register(CTRL, 32'h1, 32'h0, "CTRL.APPLY after the register reset cleared it");
    expect_register(STATUS, 32'h4, 32'h0, "STATUS.APPLIED after the register reset");
    wait_cycles(200);
    if (taken[0] + taken[1] < taken_before + 20) begin
      fail("traffic did not resume after a register reset cleared the apply");
    end
    drain("after the cleared apply");

    // A normal apply still works
    write_config(second);
    apply_config();
    for (int i = 0; i < 200; i++) begin
      offer_point(0, spread_point(second, 0, 62, 2), 0);
      offer_point(1, spread_point(second, 1, 62, 2), 1);
    end
    drain("after the second apply");

    // Register reset in the final page out: the page completes
    note("register reset during the final page out");
    page_arm(1, 90, 0);
    axi_write(CTRL, {28'd0, 1'b1, 2'd1, 1'b0});
    while (out_beats < 2000) begin
      wait_cycles(1);
    end
    reg_reset_assert();
    wait_cycles(12);
    reg_reset_release();
    page_wait("final page out across a register reset");
    final_paged = 1'b1;
  endtask

  // Page out, in and swap around traffic, and a core reset in a page
  task test_page();
    config_t settings;
    longint write_edge;
    longint start;
    int hits;
    settings = make_config(3, -30, -40, -10, 16'h1c00);
    configure(settings);
    fill_page(1);
    first_marker_beat = 37;
    page(2, 100, 25, "page in with gaps and a second first marker");
    first_marker_beat = -1;
    hits = 0;

    // Page out during traffic, with back-pressure and a refused start
    note("page out during traffic");
    for (int i = 0; i < 500; i++) begin
      offer_point(0, spread_point(settings, 0, 70 + i / 250, 1), 0);
      offer_point(1, spread_point(settings, 1, 70 + i / 250, 1), 0);
    end
    wait_cycles(200);
    page_arm(1, 70, 0);
    axi_write(CTRL, {28'd0, 1'b1, 2'd1, 1'b0});
    write_edge = last_write_edge;
    while (out_beats < 500) begin
      wait_cycles(1);
    end
    start = hold_start(write_edge);
    hits = hits + (accept_mark[0][(start - 1) % HISTORY] || accept_mark[1][(start - 1) % HISTORY]);
    expect_register(STATUS, 32'h9, 32'h1, "STATUS during the page out");
    expect_register(CTRL, 32'h8, 32'h8, "CTRL.START during the page out");
    axi_write(CTRL, {28'd0, 1'b1, 2'd3, 1'b0});
    expect_register(STATUS, 32'h9, 32'h9, "STATUS.REFUSED after a start during a page");
    axi_write(STATUS, 32'h0);
    expect_register(STATUS, 32'h8, 32'h8, "STATUS.REFUSED after writing 0");
    axi_write(STATUS, 32'h8);
    expect_register(STATUS, 32'h8, 32'h0, "STATUS.REFUSED after writing 1");
    page_wait("page out");

    // Swap during traffic
    note("swap during traffic");
    wait_cycles(300);
    fill_page(1);
    first_marker_beat = 100;
    page_arm(3, 60, 30);
    axi_write(CTRL, {28'd0, 1'b1, 2'd3, 1'b0});
    write_edge = last_write_edge;
    page_wait("swap");
    first_marker_beat = -1;
    start = hold_start(write_edge);
    hits = hits + (accept_mark[0][(start - 1) % HISTORY] || accept_mark[1][(start - 1) % HISTORY]);

    // Page in while the queues are full, so that the lanes are still busy when the ports fall
    drain("swap");
    note("page in during traffic on four banks");
    hot_traffic(settings, 300, 72);
    wait_cycles(300);
    fill_page(1);
    page_arm(2, 100, 20);
    axi_write(CTRL, {28'd0, 1'b1, 2'd2, 1'b0});
    write_edge = last_write_edge;
    page_wait("page in");
    start = hold_start(write_edge);
    hits = hits + (accept_mark[0][(start - 1) % HISTORY] || accept_mark[1][(start - 1) % HISTORY]);
    note($sformatf("%0d of 3 pages had a point accepted in the last cycle of ready", hits));
    if (hits == 0) begin
      fail("no page had a point accepted in the last cycle that ready was high");
    end
    drain("pages during traffic");

    // Core reset in a page out
    note("core reset in a page out");
    page_arm(1, 100, 0);
    axi_write(CTRL, {28'd0, 1'b1, 2'd1, 1'b0});
    while (out_beats < 1000) begin
      wait_cycles(1);
    end
    core_reset_assert();
    wait_cycles(3);
    page_abort(0);
    wait_cycles(8);
    core_reset_release();
    wait_register(STATUS, 32'h10, 32'h10, 200, "STATUS.CORE_READY after the reset in a page out");
    expect_register(STATUS, 32'h1, 32'h0, "STATUS.PAGE_BUSY after the reset in a page out");

    // Core reset in a page in, then a page in that first offers stale beats
    note("core reset in a page in, then a new page in after stale beats");
    fill_page(1);
    page_arm(2, 100, 0);
    axi_write(CTRL, {28'd0, 1'b1, 2'd2, 1'b0});
    while (in_beats < 2000) begin
      wait_cycles(1);
    end
    core_reset_assert();
    wait_cycles(3);
    page_abort(5);
    wait_cycles(8);
    core_reset_release();
    wait_register(STATUS, 32'h10, 32'h10, 200, "STATUS.CORE_READY after the reset in a page in");
    fill_page(1);
    page(2, 100, 10, "page in after stale beats");
    if (stale_taken != 5 || stale_words.size() != 0) begin
      fail($sformatf("the block took %0d of 5 stale beats taken_before beat 0", stale_taken));
    end

    // Traffic taken_before the final page out
    for (int i = 0; i < 300; i++) begin
      offer_point(0, spread_point(settings, 0, 80, 1), 0);
      offer_point(1, spread_point(settings, 1, 80, 1), 0);
    end
  endtask

  // Registers, volume edges and dropped points
  task test_edges();
    config_t settings;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] read_value;
    logic [7:0] unmapped[$];
    logic [15:0] patterns[$];
    longint write_edge;
    longint read_edge;
    int top;
    int value;

    // Reset values
    note("register reset values and fields");
    expect_register(CTRL, 32'hf, 32'h0, "CTRL reset value");
    expect_register(STATUS, 32'h1b, 32'h12, "STATUS after reset: EMPTY and CORE_READY");
    expect_register(VOXEL_SHIFT, 32'hf, 32'h0, "VOXEL_SHIFT reset value");
    expect_register(ORIGIN_X, 32'hffff, 32'h0, "ORIGIN_X reset value");
    expect_register(ORIGIN_Y, 32'hffff, 32'h0, "ORIGIN_Y reset value");
    expect_register(ORIGIN_Z, 32'hffff, 32'h0, "ORIGIN_Z reset value");
    expect_register(TRUNC_RECIP, 32'hffff, 32'h1000, "TRUNC_RECIP reset value");
    expect_register(POINTS_ACCEPTED, 32'hffffffff, 32'h0, "POINTS_ACCEPTED reset value");
    expect_register(POINTS_DROPPED, 32'hffffffff, 32'h0, "POINTS_DROPPED reset value");
    expect_register(UPDATES_WRITTEN, 32'hffffffff, 32'h0, "UPDATES_WRITTEN reset value");

    // Core reset with the synchronizer bypassed
    note("core reset through the test_mode bypass");
    next_test_mode = 1'b1;
    core_reset_assert();
    wait_cycles(4);
    expect_register(STATUS, 32'h10, 32'h0, "STATUS.CORE_READY low in a bypassed core reset");
    core_reset_release();
    wait_cycles(4);
    expect_register(STATUS, 32'h10, 32'h10, "STATUS.CORE_READY after a bypassed core reset");
    next_test_mode = 1'b0;
    wait_cycles(4);

    // Read-write fields, byte strobes and saturation of the shift
    patterns = '{16'hffff, 16'h0000, 16'ha5a5, 16'h5a5a, 16'h8001};
    for (int r = 0; r < 4; r++) begin
      foreach (patterns[i]) begin
        axi_write(ORIGIN_X + 4 * r, {16'hdead, patterns[i]});
        expect_register(ORIGIN_X + 4 * r, 32'hffff, {16'd0, patterns[i]}, $sformatf("register 0x%02h pattern", ORIGIN_X + 4 * r));
      end
      axi_write(ORIGIN_X + 4 * r, 32'h0000_1234, 4'b0001);
      expect_register(ORIGIN_X + 4 * r, 32'hffff, 32'h8034, "byte 0 strobe alone");
      axi_write(ORIGIN_X + 4 * r, 32'h0000_5600, 4'b0010);
      expect_register(ORIGIN_X + 4 * r, 32'hffff, 32'h5634, "byte 1 strobe alone");
      axi_write(ORIGIN_X + 4 * r, 32'h7777_7777, 4'b1100);
      expect_register(ORIGIN_X + 4 * r, 32'hffff, 32'h5634, "upper strobes alone");
      axi_write(ORIGIN_X + 4 * r, 32'h0000_0000, 4'b0000);
      expect_register(ORIGIN_X + 4 * r, 32'hffff, 32'h5634, "no strobe");
      expect_register(STATUS, 32'h4, 32'h0, "STATUS.APPLIED after a configuration write");
    end
    for (int v = 0; v < 16; v++) begin
      axi_write(VOXEL_SHIFT, v);
      expect_register(VOXEL_SHIFT, 32'hf, v > 11 ? 11 : v, $sformatf("VOXEL_SHIFT written with %0d", v));
    end
    axi_write(VOXEL_SHIFT, 32'h3, 4'b0000);
    expect_register(VOXEL_SHIFT, 32'hf, 32'd11, "VOXEL_SHIFT with no strobe");

    // Address bits 1:0 are ignored
    axi_write(ORIGIN_Z + 2, 32'h0000_4321);
    expect_register(ORIGIN_Z + 3, 32'hffff, 32'h4321, "ORIGIN_Z through an unaligned address");
    expect_register(VOXEL_SHIFT + 1, 32'hf, 32'd11, "VOXEL_SHIFT through an unaligned address");

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{8'h2c, 8'h30, 8'h3c, 8'h40, 8'h80, 8'hc4, 8'hfc};
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hffff_ffff);
      expect_register(unmapped[i], 32'hffffffff, 32'h0, $sformatf("unmapped address 0x%02h", unmapped[i]));
    end
    expect_register(ORIGIN_X, 32'hffff, 32'h5634, "ORIGIN_X after unmapped writes");
    expect_register(ORIGIN_Z, 32'hffff, 32'h4321, "ORIGIN_Z after unmapped writes");

    // Read-only registers ignore writes
    axi_write(STATUS, 32'hffff_fff7);
    axi_write(POINTS_ACCEPTED, 32'hffff_ffff);
    axi_write(POINTS_DROPPED, 32'hffff_ffff);
    axi_write(UPDATES_WRITTEN, 32'hffff_ffff);
    axi_write(ID, 32'hffff_ffff);
    expect_register(STATUS, 32'h1f, 32'h12, "STATUS after writes to read-only bits");
    expect_register(POINTS_ACCEPTED, 32'hffffffff, 32'h0, "POINTS_ACCEPTED after a write");
    expect_register(POINTS_DROPPED, 32'hffffffff, 32'h0, "POINTS_DROPPED after a write");
    expect_register(UPDATES_WRITTEN, 32'hffffffff, 32'h0, "UPDATES_WRITTEN after a write");
    expect_register(ID, 32'hffff, {16'd0, REVISION, 8'(banks)}, "ID after a write");

    // CTRL fields
    axi_write(CTRL, 32'h4);
    expect_register(CTRL, 32'hf, 32'h4, "CTRL.PAGE_OP written without START");
    axi_write(CTRL, 32'h0);
    expect_register(CTRL, 32'hf, 32'h0, "CTRL after writing 0");

    // A write and a read of one register together
    for (int offset = 0; offset < 3; offset++) begin
      axi_read(ORIGIN_Y, old_value);
      fork
        axi_write(ORIGIN_Y, 32'h1111 * (offset + 1));
        begin
          repeat (offset) reg_slot();
          axi_read(ORIGIN_Y, read_value);
        end
      join
      write_edge = last_write_edge;
      read_edge = last_read_edge;
      data = read_edge <= write_edge ? old_value : 32'h1111 * (offset + 1);
      if (read_value[15:0] !== data[15:0]) begin
        fail($sformatf("read taken at edge %0d with a write at %0d returns 0x%04h, expected 0x%04h (Where requests meet)",
                       read_edge, write_edge, read_value[15:0], data[15:0]));
      end
      note($sformatf("write at edge %0d and read at edge %0d of ORIGIN_Y: 0x%04h", write_edge, read_edge, read_value[15:0]));
    end

    // A start while the core is in reset is refused
    core_reset_assert();
    wait_cycles(6);
    axi_write(CTRL, {28'd0, 1'b1, 2'd1, 1'b0});
    expect_register(STATUS, 32'h18, 32'h08, "STATUS after a start in the core reset");
    wait_cycles(2);
    core_reset_release();
    wait_register(STATUS, 32'h10, 32'h10, 200, "STATUS.CORE_READY");
    expect_register(STATUS, 32'h4, 32'h4, "STATUS.APPLIED after the core copied the registers at the end of its reset");
    axi_write(STATUS, 32'h8);
    expect_register(STATUS, 32'h8, 32'h0, "STATUS.REFUSED cleared");

    // Default configuration: shift 0, corners and faces of the volume
    settings = make_config(0, 0, 0, 0, 16'h1000);
    configure(settings);
    fill_page(1);
    page(2, 100, 0, "page in");
    note("volume corners, faces and points outside at shift 0");
    top = 2 * banks - 1;
    for (int camera = 0; camera < 2; camera++) begin
      for (int corner = 0; corner < 8; corner++) begin
        offer_point(camera, point_in_voxel(settings, camera, corner & 1 ? top : 0, corner & 2 ? 31 : 0,
                                           corner & 4 ? 15 : 0, -1, rnd_range(1, 3), 90), 1);
      end
      offer_point(camera, point_in_voxel(settings, camera, -1, 5, 5, -1, 2, 90), 0);
      offer_point(camera, point_in_voxel(settings, camera, top + 1, 5, 5, -1, 2, 90), 0);
      offer_point(camera, point_in_voxel(settings, camera, 5, -1, 5, -1, 2, 90), 0);
      offer_point(camera, point_in_voxel(settings, camera, 5, 32, 5, -1, 2, 90), 0);
      offer_point(camera, point_in_voxel(settings, camera, 5, 5, -1, -1, 2, 90), 0);
      offer_point(camera, point_in_voxel(settings, camera, 5, 5, 16, -1, 2, 90), 0);
      for (int i = 0; i < 4; i++) begin
        offer_point(camera, point_in_voxel(settings, camera, rnd_range(0, top), rnd_range(0, 31), rnd_range(0, 15), -1, 0, 90), 0);
      end
      for (int a = 0; a < 4; a++) begin
        offer_point(camera, point_in_voxel(settings, camera, 3, camera == 1 ? (a < 2 ? a : 30 + a - 2) : 7,
                                           camera == 0 ? (a < 2 ? a : 14 + a - 2) : 7, -1, 3, 90), 2);
      end
    end
    drain("shift 0");

    // Largest shift and coordinates at the ends of their range
    settings = make_config(11, -32768, -32768, -32768, 16'h0800);
    configure(settings);
    note("shift 11 with coordinates at the ends of their range");
    for (int camera = 0; camera < 2; camera++) begin
      offer_point(camera, point_word(32767, 0, -20000, 2, 91), 0);
      offer_point(camera, point_word(-32768, -32768, -32768, 2, 91), 0);
      offer_point(camera, point_word(-32768 + 2 * banks * 2048 - 1, 32767, -1, 3, 91), 0);
      offer_point(camera, point_word(-32768 + 2 * banks * 2048, 100, -100, 1, 91), 0);
      offer_point(camera, point_word(0, 0, 0, 1, 91), 0);
      offer_point(camera, point_word(100, 32767, -32768, 3, 91), 0);
      for (int i = 0; i < 20; i++) begin
        offer_point(camera, point_word(int'(rnd()), int'(rnd()), int'(rnd()), rnd_range(0, 3), 91), 0);
      end
    end
    drain("shift 11");

    // Factor 0 gives distance 0; the largest factor clips
    for (int i = 0; i < 2; i++) begin
      settings = make_config(5, 100, -300, 7, i == 0 ? 16'h0000 : 16'hffff);
      configure(settings);
      note($sformatf("TRUNC_RECIP 0x%04h at the faces of the volume", settings.recip));
      for (int camera = 0; camera < 2; camera++) begin
        for (int k = 0; k < 40; k++) begin
          value = rnd_range(0, 5);
          offer_point(camera, point_in_voxel(settings, camera, value == 0 ? 0 : value == 1 ? top : rnd_range(0, top),
                                             value == 2 ? 0 : value == 3 ? 31 : rnd_range(0, 31),
                                             value == 4 ? 0 : value == 5 ? 15 : rnd_range(0, 15), -1, rnd_range(1, 3), 92 + i),
                      0);
        end
      end
      drain("factor");
    end

    // Origins at the ends of their range
    settings = make_config(0, 32767, -32768, 32767, 16'h1000);
    configure(settings);
    note("origins at the ends of their range");
    for (int camera = 0; camera < 2; camera++) begin
      offer_point(camera, point_word(-32768, -32768, 32767, 2, 94), 0);
      offer_point(camera, point_word(32767, -32768, 32767, 2, 94), 0);
      offer_point(camera, point_word(32767, -32768 + 31, 32767, 1, 94), 0);
      offer_point(camera, point_word(32767, -32768 + 32, 32767, 1, 94), 0);
      offer_point(camera, point_word(32767, -32768 + 5, 32766, 3, 94), 0);
    end
    drain("origins");

    // Random points, many outside the volume
    settings = make_config(7, -1000, -2000, -1500, 16'h1234);
    configure(settings);
    note("random coordinates, many outside the volume");
    for (int i = 0; i < 200; i++) begin
      offer_point(0, point_word(rnd_range(-1000, 3000), rnd_range(-2000, 3000), rnd_range(-1500, 1000), rnd_range(0, 3), 95), 0);
      offer_point(1, point_word(rnd_range(-1000, 3000), rnd_range(-2000, 3000), rnd_range(-1500, 1000), rnd_range(0, 3), 95), 0);
    end
  endtask

endclass
