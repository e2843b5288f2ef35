// Scan shift of the arf_top netlist with its lanes
`timescale 1ns/1ps

module arf_top_scan_tb;

`include "scan_chains.svh"

    // The tester drives both clock ports with one shift clock, in phase.
    localparam real CLK_HALF_NS = 20.0;
    localparam int PORT_COUNT = 40;

    logic         clk = 1'b0;
    logic         aclk = 1'b0;
    logic         rst_n = 1'b1;
    logic         aresetn = 1'b1;
    logic         scan_en = 1'b1;
    logic         test_mode = 1'b1;
    logic [39:0]  scan_in = '0;

    // functional inputs idle
    logic [95:0]  snap_data = '0;
    logic         snap_first = 1'b0;
    logic         snap_valid = 1'b0;
    logic         dma_ready = 1'b0;
    logic [15:0]  s_axi_awaddr = '0;
    logic [2:0]   s_axi_awprot = '0;
    logic         s_axi_awvalid = 1'b0;
    logic [31:0]  s_axi_wdata = '0;
    logic [3:0]   s_axi_wstrb = '0;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_bready = 1'b0;
    logic [15:0]  s_axi_araddr = '0;
    logic [2:0]   s_axi_arprot = '0;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_rready = 1'b0;

    wire          snap_ready;
    wire  [31:0]  dma_data;
    wire  [9:0]   dma_index;
    wire          dma_last;
    wire          dma_valid;
    wire          s_axi_awready;
    wire          s_axi_wready;
    wire  [1:0]   s_axi_bresp;
    wire          s_axi_bvalid;
    wire          s_axi_arready;
    wire  [31:0]  s_axi_rdata;
    wire  [1:0]   s_axi_rresp;
    wire          s_axi_rvalid;
    wire          irq;
    wire  [39:0]  scan_out;

    arf_top dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .aclk         (aclk),
        .aresetn      (aresetn),
        .snap_data    (snap_data),
        .snap_first   (snap_first),
        .snap_valid   (snap_valid),
        .snap_ready   (snap_ready),
        .dma_data     (dma_data),
        .dma_index    (dma_index),
        .dma_last     (dma_last),
        .dma_valid    (dma_valid),
        .dma_ready    (dma_ready),
        .s_axi_awaddr (s_axi_awaddr),
        .s_axi_awprot (s_axi_awprot),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata  (s_axi_wdata),
        .s_axi_wstrb  (s_axi_wstrb),
        .s_axi_wvalid (s_axi_wvalid),
        .s_axi_wready (s_axi_wready),
        .s_axi_bresp  (s_axi_bresp),
        .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (s_axi_bready),
        .s_axi_araddr (s_axi_araddr),
        .s_axi_arprot (s_axi_arprot),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata  (s_axi_rdata),
        .s_axi_rresp  (s_axi_rresp),
        .s_axi_rvalid (s_axi_rvalid),
        .s_axi_rready (s_axi_rready),
        .irq          (irq),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // clocks
    initial begin
        forever begin
            #(CLK_HALF_NS);
            clk = 1'b1;
            aclk = 1'b1;
            #(CLK_HALF_NS);
            clk = 1'b0;
            aclk = 1'b0;
        end
    end

`include "scan_shift_check.svh"

endmodule
