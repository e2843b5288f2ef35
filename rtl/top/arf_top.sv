// Clydesdale-ARF top: snapshot input and dealer, four lanes, IFFT and the
// AXI4-Lite registers. Control lives on aclk in the north strip and reaches
// the lanes over a clk-domain configuration bus through the channel between
// the upper lanes.
module arf_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        aclk,
    input  logic        aresetn,

    input  logic [95:0] snap_data,
    input  logic        snap_first,
    input  logic        snap_valid,
    output logic        snap_ready,

    output logic [31:0] dma_data,
    output logic [9:0]  dma_index,
    output logic        dma_last,
    output logic        dma_valid,
    input  logic        dma_ready,

    input  logic [15:0] s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [15:0] s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        irq,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [39:0] scan_in,
    output logic [39:0] scan_out
);

    localparam int DEALER_SLOTS = 2;

    logic         rst_clk_n;
    logic         rst_aclk_n;
    logic         clk_running;
    logic         aclk_running;
    logic         clk_in_reset;
    logic         aclk_in_reset;

    logic         stage_valid;
    logic [95:0]  stage_data;
    logic [1:0]   stage_lane;
    logic         framing_error;
    logic         credit_return;
    logic [3:0]   lane_in_valid;
    logic [95:0]  lane_in_data;
    logic [3:0]   lane_in_ready;

    logic [3:0]   lane_out_valid;
    logic [511:0] lane_out_data;
    logic [3:0]   lane_out_ready;

    logic         reg_write;
    logic [2:0]   reg_index;
    logic [31:0]  reg_wdata;
    logic [31:0]  reg_rdata;
    logic [3:0]   solve_enable;
    logic [3:0]   forget_shift;
    logic [2:0]   load_shift;

    logic         cross_req;
    logic         cross_write;
    logic         cross_steer;
    logic [1:0]   cross_lane;
    logic [9:0]   cross_addr;
    logic [31:0]  cross_wdata;
    logic         cross_ack;
    logic [31:0]  cross_rdata;

    logic [4:0]   irq_status;
    logic         irq_clear;
    logic [4:0]   irq_clear_mask;
    logic [4:0]   event_pulse;
    logic         steer_start;
    logic         steer_done;
    logic [31:0]  steer_rdata;

    logic [3:0]   cfg_req;
    logic         cfg_write;
    logic [9:0]   cfg_addr;
    logic [31:0]  cfg_wdata;
    logic [3:0]   cfg_ack;
    logic [127:0] cfg_rdata;
    logic [3:0]   cfg_solve_enable;
    logic [3:0]   cfg_forget_shift;
    logic [2:0]   cfg_load_shift;
    logic [3:0]   evt_fault;

    // resets
    arf_reset_sync u_reset_clk (
        .clk      (clk),
        .rst_in_n (rst_n),
        .test_mode(test_mode),
        .rst_out_n(rst_clk_n)
    );

    arf_reset_sync u_reset_aclk (
        .clk      (aclk),
        .rst_in_n (aresetn),
        .test_mode(test_mode),
        .rst_out_n(rst_aclk_n)
    );

    arf_cdc_sync u_clk_reset_view (
        .clk      (aclk),
        .level_in (rst_clk_n),
        .level_out(clk_running)
    );

    arf_cdc_sync u_aclk_reset_view (
        .clk      (clk),
        .level_in (rst_aclk_n),
        .level_out(aclk_running)
    );

    assign clk_in_reset = ~clk_running;
    assign aclk_in_reset = ~aclk_running;

    // snapshot input
    arf_snap_port #(
        .SLOTS(DEALER_SLOTS)
    ) u_snap_port (
        .clk          (clk),
        .rst_n        (rst_clk_n),
        .snap_data    (snap_data),
        .snap_first   (snap_first),
        .snap_valid   (snap_valid),
        .snap_ready   (snap_ready),
        .stage_valid  (stage_valid),
        .stage_data   (stage_data),
        .stage_lane   (stage_lane),
        .framing_error(framing_error),
        .credit_return(credit_return)
    );

    arf_snap_dealer #(
        .SLOTS(DEALER_SLOTS)
    ) u_snap_dealer (
        .clk          (clk),
        .rst_n        (rst_clk_n),
        .stage_valid  (stage_valid),
        .stage_data   (stage_data),
        .stage_lane   (stage_lane),
        .credit_return(credit_return),
        .lane_valid   (lane_in_valid),
        .lane_data    (lane_in_data),
        .lane_ready   (lane_in_ready)
    );

    // register access
    arf_axi_slave u_axi_slave (
        .aclk         (aclk),
        .rst_n        (rst_aclk_n),
        .s_axi_awaddr (s_axi_awaddr),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata  (s_axi_wdata),
        .s_axi_wvalid (s_axi_wvalid),
        .s_axi_wready (s_axi_wready),
        .s_axi_bresp  (s_axi_bresp),
        .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (s_axi_bready),
        .s_axi_araddr (s_axi_araddr),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata  (s_axi_rdata),
        .s_axi_rresp  (s_axi_rresp),
        .s_axi_rvalid (s_axi_rvalid),
        .s_axi_rready (s_axi_rready),
        .reg_write    (reg_write),
        .reg_index    (reg_index),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata),
        .clk_in_reset (clk_in_reset),
        .cross_req    (cross_req),
        .cross_write  (cross_write),
        .cross_steer  (cross_steer),
        .cross_lane   (cross_lane),
        .cross_addr   (cross_addr),
        .cross_wdata  (cross_wdata),
        .cross_ack    (cross_ack),
        .cross_rdata  (cross_rdata)
    );

    arf_regs_ctrl u_regs_ctrl (
        .aclk        (aclk),
        .rst_n       (rst_aclk_n),
        .write       (reg_write),
        .write_index (reg_index),
        .write_data  (reg_wdata),
        .read_index  (reg_index),
        .read_data   (reg_rdata),
        .clk_in_reset(clk_in_reset),
        .irq_status  (irq_status),
        .solve_enable(solve_enable),
        .forget_shift(forget_shift),
        .load_shift  (load_shift),
        .irq         (irq)
    );

    arf_cfg_bridge u_cfg_bridge (
        .clk           (clk),
        .rst_n         (rst_clk_n),
        .aclk_in_reset (aclk_in_reset),
        .cross_req     (cross_req),
        .cross_write   (cross_write),
        .cross_steer   (cross_steer),
        .cross_wdata   (cross_wdata),
        .cross_ack     (cross_ack),
        .cross_rdata   (cross_rdata),
        .irq_status    (irq_status),
        .irq_clear     (irq_clear),
        .irq_clear_mask(irq_clear_mask),
        .steer_start   (steer_start),
        .steer_done    (steer_done),
        .steer_rdata   (steer_rdata)
    );

    arf_regs_irq u_regs_irq (
        .clk        (clk),
        .rst_n      (rst_clk_n),
        .event_pulse(event_pulse),
        .clear      (irq_clear),
        .clear_mask (irq_clear_mask),
        .status     (irq_status)
    );

    arf_cfg_hub u_cfg_hub (
        .clk             (clk),
        .rst_n           (rst_clk_n),
        .steer_start     (steer_start),
        .steer_write     (cross_write),
        .steer_lane      (cross_lane),
        .steer_addr      (cross_addr),
        .steer_wdata     (cross_wdata),
        .steer_done      (steer_done),
        .steer_rdata     (steer_rdata),
        .solve_enable    (solve_enable),
        .forget_shift    (forget_shift),
        .load_shift      (load_shift),
        .framing_error   (framing_error),
        .event_pulse     (event_pulse),
        .cfg_req         (cfg_req),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .cfg_solve_enable(cfg_solve_enable),
        .cfg_forget_shift(cfg_forget_shift),
        .cfg_load_shift  (cfg_load_shift),
        .evt_fault       (evt_fault)
    );

    // lanes
    arf_lane u_lane0 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (lane_in_valid[0]),
        .in_ready        (lane_in_ready[0]),
        .in_data         (lane_in_data),
        .out_valid       (lane_out_valid[0]),
        .out_ready       (lane_out_ready[0]),
        .out_data        (lane_out_data[127:0]),
        .cfg_req         (cfg_req[0]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[0]),
        .cfg_rdata       (cfg_rdata[31:0]),
        .cfg_solve_enable(cfg_solve_enable[0]),
        .cfg_forget_shift(cfg_forget_shift),
        .cfg_load_shift  (cfg_load_shift),
        .evt_fault       (evt_fault[0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:0]),
        .scan_out        (scan_out[7:0])
    );

    arf_lane u_lane1 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (lane_in_valid[1]),
        .in_ready        (lane_in_ready[1]),
        .in_data         (lane_in_data),
        .out_valid       (lane_out_valid[1]),
        .out_ready       (lane_out_ready[1]),
        .out_data        (lane_out_data[255:128]),
        .cfg_req         (cfg_req[1]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[1]),
        .cfg_rdata       (cfg_rdata[63:32]),
        .cfg_solve_enable(cfg_solve_enable[1]),
        .cfg_forget_shift(cfg_forget_shift),
        .cfg_load_shift  (cfg_load_shift),
        .evt_fault       (evt_fault[1]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:8]),
        .scan_out        (scan_out[15:8])
    );

    arf_lane u_lane2 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (lane_in_valid[2]),
        .in_ready        (lane_in_ready[2]),
        .in_data         (lane_in_data),
        .out_valid       (lane_out_valid[2]),
        .out_ready       (lane_out_ready[2]),
        .out_data        (lane_out_data[383:256]),
        .cfg_req         (cfg_req[2]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[2]),
        .cfg_rdata       (cfg_rdata[95:64]),
        .cfg_solve_enable(cfg_solve_enable[2]),
        .cfg_forget_shift(cfg_forget_shift),
        .cfg_load_shift  (cfg_load_shift),
        .evt_fault       (evt_fault[2]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[23:16]),
        .scan_out        (scan_out[23:16])
    );

    arf_lane u_lane3 (
        .clk             (clk),
        .rst_n           (rst_n),
        .in_valid        (lane_in_valid[3]),
        .in_ready        (lane_in_ready[3]),
        .in_data         (lane_in_data),
        .out_valid       (lane_out_valid[3]),
        .out_ready       (lane_out_ready[3]),
        .out_data        (lane_out_data[511:384]),
        .cfg_req         (cfg_req[3]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack[3]),
        .cfg_rdata       (cfg_rdata[127:96]),
        .cfg_solve_enable(cfg_solve_enable[3]),
        .cfg_forget_shift(cfg_forget_shift),
        .cfg_load_shift  (cfg_load_shift),
        .evt_fault       (evt_fault[3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[31:24]),
        .scan_out        (scan_out[31:24])
    );

    // assembly and output
    arf_ifft u_ifft (
        .clk           (clk),
        .rst_n         (rst_clk_n),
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

    // The top's own chains are stitched by the scan insertion step.
    assign scan_out[39:32] = 8'd0;

endmodule
