// Scan shift of the arf_lane netlist
`timescale 1ns/1ps

module arf_lane_scan_tb;

`include "scan_chains.svh"

    // The tester's shift clock
    localparam real CLK_HALF_NS = 20.0;
    localparam int PORT_COUNT = 8;

    logic         clk = 1'b0;
    logic         rst_n = 1'b1;
    logic         scan_en = 1'b1;
    logic         test_mode = 1'b1;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    // functional inputs idle
    logic         in_valid = 1'b0;
    logic [95:0]  in_data = '0;
    logic         out_ready = 1'b0;
    logic         cfg_req = 1'b0;
    logic         cfg_write = 1'b0;
    logic [9:0]   cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    logic         cfg_solve_enable = 1'b0;
    logic [3:0]   cfg_forget_shift = 4'd4;
    logic [2:0]   cfg_load_shift = 3'd3;

    wire          in_ready;
    wire          out_valid;
    wire  [127:0] out_data;
    wire          cfg_ack;
    wire  [31:0]  cfg_rdata;
    wire          evt_fault;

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
        forever begin
            #(CLK_HALF_NS);
            clk = 1'b1;
            #(CLK_HALF_NS);
            clk = 1'b0;
        end
    end

`include "scan_shift_check.svh"

endmodule
