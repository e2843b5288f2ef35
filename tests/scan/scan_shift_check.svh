// Scan shift stimulus and checks, included by the level testbenches

    localparam int MARGIN = 64;
    localparam int CYCLES = LONGEST + MARGIN;
    localparam int REPORT_LIMIT = 3;

    logic pattern [CHAIN_COUNT][CYCLES];
    logic observed [CHAIN_COUNT][CYCLES];
    logic [PORT_COUNT-1:0] input_log [CYCLES];
    logic [PORT_COUNT-1:0] output_log [CYCLES];
    int   misplaced [CHAIN_COUNT];

    // patterns
    // Every chain gets its own xorshift sequence, so a swapped, shortened or
    // lengthened chain shows the wrong bits at its output.
    task automatic make_patterns();
        logic [31:0] state;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[chain][cycle] = state[7];
            end
        end
    endtask

    task automatic apply(int cycle);
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            scan_in[chain_in(chain)] = pattern[chain][cycle];
        input_log[cycle] = scan_in;
    endtask

    // flop positions after the last shift
    task automatic check_flop(int chain, int position, logic value, string name);
        if (value !== pattern[chain][CYCLES - position]) begin
            misplaced[chain]++;
            if (misplaced[chain] <= REPORT_LIMIT)
                $display("scan shift: chain %0d position %0d (%s) holds %b, expected %b",
                         chain, position, name, value, pattern[chain][CYCLES - position]);
        end
    endtask

    task automatic check_flops();
`include "scan_flops.svh"
    endtask

    task automatic write_trace();
        int file;
        file = $fopen("scan_trace.txt", "w");
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            $fdisplay(file, "chain %0d in %0d out %0d length %0d", chain, chain_in(chain), chain_out(chain),
                      chain_length(chain));
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            $fwrite(file, "cycle %0d in ", cycle);
            for (int port = 0; port < PORT_COUNT; port++)
                $fwrite(file, "%b", input_log[cycle][port]);
            $fwrite(file, " out ");
            for (int port = 0; port < PORT_COUNT; port++)
                $fwrite(file, "%b", output_log[cycle][port]);
            $fwrite(file, "\n");
        end
        $fclose(file);
    endtask

    // shift and check
    // A bit applied before clock edge c leaves a chain of length L after
    // edge c + L - 1, so the output sampled after that edge must equal it.
    initial begin
        int wrong;
        int first;
        int failed;
        make_patterns();
        apply(0);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(posedge clk);
            @(negedge clk);
            output_log[cycle] = scan_out;
            for (int chain = 0; chain < CHAIN_COUNT; chain++)
                observed[chain][cycle] = scan_out[chain_out(chain)];
            if (cycle + 1 < CYCLES)
                apply(cycle + 1);
        end
        write_trace();

        failed = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            misplaced[chain] = 0;
        check_flops();
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            wrong = 0;
            first = -1;
            for (int cycle = chain_length(chain) - 1; cycle < CYCLES; cycle++) begin
                if (observed[chain][cycle] !== pattern[chain][cycle - chain_length(chain) + 1]) begin
                    wrong++;
                    if (first < 0)
                        first = cycle;
                end
            end
            if (wrong != 0 || misplaced[chain] != 0) begin
                failed++;
                $display("scan shift: chain %0d (scan_in[%0d] to scan_out[%0d], %0d flops) FAIL, %0d of %0d output bits wrong (first after edge %0d), %0d flops misplaced",
                         chain, chain_in(chain), chain_out(chain), chain_length(chain), wrong,
                         CYCLES - chain_length(chain) + 1, first + 1, misplaced[chain]);
            end
        end
        if (failed != 0)
            $fatal(1, "scan shift: %0d of %0d chains FAIL", failed, CHAIN_COUNT);
        $display("scan shift: %0d chains, %0d flops, PASS", CHAIN_COUNT, FLOP_COUNT);
        $finish;
    end
