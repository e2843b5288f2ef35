// Four-state reset check of arf_top
`timescale 1ns/1ps

module arf_top_fourstate_tb;

    // Stitched chains end on flops without reset, so netlist runs leave
    // scan_out unchecked.
    parameter bit CHECK_SCAN_OUT = 1'b1;

    localparam real CLK_HALF_NS = 4.31;
    localparam int RESET_CYCLES = 16;
    localparam int IDLE_CYCLES = 200;
    localparam int REPORT_LIMIT = 20;

    logic         clk = 1'b0;
    logic         aclk = 1'b0;
    logic         rst_n = 1'b1;
    logic         aresetn = 1'b1;

    // idle inputs, data left unknown
    logic [95:0]  snap_data = 'x;
    logic         snap_first = 1'bx;
    logic         snap_valid = 1'b0;
    logic         dma_ready = 1'b1;
    logic [15:0]  s_axi_awaddr = 'x;
    logic [2:0]   s_axi_awprot = 'x;
    logic         s_axi_awvalid = 1'b0;
    logic [31:0]  s_axi_wdata = 'x;
    logic [3:0]   s_axi_wstrb = 'x;
    logic         s_axi_wvalid = 1'b0;
    logic         s_axi_bready = 1'b1;
    logic [15:0]  s_axi_araddr = 'x;
    logic [2:0]   s_axi_arprot = 'x;
    logic         s_axi_arvalid = 1'b0;
    logic         s_axi_rready = 1'b1;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [39:0]  scan_in = 'x;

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
    // Both edges are driven from one process so that every aclk rise falls in
    // the same time step as a clk rise, as the divided clock does on the chip.
    initial begin
        #(CLK_HALF_NS);
        forever begin
            clk = 1'b1;
            aclk = 1'b1;
            #(CLK_HALF_NS);
            clk = 1'b0;
            #(CLK_HALF_NS);
            clk = 1'b1;
            aclk = 1'b0;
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
            check("snap_ready", 64'(snap_ready));
            check("dma_valid", 64'(dma_valid));
            check("dma_last", 64'(dma_last));
            check("s_axi_awready", 64'(s_axi_awready));
            check("s_axi_wready", 64'(s_axi_wready));
            check("s_axi_bvalid", 64'(s_axi_bvalid));
            check("s_axi_arready", 64'(s_axi_arready));
            check("s_axi_rvalid", 64'(s_axi_rvalid));
            check("irq", 64'(irq));
            if (CHECK_SCAN_OUT)
                check("scan_out", 64'(scan_out));
        end
    end

    // reset both domains, then idle
    initial begin
        $timeformat(-9, 2, " ns", 0);
        #1;
        rst_n = 1'b0;
        aresetn = 1'b0;
        repeat (3) @(posedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - 3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        aresetn = 1'b1;
        repeat (IDLE_CYCLES) @(posedge clk);
        @(posedge clk);
        checking = 1'b0;
        if (samples == 0)
            $fatal(1, "FOURSTATE FAIL arf_top: nothing was checked");
        if (failures != 0)
            $fatal(1, "FOURSTATE FAIL arf_top: %0d unknown values in %0d samples", failures, samples);
        $display("FOURSTATE PASS arf_top: %0d control outputs known in all %0d samples", CHECK_SCAN_OUT ? 10 : 9, samples);
        $finish;
    end

endmodule
