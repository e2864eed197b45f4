// Brick engine

module brick_engine #(
    parameter BANKS = 12
) (
    input                      clk,
    input                      rst_n,
    input                      scan_en,
    input                      start,
    input      [1:0]           operation,
    output reg                 done,
    output reg                 active,
    output     [BANKS-1:0]     bank_active,

    output reg [BANKS-1:0]     lane_read,
    output reg [BANKS-1:0]     lane_write,
    output reg [8:0]           lane_address,
    output reg [47:0]          lane_write_data,
    input      [BANKS*48-1:0]  lane_read_data,

    input                      brk_in_valid,
    output reg                 brk_in_ready,
    input                      brk_in_first,
    input      [47:0]          brk_in_data,
    output reg                 brk_out_valid,
    input                      brk_out_ready,
    output reg                 brk_out_first,
    output reg [47:0]          brk_out_data
);

    // A read issued at edge s reaches the SRAM at s+1, the lane's read register at s+2, the
    // capture register at s+3, the FIFO at s+4 and the output register at s+5, and leaves at s+6
    // at the earliest. Reads hold a credit until they leave, so seven credits keep one read going
    // every cycle while the hub takes a beat every cycle, and the FIFO never overflows.
    localparam FIFO_DEPTH = 6;
    localparam CREDITS = FIFO_DEPTH + 1;
    localparam LEAD_LIMIT = 4;
    localparam LAST_ADDRESS = 9'd511;

    // Track the operation
    reg reading;
    reg writing;
    reg reads_finished;
    reg accepts_finished;
    reg writes_finished;
    reg [2:0] pending;

    wire read_complete = ~reading | (reads_finished & (pending == 3'd0));
    wire write_complete = ~writing | writes_finished;
    wire finish = active & read_complete & write_complete;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            done <= 1'b0;
            reading <= 1'b0;
            writing <= 1'b0;
        end else begin
            done <= finish;
            if (start & ~active) begin
                active <= 1'b1;
                reading <= operation[0];
                writing <= operation[1];
            end else if (finish) begin
                active <= 1'b0;
            end
        end
    end

    // Give each bank a copy of the active flag
    // The flag selects the SRAM port of every lane, so one register would drive the data and
    // address selects of all the banks across the die. Each copy starts on its own flag, which
    // equals the engine's at every edge, so it takes the same next value; the layout places each
    // copy by its own bank. Because each copy feeds back its own flag, synthesis finds no two
    // registers with the same inputs to merge.
    genvar copy;
    generate
        for (copy = 0; copy < BANKS; copy = copy + 1) begin : active_copy
            reg copy_flag;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    copy_flag <= 1'b0;
                end else if (start & ~copy_flag) begin
                    copy_flag <= 1'b1;
                end else if (finish) begin
                    copy_flag <= 1'b0;
                end
            end

            assign bank_active[copy] = copy_flag;
        end
    endgenerate

    // Check that every copy follows the flag
    copies_follow_flag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bank_active == {BANKS{active}});

    // Accept input beats
    reg              in_valid;
    reg              synced;
    reg [BANKS-1:0]  accept_bank;
    reg [8:0]        accept_address;
    reg [BANKS-1:0]  in_bank;
    reg [8:0]        in_address;
    reg [47:0]       in_data;
    reg [2:0]        lead;

    wire accept = brk_in_valid & brk_in_ready;
    wire accept_synced = accept & (synced | brk_in_first);
    wire accept_last = accept_bank[BANKS-1] & (accept_address == LAST_ADDRESS);
    wire accepts_finished_next = accepts_finished | (accept_synced & accept_last);

    // Issue reads
    reg [BANKS-1:0] read_bank;
    reg [8:0]       read_address;

    wire same_row = in_address == read_address;
    wire issue = active & reading & ~reads_finished & (pending < CREDITS) &
                 (~writing | (lead < LEAD_LIMIT)) &
                 (~in_valid | same_row);
    wire read_last = read_bank[BANKS-1] & (read_address == LAST_ADDRESS);

    // Count reads ahead of accepted beats in a swap
    // A beat is taken only while its word has been read, so its write always follows the read.
    wire [2:0] lead_next = lead + {2'd0, issue & writing} - {2'd0, accept_synced & reading};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank <= {{(BANKS-1){1'b0}}, 1'b1};
            read_address <= 9'd0;
            reads_finished <= 1'b0;
            lead <= 3'd0;
        end else if (start & ~active) begin
            read_bank <= {{(BANKS-1){1'b0}}, 1'b1};
            read_address <= 9'd0;
            reads_finished <= 1'b0;
            lead <= 3'd0;
        end else begin
            lead <= lead_next;
            if (issue) begin
                read_bank <= {read_bank[BANKS-2:0], read_bank[BANKS-1]};
                if (read_bank[BANKS-1])
                    read_address <= read_address + 9'd1;
                if (read_last)
                    reads_finished <= 1'b1;
            end
        end
    end

    // Raise ready while a beat can still be taken
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            brk_in_ready <= 1'b0;
        else
            brk_in_ready <= active & writing & ~accepts_finished_next &
                            (~reading | (lead_next != 3'd0));
    end

    // Place the accepted beat
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced <= 1'b0;
            accept_bank <= {{(BANKS-1){1'b0}}, 1'b1};
            accept_address <= 9'd0;
            accepts_finished <= 1'b0;
            writes_finished <= 1'b0;
            in_valid <= 1'b0;
            in_bank <= {BANKS{1'b0}};
            in_address <= 9'd0;
        end else if (start & ~active) begin
            synced <= 1'b0;
            accept_bank <= {{(BANKS-1){1'b0}}, 1'b1};
            accept_address <= 9'd0;
            accepts_finished <= 1'b0;
            writes_finished <= 1'b0;
            in_valid <= 1'b0;
        end else begin
            synced <= synced | (accept & brk_in_first);
            accepts_finished <= accepts_finished_next;
            writes_finished <= accepts_finished;
            in_valid <= accept_synced;
            in_bank <= accept_bank;
            in_address <= accept_address;
            if (accept_synced) begin
                accept_bank <= {accept_bank[BANKS-2:0], accept_bank[BANKS-1]};
                if (accept_bank[BANKS-1])
                    accept_address <= accept_address + 9'd1;
            end
        end
    end

    // Take the input word while ready is high
    wire in_clk;

    clock_gate u_in_gate (
        .clk(clk),
        .enable(brk_in_ready),
        .test_enable(scan_en),
        .gated_clk(in_clk)
    );

    always @(posedge in_clk) begin
        in_data <= brk_in_data;
    end

    // Drive the lane ports
    // Reads and writes share one address, so a read goes along with a write only in the same row.
    reg read_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_read <= {BANKS{1'b0}};
            lane_write <= {BANKS{1'b0}};
            lane_address <= 9'd0;
            read_first <= 1'b0;
        end else begin
            lane_read <= issue ? read_bank : {BANKS{1'b0}};
            lane_write <= in_valid ? in_bank : {BANKS{1'b0}};
            lane_address <= in_valid ? in_address : read_address;
            read_first <= issue & read_bank[0] & (read_address == 9'd0);
        end
    end

    wire write_data_clk;

    clock_gate u_write_data_gate (
        .clk(clk),
        .enable(in_valid),
        .test_enable(scan_en),
        .gated_clk(write_data_clk)
    );

    always @(posedge write_data_clk) begin
        lane_write_data <= in_data;
    end

    // Follow each read to the lane's read register
    reg [BANKS-1:0] select_read;
    reg [BANKS-1:0] select_data;
    reg             first_read;
    reg             first_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_read <= {BANKS{1'b0}};
            select_data <= {BANKS{1'b0}};
            first_read <= 1'b0;
            first_data <= 1'b0;
        end else begin
            select_read <= lane_read;
            select_data <= select_read;
            first_read <= read_first;
            first_data <= first_read;
        end
    end

    // Select the word of the bank that was read
    reg [47:0] selected_word;
    integer    b;

    always @(*) begin
        selected_word = 48'd0;
        for (b = 0; b < BANKS; b = b + 1)
            selected_word = selected_word | (lane_read_data[48*b +: 48] & {48{select_data[b]}});
    end

    // Capture the word
    // The lane data crosses the die, so it is registered before the FIFO.
    reg        capture_valid;
    reg        capture_first;
    reg [47:0] capture_data;
    wire       capture = |select_data;
    wire       capture_clk;

    clock_gate u_capture_gate (
        .clk(clk),
        .enable(capture),
        .test_enable(scan_en),
        .gated_clk(capture_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= capture;
        end
    end

    always @(posedge capture_clk) begin
        capture_first <= first_data;
        capture_data <= selected_word;
    end

    // Store words in the output FIFO
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [2:0] fifo_count;

    wire [49*FIFO_DEPTH-1:0] fifo_words;
    wire                     load = (fifo_count != 3'd0) & (~brk_out_valid | brk_out_ready);
    wire                     transfer = brk_out_valid & brk_out_ready;

    genvar k;

    generate
        for (k = 0; k < FIFO_DEPTH; k = k + 1) begin : entry
            wire       entry_clk;
            reg [48:0] word;

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(capture_valid & (write_pointer == k)),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {capture_first, capture_data};
            end

            assign fifo_words[49*k +: 49] = word;
        end
    endgenerate

    // Advance the FIFO pointers and the credits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            fifo_count <= 3'd0;
            pending <= 3'd0;
        end else begin
            if (capture_valid)
                write_pointer <= (write_pointer == FIFO_DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
            if (load)
                read_pointer <= (read_pointer == FIFO_DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
            fifo_count <= fifo_count + capture_valid - load;
            pending <= pending + issue - transfer;
        end
    end

    // Select the oldest entry
    reg [48:0] head_word;
    integer    m;

    always @(*) begin
        head_word = 49'd0;
        for (m = 0; m < FIFO_DEPTH; m = m + 1)
            if (read_pointer == m[2:0])
                head_word = fifo_words[49*m +: 49];
    end

    // Load the output register
    wire out_clk;

    clock_gate u_out_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(out_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            brk_out_valid <= 1'b0;
        else if (load)
            brk_out_valid <= 1'b1;
        else if (brk_out_ready)
            brk_out_valid <= 1'b0;
    end

    always @(posedge out_clk or negedge rst_n) begin
        if (!rst_n)
            brk_out_first <= 1'b0;
        else
            brk_out_first <= head_word[48];
    end

    always @(posedge out_clk) begin
        brk_out_data <= head_word[47:0];
    end

endmodule
