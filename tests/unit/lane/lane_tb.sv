// Smoke testbench of arf_lane: loads the steering memory through the
// configuration port, streams a case's snapshots and checks every output.
`timescale 1ns / 1ps

module lane_tb #(
    parameter int SOLVER_CMACS = 1
);

    localparam int MAX_SNAPSHOTS = 4096;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         in_valid = 1'b0;
    logic         in_ready;
    logic [95:0]  in_data = '0;
    logic         out_valid;
    logic         out_ready = 1'b0;
    logic [127:0] out_data;
    logic         cfg_req = 1'b0;
    logic         cfg_write = 1'b0;
    logic [9:0]   cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    logic         cfg_ack;
    logic [31:0]  cfg_rdata;
    logic         cfg_solve_enable = 1'b0;
    logic [3:0]   cfg_forget_shift = '0;
    logic [2:0]   cfg_load_shift = '0;
    logic         evt_fault;
    logic [7:0]   scan_out;

    arf_lane #(
        .SOLVER_CMACS(SOLVER_CMACS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_data         (in_data),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_data        (out_data),
        .cfg_req         (cfg_req),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .cfg_solve_enable(cfg_solve_enable),
        .cfg_forget_shift(cfg_forget_shift),
        .cfg_load_shift  (cfg_load_shift),
        .evt_fault       (evt_fault),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (8'd0),
        .scan_out        (scan_out)
    );

    always #4.31 clk = ~clk;

    // vectors
    string        case_dir;
    string        expect_file;
    logic [31:0]  config_words [5];
    logic [63:0]  steering [512];
    logic [95:0]  snapshots [MAX_SNAPSHOTS];
    logic [127:0] expected [MAX_SNAPSHOTS];
    int           snapshot_count;
    int           expected_faults;
    int           stall;
    int           reset_at;
    int unsigned  seed;

    // monitors
    longint       cycle = 0;
    longint       last_accept = -1000;
    int           accepted = 0;
    int           outputs = 0;
    int           faults = 0;
    int           errors = 0;
    longint       accept_cycle [MAX_SNAPSHOTS];
    int           latency_min = 1000000;
    int           latency_max = 0;
    logic         held_valid = 1'b0;
    int           since_transfer = 100;
    logic [127:0] held_data;
    bit           traffic_done = 1'b0;
    bit           steering_loaded = 1'b0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) begin
            $display("LANE FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // monitors sample on the rising edge, before the design's flops update
    always @(posedge clk) begin
        if (!rst_n) begin
            if (in_ready) fail("in_ready high in reset");
            if (out_valid) fail("out_valid high in reset");
            held_valid <= 1'b0;
        end else begin
            // snapshot handshake and spacing
            if (in_ready && cycle - last_accept < 32) begin
                fail($sformatf("in_ready %0d cycles after an accepted snapshot", cycle - last_accept));
            end
            if (in_valid && in_ready) begin
                last_accept <= cycle;
                accept_cycle[accepted] = cycle;
                accepted++;
            end

            // output handshake
            if (held_valid && !(out_valid && out_data == held_data)) begin
                fail("out_valid or out_data changed before the transfer");
            end
            // a transfer voids the lane's registered grant for a cycle
            if (out_valid && since_transfer < 2) begin
                fail("output register loaded in the cycle after a transfer");
            end
            since_transfer <= (out_valid && out_ready) ? 0 : since_transfer + 1;

            if (out_valid && out_ready) begin
                if (outputs >= snapshot_count) begin
                    fail("output beyond the last snapshot");
                end else begin
                    if (out_data !== expected[outputs]) begin
                        fail($sformatf("output %0d: expected %032x got %032x", outputs, expected[outputs], out_data));
                    end
                    if (int'(cycle - accept_cycle[outputs]) < latency_min) latency_min = int'(cycle - accept_cycle[outputs]);
                    if (int'(cycle - accept_cycle[outputs]) > latency_max) latency_max = int'(cycle - accept_cycle[outputs]);
                end
                outputs++;
                held_valid <= 1'b0;
            end else begin
                held_valid <= out_valid;
                held_data <= out_data;
            end

            if (evt_fault) faults++;
        end
    end

    // output ready, changed on the rising edge so that the monitor sees it settled
    int ready_hold = 0;

    always @(posedge clk) begin
        if (stall == 0) begin
            out_ready <= 1'b1;
        end else if (ready_hold > 0) begin
            ready_hold <= ready_hold - 1;
        end else begin
            out_ready <= ($urandom % 2) == 0;
            ready_hold <= ($urandom % 4 == 0) ? int'($urandom % 200) : int'($urandom % 4);
        end
    end

    task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] data, output logic [31:0] read_data);
        int wait_cycles;
        @(negedge clk);
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = address;
        cfg_wdata = data;
        wait_cycles = 0;
        do begin
            @(negedge clk);
            wait_cycles++;
            if (wait_cycles > 200) begin
                fail("cfg access never acknowledged");
                break;
            end
        end while (!cfg_ack);
        read_data = cfg_rdata;
        cfg_req = 1'b0;
    endtask

    task automatic load_steering;
        logic [31:0] unused;
        for (int word = 0; word < 512; word++) begin
            cfg_access(1'b1, {word[8:0], 1'b0}, steering[word][31:0], unused);
            cfg_access(1'b1, {word[8:0], 1'b1}, steering[word][63:32], unused);
        end
    endtask

    task automatic check_steering(input int first, input int count);
        logic [31:0] low;
        logic [31:0] high;
        for (int word = first; word < first + count; word++) begin
            cfg_access(1'b0, {word[8:0], 1'b0}, 32'd0, low);
            cfg_access(1'b0, {word[8:0], 1'b1}, 32'd0, high);
            if ({high, low} !== steering[word]) begin
                fail($sformatf("steering word %0d read back %016x, expected %016x", word, {high, low}, steering[word]));
            end
        end
    endtask

    task automatic send_snapshots(input int count);
        for (int index = 0; index < count; index++) begin
            if (stall != 0 && ($urandom % 4) == 0) begin
                repeat ($urandom % 40) @(negedge clk);
            end
            in_valid = 1'b1;
            in_data = snapshots[index];
            while (!in_ready) @(negedge clk);
            @(negedge clk);
            in_valid = 1'b0;
            in_data = {3{$urandom}};
        end
    endtask

    task automatic apply_reset;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (16) @(negedge clk);
        rst_n = 1'b1;
        last_accept = -1000;
        accepted = 0;
        outputs = 0;
        faults = 0;
    endtask

    // steering reads while the lane runs
    initial begin
        wait (steering_loaded);
        forever begin
            repeat (97) @(negedge clk);
            if (traffic_done) break;
            if (rst_n && cfg_req == 1'b0 && config_words[2] != 0) begin
                check_steering(int'($urandom % 512), 1);
            end
        end
    end

    initial begin
        int timeout;
        int spacing_max;
        if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/lane_basic";
        if (!$value$plusargs("expect=%s", expect_file)) expect_file = {case_dir, "/out.hex"};
        if (!$value$plusargs("stall=%d", stall)) stall = 0;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));

        $readmemh({case_dir, "/config.hex"}, config_words);
        $readmemh({case_dir, "/steer.hex"}, steering);
        $readmemh({case_dir, "/snap.hex"}, snapshots);
        $readmemh(expect_file, expected);
        snapshot_count = int'(config_words[3]);
        if (!$value$plusargs("faults=%d", expected_faults)) expected_faults = int'(config_words[4]);
        cfg_forget_shift = config_words[0][3:0];
        cfg_load_shift = config_words[1][2:0];

        // a configuration access in the first cycle after reset
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        load_steering();
        check_steering(0, 512);
        steering_loaded = 1'b1;
        cfg_solve_enable = config_words[2][0];

        if (reset_at > 0) begin
            send_snapshots(reset_at);
            repeat (5) @(negedge clk);
            $display("LANE reset after %0d snapshots, %0d outputs", reset_at, outputs);
            apply_reset();
        end

        send_snapshots(snapshot_count);
        traffic_done = 1'b1;
        timeout = 0;
        while (outputs < snapshot_count && timeout < 20000) begin
            @(negedge clk);
            timeout++;
        end
        repeat (400) @(negedge clk);

        // with the output always ready, a waiting snapshot is taken every 32 cycles
        spacing_max = 0;
        for (int index = 1; index < accepted; index++) begin
            if (int'(accept_cycle[index] - accept_cycle[index - 1]) > spacing_max) spacing_max = int'(accept_cycle[index] - accept_cycle[index - 1]);
        end
        if (stall == 0 && reset_at == 0 && spacing_max != 32) fail($sformatf("snapshots up to %0d cycles apart", spacing_max));
        if (outputs != snapshot_count) fail($sformatf("%0d outputs for %0d snapshots", outputs, snapshot_count));
        if (faults != expected_faults) fail($sformatf("%0d faults, expected %0d", faults, expected_faults));
        $display("LANE snapshots %0d outputs %0d faults %0d latency %0d..%0d cycles spacing up to %0d errors %0d", accepted, outputs, faults, latency_min, latency_max, spacing_max, errors);
        if (errors == 0) begin
            $display("LANE PASS");
        end else begin
            $display("LANE FAIL");
        end
        $finish;
    end

endmodule
