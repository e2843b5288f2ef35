// Unit testbench for arf_ifft: four lane-like sources, a stalling DMA sink and a sample-by-sample check.
module tb_arf_ifft;

    localparam int MAX_BINS = 256 * 16;
    localparam int MAX_SAMPLES = 1024 * 16;
    localparam int LANE_LATENCY = 40;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         test_mode = 1'b0;
    logic [3:0]   lane_out_valid;
    logic [511:0] lane_out_data;
    logic [3:0]   lane_out_ready;
    logic [31:0]  dma_data;
    logic [9:0]   dma_index;
    logic         dma_last;
    logic         dma_valid;
    logic         dma_ready;

    arf_ifft dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .lane_out_valid(lane_out_valid),
        .lane_out_data (lane_out_data),
        .lane_out_ready(lane_out_ready),
        .dma_data      (dma_data),
        .dma_index     (dma_index),
        .dma_last      (dma_last),
        .dma_valid     (dma_valid),
        .dma_ready     (dma_ready)
    );

    always #5 clk = !clk;

    // run settings
    string       directory;
    int          range_samples = 1;
    int          bin_gap = 8;
    int          pause_a_at = -1;
    int          pause_a = 0;
    int          pause_b_at = -1;
    int          pause_b = 0;
    int          stalls = 0;
    int          literal_lane = 0;
    int          force_stall_at = -1;
    int          check_rate = 0;
    int          reset_at = -1;
    int          restart_sample = 0;
    int          restart_bin = 0;
    int          total_bins;
    int          total_samples;

    logic [127:0] bin_words [MAX_BINS];
    logic [42:0]  expected [MAX_SAMPLES];
    longint       available [MAX_BINS];

    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // lane-like sources
    int           next_bin [4];
    logic [3:0]   ready_copy;
    logic [3:0]   transfer_before;
    logic [3:0]   source_valid;
    logic [127:0] source_data [4];
    int           loads = 0;
    longint       capture_cycle [MAX_BINS];
    int           captured = 0;

    for (genvar l = 0; l < 4; l++) begin : g_lane
        assign lane_out_valid[l] = source_valid[l];
        assign lane_out_data[128*l +: 128] = source_data[l];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (int l = 0; l < 4; l++) begin
                next_bin[l] = restart_bin + l;
                source_valid[l] <= 1'b0;
                source_data[l] <= '0;
            end
            ready_copy <= 4'b0000;
            transfer_before <= 4'b0000;
        end else begin
            for (int l = 0; l < 4; l++) begin
                logic transfer;
                logic may_load;
                transfer = source_valid[l] && lane_out_ready[l];
                if (transfer) begin
                    capture_cycle[captured] = cycle;
                    captured++;
                end
                may_load = ready_copy[l] && (!source_valid[l] || transfer);
                if (!literal_lane) begin
                    may_load = may_load && !transfer_before[l] && !transfer;
                end
                if (may_load && next_bin[l] < total_bins && cycle >= available[next_bin[l]]) begin
                    source_valid[l] <= 1'b1;
                    source_data[l] <= bin_words[next_bin[l]];
                    next_bin[l] += 4;
                    loads++;
                end else if (transfer) begin
                    source_valid[l] <= 1'b0;
                end
            end
            ready_copy <= lane_out_ready;
            transfer_before <= lane_out_valid & lane_out_ready;
        end
    end

    // A forced stall of the grant breaks the reservation on purpose, to show the bound assertion firing.
    initial begin
        if ($value$plusargs("force_stall_at=%d", force_stall_at)) begin
            wait (loads >= force_stall_at);
            @(negedge clk);
            force dut.u_collect.lane_out_ready = 4'b0000;
            repeat (6) @(negedge clk);
            release dut.u_collect.lane_out_ready;
        end
    end

    // DMA sink
    int     stall_left = 0;
    int     received = 0;
    int     errors = 0;
    longint first_output [16];
    longint last_transfer = -1;
    int     slow_gaps = 0;
    logic   held_valid = 1'b0;
    logic [42:0] held_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            dma_ready <= 1'b0;
        end else if (stalls != 0) begin
            if (stall_left > 0) begin
                stall_left <= stall_left - 1;
                dma_ready <= 1'b0;
            end else if ($urandom_range(0, 39) == 0) begin
                stall_left <= ($urandom_range(0, 1) == 0) ? $urandom_range(1, 8) : $urandom_range(1, 300);
                dma_ready <= 1'b0;
            end else begin
                dma_ready <= 1'b1;
            end
        end else begin
            dma_ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            if (dma_valid !== 1'b0 || lane_out_ready !== 4'b0000) begin
                $display("ERROR cycle %0d: output handshake active in reset", cycle);
                errors++;
            end
            held_valid <= 1'b0;
        end else begin
            if (held_valid && (dma_valid !== 1'b1 || {dma_last, dma_index, dma_data} !== held_word)) begin
                $display("ERROR cycle %0d: DMA sample changed before its transfer", cycle);
                errors++;
            end
            held_valid <= dma_valid && !dma_ready;
            held_word <= {dma_last, dma_index, dma_data};
            if (dma_valid && dma_ready) begin
                if (received >= total_samples) begin
                    $display("ERROR cycle %0d: extra DMA sample %011h", cycle, {dma_last, dma_index, dma_data});
                    errors++;
                end else begin
                    if ({dma_last, dma_index, dma_data} !== expected[received]) begin
                        if (errors < 10) begin
                            $display("ERROR cycle %0d: sample %0d is %011h, expected %011h",
                                     cycle, received, {dma_last, dma_index, dma_data}, expected[received]);
                        end
                        errors++;
                    end
                    if (received % 1024 == 0) begin
                        first_output[received / 1024] = cycle;
                    end
                    if (last_transfer >= 0 && cycle - last_transfer > 2 && received % 1024 != 0) begin
                        slow_gaps++;
                    end
                end
                last_transfer = cycle;
                received++;
            end
        end
    end

    // stimulus timing and run control
    initial begin
        longint start;
        longint dealt;
        int     wait_cycles;

        if (!$value$plusargs("dir=%s", directory)) begin
            $fatal(1, "no +dir given");
        end
        void'($value$plusargs("samples=%d", range_samples));
        void'($value$plusargs("gap=%d", bin_gap));
        void'($value$plusargs("pause_a_at=%d", pause_a_at));
        void'($value$plusargs("pause_a=%d", pause_a));
        void'($value$plusargs("pause_b_at=%d", pause_b_at));
        void'($value$plusargs("pause_b=%d", pause_b));
        void'($value$plusargs("stalls=%d", stalls));
        void'($value$plusargs("literal_lane=%d", literal_lane));
        void'($value$plusargs("check_rate=%d", check_rate));
        void'($value$plusargs("reset_at=%d", reset_at));
        void'($value$plusargs("restart_sample=%d", restart_sample));
        total_bins = 256 * range_samples;
        total_samples = 1024 * range_samples;
        $readmemh({directory, "/bins.hex"}, bin_words, 0, total_bins - 1);
        $readmemh({directory, "/expect.hex"}, expected, 0, total_samples - 1);

        #2;
        rst_n = 1'b0;

        start = 40;
        dealt = start;
        for (int g = 0; g < total_bins; g++) begin
            if (g % 256 == 0 && g / 256 == pause_a_at) begin
                dealt += pause_a;
            end
            if (g % 256 == 0 && g / 256 == pause_b_at) begin
                dealt += pause_b;
            end
            available[g] = dealt + LANE_LATENCY + $urandom_range(0, 3);
            dealt += bin_gap;
        end

        repeat (20) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // Reset in mid-traffic: the range samples in flight are lost, and the
        // lanes restart from bin 0 of a later range sample.
        if (reset_at >= 0) begin
            wait (cycle == reset_at);
            #3;
            rst_n = 1'b0;
            restart_bin = 256 * restart_sample;
            received = 1024 * restart_sample;
            last_transfer = -1;
            captured = restart_bin;
            repeat (16) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
            for (int g = restart_bin; g < total_bins; g++) begin
                available[g] = cycle + LANE_LATENCY + (g - restart_bin) * bin_gap;
            end
        end

        wait_cycles = 0;
        while (received < total_samples && wait_cycles < 4000 + 4 * (int'(dealt) + 3000 * range_samples) + 400000 * stalls) begin
            @(posedge clk);
            wait_cycles++;
        end
        repeat (3000) @(posedge clk);

        if (received < total_samples) begin
            $display("ERROR: %0d of %0d samples received", received, total_samples);
            errors++;
        end
        if (reset_at < 0) begin
            $display("LATENCY first lane transfer to first sample: %0d cycles", first_output[0] - capture_cycle[0]);
        end
        for (int r = restart_sample + 1; r < range_samples && r * 1024 < received; r++) begin
            $display("LATENCY range sample %0d: %0d cycles, %0d after the previous one",
                     r, first_output[r] - capture_cycle[256 * r], first_output[r] - first_output[r - 1]);
        end
        if (check_rate != 0) begin
            if (slow_gaps != 0) begin
                $display("ERROR: %0d output gaps longer than 2 cycles at full rate", slow_gaps);
                errors++;
            end
            for (int r = 1; r < range_samples; r++) begin
                if (first_output[r] - first_output[r - 1] > 2048) begin
                    $display("ERROR: range sample %0d started %0d cycles after the previous one",
                             r, first_output[r] - first_output[r - 1]);
                    errors++;
                end
            end
        end
        if (errors != 0) begin
            $fatal(1, "FAIL: %0d errors in %0d samples", errors, received);
        end
        $display("PASS: %0d samples", received);
        $finish;
    end

endmodule
