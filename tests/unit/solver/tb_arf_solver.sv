// Unit testbench of arf_solver against the reference model's solver cases.
`timescale 1ns / 1ps

module tb_arf_solver;

    localparam int MAX_CASES = 4096;
    localparam int LATENCY = 3;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic [5:0]  bin = 6'd0;
    logic [2:0]  load_shift = 3'd0;
    logic        busy;
    logic        cov_rd_req;
    logic [8:0]  cov_rd_addr;
    logic        cov_rd_grant;
    logic        cov_rd_valid;
    logic [63:0] cov_rd_data;
    logic        steer_rd_req;
    logic [8:0]  steer_rd_addr;
    logic        steer_rd_grant;
    logic        steer_rd_valid;
    logic [63:0] steer_rd_data;
    logic        wgt_wr_req;
    logic [8:0]  wgt_wr_addr;
    logic [63:0] wgt_wr_data;
    logic        wgt_wr_grant;
    logic        done;
    logic        fault;

    always #4.31 clk = ~clk;

    arf_solver dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .start         (start),
        .bin           (bin),
        .load_shift    (load_shift),
        .busy          (busy),
        .cov_rd_req    (cov_rd_req),
        .cov_rd_addr   (cov_rd_addr),
        .cov_rd_grant  (cov_rd_grant),
        .cov_rd_valid  (cov_rd_valid),
        .cov_rd_data   (cov_rd_data),
        .steer_rd_req  (steer_rd_req),
        .steer_rd_addr (steer_rd_addr),
        .steer_rd_grant(steer_rd_grant),
        .steer_rd_valid(steer_rd_valid),
        .steer_rd_data (steer_rd_data),
        .wgt_wr_req    (wgt_wr_req),
        .wgt_wr_addr   (wgt_wr_addr),
        .wgt_wr_data   (wgt_wr_data),
        .wgt_wr_grant  (wgt_wr_grant),
        .done          (done),
        .fault         (fault)
    );

    // memories and grant pattern
    logic [63:0] cov_memory [512];
    logic [63:0] steer_memory [512];
    logic [63:0] weight_memory [512];
    int          weight_writes [512];
    int          cycle = 0;
    int          slow_grants = 0;
    int          min_delay = 0;
    int          max_delay = 2;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    function automatic logic grant_now(input int waited, input int delay);
        if (slow_grants != 0) begin
            return (cycle % 8) == 0;
        end
        return waited >= delay;
    endfunction

    int cov_waited = 0;
    int cov_delay = 0;
    int steer_waited = 0;
    int steer_delay = 0;
    int weight_waited = 0;
    int weight_delay = 0;
    logic [LATENCY-1:0] cov_pipe_valid = '0;
    logic [LATENCY-1:0] steer_pipe_valid = '0;
    logic [8:0] cov_pipe_addr [LATENCY];
    logic [8:0] steer_pipe_addr [LATENCY];

    assign cov_rd_grant = cov_rd_req && grant_now(cov_waited, cov_delay);
    assign steer_rd_grant = steer_rd_req && grant_now(steer_waited, steer_delay);
    assign wgt_wr_grant = wgt_wr_req && grant_now(weight_waited, weight_delay);
    assign cov_rd_valid = cov_pipe_valid[LATENCY-1];
    assign cov_rd_data = cov_rd_valid ? cov_memory[cov_pipe_addr[LATENCY-1]] : 64'hx;
    assign steer_rd_valid = steer_pipe_valid[LATENCY-1];
    assign steer_rd_data = steer_rd_valid ? steer_memory[steer_pipe_addr[LATENCY-1]] : 64'hx;

    always @(posedge clk) begin
        if (cov_rd_req && !cov_rd_grant) begin
            cov_waited <= cov_waited + 1;
        end else begin
            cov_waited <= 0;
            cov_delay <= $urandom_range(min_delay, max_delay);
        end
        if (steer_rd_req && !steer_rd_grant) begin
            steer_waited <= steer_waited + 1;
        end else begin
            steer_waited <= 0;
            steer_delay <= $urandom_range(min_delay, max_delay);
        end
        if (wgt_wr_req && !wgt_wr_grant) begin
            weight_waited <= weight_waited + 1;
        end else begin
            weight_waited <= 0;
            weight_delay <= $urandom_range(min_delay, max_delay);
        end

        cov_pipe_valid <= {cov_pipe_valid[LATENCY-2:0], cov_rd_grant};
        steer_pipe_valid <= {steer_pipe_valid[LATENCY-2:0], steer_rd_grant};
        cov_pipe_addr[0] <= cov_rd_addr;
        steer_pipe_addr[0] <= steer_rd_addr;
        for (int stage = 1; stage < LATENCY; stage++) begin
            cov_pipe_addr[stage] <= cov_pipe_addr[stage - 1];
            steer_pipe_addr[stage] <= steer_pipe_addr[stage - 1];
        end

        if (wgt_wr_grant) begin
            weight_memory[wgt_wr_addr] <= wgt_wr_data;
            weight_writes[wgt_wr_addr] <= weight_writes[wgt_wr_addr] + 1;
        end
    end

    // solve timing
    int first_request_cycle = -1;
    int last_grant_cycle = -1;

    always @(posedge clk) begin
        if (cov_rd_req && first_request_cycle < 0) begin
            first_request_cycle <= cycle;
        end
        if (wgt_wr_grant) begin
            last_grant_cycle <= cycle;
        end
    end

    // cases
    int          file;
    int          case_count = 0;
    int          case_bin [MAX_CASES];
    int          case_shift [MAX_CASES];
    int          case_fault [MAX_CASES];
    logic [63:0] case_cov [MAX_CASES][8];
    logic [63:0] case_steer [MAX_CASES][8];
    logic [63:0] case_weight [MAX_CASES][8];

    task automatic read_cases(input string path);
        int fields;
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        while (!$feof(file) && case_count < MAX_CASES) begin
            fields = $fscanf(file, "%d %d %d", case_bin[case_count], case_shift[case_count], case_fault[case_count]);
            if (fields != 3) begin
                break;
            end
            for (int word = 0; word < 8; word++) begin
                fields = $fscanf(file, "%h", case_cov[case_count][word]);
            end
            for (int word = 0; word < 8; word++) begin
                fields = $fscanf(file, "%h", case_steer[case_count][word]);
            end
            for (int word = 0; word < 8; word++) begin
                fields = $fscanf(file, "%h", case_weight[case_count][word]);
            end
            case_count++;
        end
        $fclose(file);
    endtask

    initial begin
        string path;
        int errors = 0;
        int solves = 0;
        int faults = 0;
        int max_cycles = 0;
        int max_fault_cycles = 0;
        int start_cycle;
        int outcome;
        int span;

        if (!$value$plusargs("cases=%s", path)) begin
            $fatal(1, "no +cases=FILE given");
        end
        void'($value$plusargs("slow_grants=%d", slow_grants));
        void'($value$plusargs("min_delay=%d", min_delay));
        void'($value$plusargs("max_delay=%d", max_delay));
        read_cases(path);
        if (case_count == 0) begin
            $fatal(1, "no cases in %s", path);
        end

        for (int address = 0; address < 512; address++) begin
            cov_memory[address] = {$urandom, $urandom};
            steer_memory[address] = {$urandom, $urandom};
            weight_memory[address] = 64'hdead_beef_dead_beef;
            weight_writes[address] = 0;
        end

        repeat (20) @(posedge clk);
        rst_n <= 1'b1;
        repeat (5) @(posedge clk);

        for (int index = 0; index < case_count; index++) begin
            for (int word = 0; word < 8; word++) begin
                cov_memory[8 * case_bin[index] + word] = case_cov[index][word];
                steer_memory[8 * case_bin[index] + word] = case_steer[index][word];
            end
            for (int address = 0; address < 512; address++) begin
                weight_writes[address] = 0;
            end

            first_request_cycle = -1;
            start_cycle = cycle;
            // drive on the falling edge to keep clear of the sampling edge
            @(negedge clk);
            start = 1'b1;
            bin = 6'(case_bin[index]);
            load_shift = 3'(case_shift[index]);
            @(negedge clk);
            start = 1'b0;
            bin = 6'($urandom);
            load_shift = 3'($urandom);

            outcome = 0;
            for (int wait_cycle = 0; wait_cycle < 4000 && outcome == 0; wait_cycle++) begin
                @(posedge clk);
                if (done) begin
                    outcome = 1;
                end else if (fault) begin
                    outcome = 2;
                end
            end

            if (outcome == 0) begin
                $display("ERROR case %0d: no done or fault", index);
                errors++;
            end else if (outcome == 2) begin
                faults++;
                span = cycle - 1 - first_request_cycle;
                if (span > max_fault_cycles) begin
                    max_fault_cycles = span;
                end
                if (case_fault[index] == 0) begin
                    $display("ERROR case %0d: unexpected fault", index);
                    errors++;
                end
                for (int address = 0; address < 512; address++) begin
                    if (weight_writes[address] != 0) begin
                        $display("ERROR case %0d: weight write at %0d before a fault", index, address);
                        errors++;
                    end
                end
            end else begin
                solves++;
                span = last_grant_cycle - first_request_cycle + 1;
                if (span > max_cycles) begin
                    max_cycles = span;
                end
                if (case_fault[index] != 0) begin
                    $display("ERROR case %0d: expected a fault, got done", index);
                    errors++;
                end
                for (int address = 0; address < 512; address++) begin
                    if ((address >> 3) == case_bin[index]) begin
                        if (weight_writes[address] != 1) begin
                            $display("ERROR case %0d: word %0d written %0d times", index, address & 7, weight_writes[address]);
                            errors++;
                        end else if (weight_memory[address] !== case_weight[index][address & 7]) begin
                            $display("ERROR case %0d: word %0d is %016h, expected %016h", index, address & 7,
                                     weight_memory[address], case_weight[index][address & 7]);
                            errors++;
                        end
                    end else if (weight_writes[address] != 0) begin
                        $display("ERROR case %0d: stray write at %0d", index, address);
                        errors++;
                    end
                end
            end

            // the solve bound check expects solves at least 256 cycles apart
            while (cycle - start_cycle < 260) begin
                @(posedge clk);
            end
            if (busy) begin
                $display("ERROR case %0d: busy after the solve ended", index);
                errors++;
            end
        end

        $display("FIGURE solver_cycles_max %0d", max_cycles);
        $display("FIGURE solver_fault_cycles_max %0d", max_fault_cycles);
        $display("RESULT cases %0d solves %0d faults %0d errors %0d", case_count, solves, faults, errors);
        if (errors != 0) begin
            $display("FAIL");
            $fatal(1, "%0d errors", errors);
        end
        $display("PASS");
        $finish;
    end

endmodule
