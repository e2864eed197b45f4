// Bank queue unit test
`timescale 1ns/1ps
module bank_queue_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        write_valid = 1'b0;
    logic [28:0] write_data = '0;
    logic        read_valid;
    logic [28:0] read_data;
    logic        read_pop = 1'b0;

    always #4.1665 clk = ~clk;

    bank_queue #(.DEPTH(8), .WIDTH(29)) dut (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .write_valid (write_valid), .write_data (write_data),
        .read_valid (read_valid), .read_data (read_data), .read_pop (read_pop));

    logic [28:0] model [$];
    int errors = 0;
    int writes = 0;
    int most = 0;

    initial begin
        int write_chance;
        int pop_chance;
        $display("reset");
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        for (int n = 0; n < 200000; n++) begin
            // Vary the load so the queue runs empty and full
            write_chance = (n / 5000) % 2 ? 70 : 30;
            pop_chance = 50;
            @(negedge clk);
            if (read_valid !== (model.size() > 0)) begin
                errors++; $display("%0d: read_valid %b with %0d entries", n, read_valid, model.size());
            end
            if (model.size() > 0 && read_data !== model[0]) begin
                errors++; $display("%0d: read_data %h, expected %h", n, read_data, model[0]);
            end
            read_pop = (model.size() > 0) && ($urandom_range(99) < pop_chance);
            write_valid = (model.size() - read_pop < 8) && ($urandom_range(99) < write_chance);
            write_data = $urandom;
            @(posedge clk);
            if (read_pop) void'(model.pop_front());
            if (write_valid) begin
                model.push_back(write_data);
                writes++;
            end
            if (model.size() > most) most = model.size();
            if (errors > 10) break;
        end
        $display("writes %0d, most entries %0d", writes, most);
        if (errors == 0 && most == 8) $display("PASS bank_queue");
        else $error("FAIL bank_queue, %0d errors, most entries %0d", errors, most);
        $finish;
    end

endmodule
