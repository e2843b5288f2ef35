// Four-state reset check of arf_lane
`timescale 1ns/1ps

module arf_lane_fourstate_tb;

    // Stitched chains end on flops without reset, so netlist runs leave
    // scan_out unchecked.
    parameter bit CHECK_SCAN_OUT = 1'b1;

    localparam real CLK_HALF_NS = 4.31;
    localparam int RESET_CYCLES = 16;
    localparam int IDLE_CYCLES = 200;
    localparam int REPORT_LIMIT = 20;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;

    // idle inputs, data left unknown
    logic         in_valid = 1'b0;
    logic [95:0]  in_data = 'x;
    logic         out_ready = 1'b0;
    logic         cfg_req = 1'b0;
    logic         cfg_write = 1'bx;
    logic [9:0]   cfg_addr = 'x;
    logic [31:0]  cfg_wdata = 'x;
    logic         cfg_solve_enable = 1'b0;
    logic [3:0]   cfg_forget_shift = 4'd4;
    logic [2:0]   cfg_load_shift = 3'd3;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = 'x;

    wire          in_ready;
    wire          out_valid;
    wire  [127:0] out_data;
    wire          cfg_ack;
    wire  [31:0]  cfg_rdata;
    wire          evt_fault;
    wire  [7:0]   scan_out;

    arf_lane dut (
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
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // clock
    initial begin
        #(CLK_HALF_NS);
        forever begin
            clk = 1'b1;
            #(CLK_HALF_NS);
            clk = 1'b0;
            #(CLK_HALF_NS);
        end
    end

    // checker
    logic checking = 1'b0;
    int   samples = 0;
    int   failures = 0;

    task automatic check(string name, logic [63:0] value);
        if ($isunknown(value)) begin
            failures++;
            if (failures <= REPORT_LIMIT)
                $display("%t: %s is %0h", $realtime, name, value);
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            samples++;
            check("in_ready", 64'(in_ready));
            check("out_valid", 64'(out_valid));
            check("cfg_ack", 64'(cfg_ack));
            check("evt_fault", 64'(evt_fault));
            if (CHECK_SCAN_OUT)
                check("scan_out", 64'(scan_out));
        end
    end

    // reset, then idle
    initial begin
        $timeformat(-9, 2, " ns", 0);
        #1;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - 3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (IDLE_CYCLES) @(posedge clk);
        @(posedge clk);
        checking = 1'b0;
        if (samples == 0)
            $fatal(1, "FOURSTATE FAIL arf_lane: nothing was checked");
        if (failures != 0)
            $fatal(1, "FOURSTATE FAIL arf_lane: %0d unknown values in %0d samples", failures, samples);
        $display("FOURSTATE PASS arf_lane: %0d control outputs known in all %0d samples", CHECK_SCAN_OUT ? 5 : 4, samples);
        $finish;
    end

endmodule
