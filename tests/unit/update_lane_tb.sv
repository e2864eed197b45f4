// Update lane unit test
`timescale 1ns/1ps
module update_lane_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        phase;
    logic        queue_valid = 1'b0;
    logic [28:0] queue_data = '0;
    logic        queue_pop;
    logic        popped;
    logic        page_active = 1'b0;
    logic        engine_read = 1'b0;
    logic        engine_write = 1'b0;
    logic [8:0]  engine_address = '0;
    logic [47:0] engine_write_data = '0;
    logic [47:0] read_data;
    logic        wrote;
    logic        idle;

    always #4.1665 clk = ~clk;

    update_lane dut (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .phase (phase),
        .queue_valid (queue_valid), .queue_data (queue_data), .queue_pop (queue_pop), .popped (popped),
        .page_active (page_active), .engine_read (engine_read), .engine_write (engine_write),
        .engine_address (engine_address), .engine_write_data (engine_write_data),
        .read_data (read_data), .wrote (wrote), .idle (idle));

    // Model the block-wide phase register
    always @(posedge clk or negedge rst_n)
        if (!rst_n) phase <= 1'b0;
        else phase <= ~phase;

    typedef struct packed {
        logic        camera;
        logic [1:0]  weight;
        logic [15:0] distance;
        logic        half;
        logic [8:0]  address;
    } entry_t;

    typedef struct {
        entry_t entry;
        int     gap;
    } request_t;

    logic [47:0] model [0:511];
    logic [47:0] expected_writes [$];
    logic [8:0]  expected_addresses [$];
    int          expected_edges [$];
    request_t    requests [$];
    int          errors = 0;
    int          cycle = 0;
    int          last_pop = -100;
    logic [8:0]  last_address;
    int          gap_count [2][8];
    int          forward_hits = 0;
    int          pops = 0;
    int          lane_writes = 0;

    // Fold one update into a voxel as the specification says.
    // REVISION_B rounds to nearest with ties away from zero.
    function automatic logic [23:0] fold(logic [23:0] voxel, logic [15:0] d_in, logic [1:0] w_in, logic camera);
        longint d_old;
        longint w_old;
        longint sum;
        longint factor;
        longint difference;
        longint s;
        logic [15:0] d_new;
        logic [5:0]  w_new;
        logic [1:0]  m_new;
        d_old = longint'($signed(voxel[15:0]));
        w_old = longint'(voxel[21:16]);
        sum = w_old + w_in;
        factor = (longint'(w_in) * 32768) / sum;
        difference = longint'($signed(d_in)) - d_old;
        s = d_old * 32768 + difference * factor;
`ifdef REVISION_B
        d_new = (s >= 0) ? 16'((s + 16384) >>> 15) : 16'(-((16384 - s) >>> 15));
`else
        d_new = 16'(s >>> 15);
`endif
        w_new = (sum > 63) ? 6'd63 : 6'(sum);
        m_new = voxel[23:22] | (camera ? 2'b10 : 2'b01);
        return {m_new, w_new, d_new};
    endfunction

    function automatic logic [47:0] apply_entry(logic [47:0] word, entry_t e);
        if (e.half)
            return {fold(word[47:24], e.distance, e.weight, e.camera), word[23:0]};
        return {word[47:24], fold(word[23:0], e.distance, e.weight, e.camera)};
    endfunction

    // Check every edge.
    // NETLIST leaves out the probes inside the lane, and the final page out then carries the check.
    logic [47:0] engine_expect [$];
    int          engine_expect_edge [$];
    logic        popped_expect = 1'b0;
    logic        wrote_expect = 1'b0;

    always @(posedge clk) if (rst_n) begin
        cycle++;

        if (popped !== popped_expect) begin errors++; $display("%0d: popped %b, expected %b", cycle, popped, popped_expect); end
        if (wrote !== wrote_expect) begin errors++; $display("%0d: wrote %b, expected %b", cycle, wrote, wrote_expect); end
        if (idle !== (expected_edges.size() == 0)) begin
            errors++; $display("%0d: idle %b with %0d updates in flight", cycle, idle, expected_edges.size());
        end
`ifndef NETLIST
        if (dut.sram_read && dut.sram_write) begin errors++; $display("%0d: read and write at one edge", cycle); end
        if (dut.forward_hit && dut.word_valid) forward_hits++;
`endif

        // Engine read data two edges after the read
        if (engine_expect_edge.size() > 0 && engine_expect_edge[0] == cycle) begin
            if (read_data !== engine_expect[0]) begin
                errors++; $display("%0d: engine read %h, expected %h", cycle, read_data, engine_expect[0]);
            end
            void'(engine_expect.pop_front());
            void'(engine_expect_edge.pop_front());
        end
        if (page_active && engine_read) begin
            engine_expect.push_back(model[engine_address]);
            engine_expect_edge.push_back(cycle + 2);
        end
        if (page_active && engine_write) model[engine_address] = engine_write_data;

        // Lane write three edges after the issue
        wrote_expect = 1'b0;
`ifdef NETLIST
        if (expected_edges.size() > 0 && expected_edges[0] == cycle) begin
            lane_writes++;
            void'(expected_writes.pop_front());
            void'(expected_addresses.pop_front());
            void'(expected_edges.pop_front());
            wrote_expect = 1'b1;
        end
`else
        if (!page_active && dut.sram_write) begin
            lane_writes++;
            if (expected_edges.size() == 0) begin
                errors++; $display("%0d: unexpected lane write", cycle);
            end else begin
                if (expected_edges[0] != cycle || dut.sram_address !== expected_addresses[0]
                    || dut.sram_write_data !== expected_writes[0]) begin
                    errors++;
                    $display("%0d: lane wrote %h at %0d (edge %0d), expected %h at %0d (edge %0d)", cycle,
                             dut.sram_write_data, dut.sram_address, cycle,
                             expected_writes[0], expected_addresses[0], expected_edges[0]);
                end
                void'(expected_writes.pop_front());
                void'(expected_addresses.pop_front());
                void'(expected_edges.pop_front());
            end
            wrote_expect = 1'b1;
        end
`endif

        // Issue
        popped_expect = queue_pop;
        if (queue_pop) begin
            entry_t e;
            int gap;
            e = entry_t'(queue_data);
            if (phase !== 1'b0) begin errors++; $display("%0d: pop at phase 1", cycle); end
            gap = cycle - last_pop;
            if (gap < 8) gap_count[e.address == last_address][gap]++;
            last_pop = cycle;
            last_address = e.address;
            model[e.address] = apply_entry(model[e.address], e);
            expected_writes.push_back(model[e.address]);
            expected_addresses.push_back(e.address);
            expected_edges.push_back(cycle + 3);
            pops++;
        end
    end

    task automatic tick(int n = 1);
        repeat (n) @(negedge clk);
    endtask

    // Drive the queue head: each request waits gap cycles after the previous pop
    task automatic run_requests();
        while (requests.size() > 0) begin
            request_t r;
            r = requests.pop_front();
            while (cycle < last_pop + r.gap - 1) tick();
            queue_valid = 1'b1;
            queue_data = 29'(r.entry);
            do tick(); while (!popped);
            queue_valid = 1'b0;
            queue_data = $urandom;
        end
        while (expected_edges.size() > 0) tick();
        tick(2);
    endtask

    function automatic entry_t make_entry(int address, int half, int distance, int weight, int camera);
        entry_t e;
        e.address = 9'(address);
        e.half = 1'(half);
        e.distance = 16'(distance);
        e.weight = 2'(weight);
        e.camera = 1'(camera);
        return e;
    endfunction

    task automatic add(entry_t e, int gap);
        request_t r;
        r.entry = e;
        r.gap = gap;
        requests.push_back(r);
    endtask

    function automatic logic [23:0] voxel(int distance, int weight, int mask);
        return {2'(mask), 6'(weight), 16'(distance)};
    endfunction

    task automatic engine_write_word(int address, logic [47:0] word);
        page_active = 1'b1;
        engine_write = 1'b1;
        engine_address = 9'(address);
        engine_write_data = word;
        tick();
        engine_write = 1'b0;
    endtask

    task automatic engine_read_word(int address);
        page_active = 1'b1;
        engine_read = 1'b1;
        engine_address = 9'(address);
        tick();
        engine_read = 1'b0;
    endtask

    task automatic end_page();
        tick(3);
        page_active = 1'b0;
        tick();
    endtask

    // Read one distance back through the engine port
    task automatic read_distance(int address, int half, output int distance);
        engine_read_word(address);
        tick(2);
        distance = half ? int'($signed(read_data[39:24])) : int'($signed(read_data[15:0]));
    endtask

    function automatic int signed_distance(int address, int half);
        return half ? int'($signed(model[address][39:24])) : int'($signed(model[address][15:0]));
    endfunction

    task automatic expect_distance(string name, int address, int half, int want, int want_weight);
        int got_weight;
        got_weight = half ? int'(model[address][45:40]) : int'(model[address][21:16]);
        if (signed_distance(address, half) != want || got_weight != want_weight) begin
            errors++;
            $display("%s: model gives %0d weight %0d, expected %0d weight %0d", name,
                     signed_distance(address, half), got_weight, want, want_weight);
        end
    endtask

    // Stop a hung run
    always @(posedge clk) if (cycle > 400000) begin
        $error("FAIL update_lane, watchdog at cycle %0d", cycle);
        $finish;
    end

    initial begin
        int negative_tie;
        int positive_tie;

        $display("reset");
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Page in every word
        $display("page in 512 words");
        for (int a = 0; a < 512; a++) begin
            engine_write_word(a, {$urandom, $urandom});
            if (a % 3 == 0) tick();
        end
        engine_write_word(10, {voxel(0, 0, 0), voxel(10, 1, 1)});
        engine_write_word(11, {voxel(3, 1, 2), voxel(0, 0, 0)});
        engine_write_word(12, {voxel(0, 0, 0), voxel(-1, 1, 1)});
        engine_write_word(13, {voxel(-12345, 0, 0), voxel(999, 0, 0)});
        engine_write_word(14, {voxel(100, 0, 0), voxel(-200, 0, 0)});
        engine_write_word(15, {voxel(0, 0, 0), voxel(-2731, 2, 0)});
        engine_write_word(16, {voxel(-2730, 2, 0), voxel(0, 0, 0)});
        engine_write_word(17, {voxel(0, 0, 0), voxel(100, 29, 0)});
        end_page();

        $display("page out 16 words and back to back reads");
        for (int a = 0; a < 16; a++) engine_read_word(a);
        for (int a = 500; a < 512; a++) begin
            engine_read_word(a);
            tick(a % 3);
        end
        end_page();

`ifdef REVISION_B
        $display("worked cases of revision B");
`else
        $display("worked cases of revision A");
`endif
        add(make_entry(10, 0, -3, 1, 0), 2);
        add(make_entry(11, 1, -10, 1, 1), 2);
        add(make_entry(12, 0, 0, 3, 0), 2);
        add(make_entry(13, 0, 700, 2, 1), 2);
        add(make_entry(13, 1, 700, 2, 0), 2);
        run_requests();
`ifdef REVISION_B
        expect_distance("10 + (-3)", 10, 0, 4, 2);
        expect_distance("3 + (-10)", 11, 1, -4, 2);
        expect_distance("-1 + 0 at 3/4", 12, 0, 0, 4);
`else
        expect_distance("10 + (-3)", 10, 0, 3, 2);
        expect_distance("3 + (-10)", 11, 1, -4, 2);
        expect_distance("-1 + 0 at 3/4", 12, 0, -1, 4);
`endif
        expect_distance("empty, 700", 13, 0, 700, 2);
        expect_distance("empty, 700, other half", 13, 1, 700, 2);

        // Check ties of either sign from one difference, factor and weight pair
        // Both fold a difference of 8192 at factor 10922 (new weight 1, old weight 2), and the old
        // distances differ only in the lowest bit. The exact results are -0.5 and +0.5, so only the
        // sign of the integer sum can round them away from zero.
        add(make_entry(15, 0, 5461, 1, 0), 2);
        add(make_entry(16, 1, 5462, 1, 1), 2);
        run_requests();
`ifdef REVISION_B
        expect_distance("-2731 + 5461 at 1/3, tie at -0.5", 15, 0, -1, 3);
        expect_distance("-2730 + 5462 at 1/3, tie at +0.5", 16, 1, 1, 3);
`else
        expect_distance("-2731 + 5461 at 1/3, tie at -0.5", 15, 0, -1, 3);
        expect_distance("-2730 + 5462 at 1/3, tie at +0.5", 16, 1, 0, 3);
`endif
        // Check a quarter that a tie test could take for a half
        // Factor 3072 (new weight 3, old weight 29) has its lowest set bit in column 10 and the
        // difference 24 in column 3, so the fraction is exactly 0.25 and both revisions round down.
        add(make_entry(17, 0, 124, 3, 0), 2);
        run_requests();
        expect_distance("100 + 24 at 3/32, a quarter", 17, 0, 102, 32);
        read_distance(15, 0, negative_tie);
        read_distance(16, 1, positive_tie);
        end_page();
        $display("worked cases: the lane gives %0d for the tie at -0.5 and %0d for the tie at +0.5",
                 negative_tie, positive_tie);

        $display("weight saturation at 63, back to back on one voxel");
        for (int n = 0; n < 50; n++) add(make_entry(14, n % 2, 1000 - 37 * n, 3, n % 2), 2);
        run_requests();
        expect_distance("saturated voxel 0", 14, 0, signed_distance(14, 0), 63);
        expect_distance("saturated voxel 1", 14, 1, signed_distance(14, 1), 63);

        $display("issue gaps of 2 to 5 cycles to the same and to other words");
        for (int rep = 0; rep < 20; rep++)
            for (int gap = 2; gap <= 5; gap++) begin
                int a;
                a = 20 + (rep % 4);
                add(make_entry(a, rep % 2, $urandom, 1 + $urandom_range(2), $urandom_range(1)), 6);
                add(make_entry(a, $urandom_range(1), $urandom, 1 + $urandom_range(2), $urandom_range(1)), gap);
                add(make_entry(a + 8, $urandom_range(1), $urandom, 1 + $urandom_range(2), $urandom_range(1)), gap);
                add(make_entry(a, $urandom_range(1), $urandom, 1 + $urandom_range(2), $urandom_range(1)), gap);
            end
        run_requests();

        $display("random traffic over 6 words");
        for (int n = 0; n < 20000; n++)
            add(make_entry(40 + $urandom_range(5), $urandom_range(1), $urandom, 1 + $urandom_range(2),
                           $urandom_range(1)), $urandom_range(6));
        run_requests();

        $display("page out and compare every word");
        for (int a = 0; a < 512; a++) engine_read_word(a);
        end_page();

        $display("pops %0d, lane writes %0d, forwarded words %0d", pops, lane_writes, forward_hits);
        for (int g = 2; g <= 6; g++)
            $display("gap %0d: same word %0d, other word %0d", g, gap_count[1][g], gap_count[0][g]);
`ifndef NETLIST
        if (gap_count[1][2] == 0 || forward_hits < gap_count[1][2]) begin
            errors++; $display("same-word gap 2 did not forward");
        end
`endif
        if (gap_count[1][4] == 0 || gap_count[0][2] == 0 || gap_count[0][4] == 0) begin
            errors++; $display("a gap case was not covered");
        end
        if (errors == 0) $display("PASS update_lane");
        else $error("FAIL update_lane, %0d errors", errors);
        $finish;
    end

endmodule
