// One lane of the filter: it owns every fourth Doppler bin, with a covariance,
// a weight and a steering memory. Each accepted snapshot starts a 32-cycle
// slot in which the updater rewrites the bin's covariance and the combiner
// applies the bin's weights, and every eighth slot launches the solver on a
// bin updated 9 to 16 snapshots earlier.
module arf_lane #(
    parameter int SOLVER_CMACS = 1
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         in_valid,
    output logic         in_ready,
    input  logic [95:0]  in_data,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [127:0] out_data,

    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [9:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,
    input  logic         cfg_solve_enable,
    input  logic [3:0]   cfg_forget_shift,
    input  logic [2:0]   cfg_load_shift,
    output logic         evt_fault,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    logic         lane_rst_n;

    logic         in_valid_port;
    logic [95:0]  in_data_port;
    logic         out_ready_port;
    logic         cfg_req_port;
    logic         cfg_write_port;
    logic [9:0]   cfg_addr_port;
    logic [31:0]  cfg_wdata_port;
    logic         solve_enable_port;
    logic [3:0]   forget_shift_port;
    logic [2:0]   load_shift_port;

    logic         accept;
    logic         snapshot_clk;
    logic [95:0]  snapshot;
    logic         slot_active;
    logic [4:0]   slot_phase;
    logic [5:0]   slot_bin;
    logic         slot_cov_written;
    logic         slot_wgt_written;
    logic         result_done;
    logic         result_waiting;
    logic [127:0] result;

    logic         updater_read;
    logic         updater_write;
    logic [8:0]   updater_address;
    logic [63:0]  updater_write_data;
    logic [63:0]  cov_capture;
    logic         combiner_read;
    logic [8:0]   combiner_address;
    logic [63:0]  wgt_capture;
    logic         wgt_write_strobe;
    logic [8:0]   wgt_write_address;
    logic [63:0]  steer_capture;

    logic         launch_request;
    logic         solver_start;
    logic [5:0]   solver_bin;
    logic         solver_busy;
    logic         solver_done;
    logic         solver_fault;
    logic         cov_rd_req;
    logic [8:0]   cov_rd_addr;
    logic         cov_rd_grant;
    logic         cov_rd_valid;
    logic         steer_rd_req;
    logic [8:0]   steer_rd_addr;
    logic         steer_rd_grant;
    logic         steer_rd_valid;
    logic         wgt_wr_req;
    logic [8:0]   wgt_wr_addr;
    logic [63:0]  wgt_wr_data;
    logic         wgt_wr_grant;

    arf_reset_sync u_reset_sync (
        .clk      (clk),
        .rst_in_n (rst_n),
        .test_mode(test_mode),
        .rst_out_n(lane_rst_n)
    );

    // scan chains are stitched by the flow
    assign scan_out = '0;

    // input port registers
    always_ff @(posedge clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            in_valid_port <= 1'b0;
            out_ready_port <= 1'b0;
            cfg_req_port <= 1'b0;
            solve_enable_port <= 1'b0;
            forget_shift_port <= '0;
            load_shift_port <= '0;
        end else begin
            in_valid_port <= in_valid;
            out_ready_port <= out_ready;
            cfg_req_port <= cfg_req;
            solve_enable_port <= cfg_solve_enable;
            forget_shift_port <= cfg_forget_shift;
            load_shift_port <= cfg_load_shift;
        end
    end

    always_ff @(posedge clk) begin
        in_data_port <= in_data;
        cfg_write_port <= cfg_write;
        cfg_addr_port <= cfg_addr;
        cfg_wdata_port <= cfg_wdata;
    end

    // snapshot of the current slot
    arf_clock_gate u_snapshot_gate (
        .clk        (clk),
        .enable     (accept),
        .test_enable(test_mode),
        .gated_clk  (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        snapshot <= in_data_port;
    end

    arf_lane_sequencer u_sequencer (
        .clk             (clk),
        .rst_n           (lane_rst_n),
        .in_valid        (in_valid_port),
        .in_ready        (in_ready),
        .accept          (accept),
        .result_waiting  (result_waiting),
        .slot_active     (slot_active),
        .slot_phase      (slot_phase),
        .slot_bin        (slot_bin),
        .slot_cov_written(slot_cov_written),
        .slot_wgt_written(slot_wgt_written),
        .solve_enable    (solve_enable_port),
        .solver_busy     (solver_busy),
        .solver_done     (solver_done),
        .launch_request  (launch_request),
        .solver_start    (solver_start),
        .solver_bin      (solver_bin)
    );

    arf_updater u_updater (
        .clk          (clk),
        .test_mode    (test_mode),
        .slot_active  (slot_active),
        .slot_phase   (slot_phase),
        .slot_bin     (slot_bin),
        .cov_written  (slot_cov_written),
        .snapshot     (snapshot),
        .forget_shift (forget_shift_port),
        .read_request (updater_read),
        .write_request(updater_write),
        .address      (updater_address),
        .write_data   (updater_write_data),
        .read_capture (cov_capture)
    );

    arf_combiner u_combiner (
        .clk         (clk),
        .rst_n       (lane_rst_n),
        .test_mode   (test_mode),
        .slot_active (slot_active),
        .slot_phase  (slot_phase),
        .slot_bin    (slot_bin),
        .wgt_written (slot_wgt_written),
        .snapshot    (snapshot),
        .read_request(combiner_read),
        .address     (combiner_address),
        .read_capture(wgt_capture),
        .result_done (result_done),
        .result      (result)
    );

    arf_lane_output u_output (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .test_mode     (test_mode),
        .result_done   (result_done),
        .result        (result),
        .result_waiting(result_waiting),
        .out_ready_pin (out_ready),
        .out_ready_copy(out_ready_port),
        .out_valid     (out_valid),
        .out_data      (out_data)
    );

    arf_lane_cov_port u_cov_port (
        .clk                (clk),
        .rst_n              (lane_rst_n),
        .updater_read       (updater_read),
        .updater_write      (updater_write),
        .updater_address    (updater_address),
        .updater_write_data (updater_write_data),
        .read_capture       (cov_capture),
        .solver_read_req    (cov_rd_req),
        .solver_read_address(cov_rd_addr),
        .solver_read_grant  (cov_rd_grant),
        .solver_read_valid  (cov_rd_valid)
    );

    arf_lane_wgt_port u_wgt_port (
        .clk                 (clk),
        .rst_n               (lane_rst_n),
        .combiner_read       (combiner_read),
        .combiner_address    (combiner_address),
        .read_capture        (wgt_capture),
        .solver_write_req    (wgt_wr_req),
        .solver_write_address(wgt_wr_addr),
        .solver_write_data   (wgt_wr_data),
        .solver_write_grant  (wgt_wr_grant),
        .write_strobe        (wgt_write_strobe),
        .write_address       (wgt_write_address)
    );

    arf_lane_steer_port u_steer_port (
        .clk                (clk),
        .rst_n              (lane_rst_n),
        .solver_read_req    (steer_rd_req),
        .solver_read_address(steer_rd_addr),
        .solver_read_grant  (steer_rd_grant),
        .solver_read_valid  (steer_rd_valid),
        .read_capture       (steer_capture),
        .cfg_req            (cfg_req_port),
        .cfg_write          (cfg_write_port),
        .cfg_addr           (cfg_addr_port),
        .cfg_wdata          (cfg_wdata_port),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata)
    );

    arf_solver #(
        .SOLVER_CMACS(SOLVER_CMACS)
    ) u_solver (
        .clk           (clk),
        .rst_n         (lane_rst_n),
        .test_mode     (test_mode),
        .start         (solver_start),
        .bin           (solver_bin),
        .load_shift    (load_shift_port),
        .busy          (solver_busy),
        .cov_rd_req    (cov_rd_req),
        .cov_rd_addr   (cov_rd_addr),
        .cov_rd_grant  (cov_rd_grant),
        .cov_rd_valid  (cov_rd_valid),
        .cov_rd_data   (cov_capture),
        .steer_rd_req  (steer_rd_req),
        .steer_rd_addr (steer_rd_addr),
        .steer_rd_grant(steer_rd_grant),
        .steer_rd_valid(steer_rd_valid),
        .steer_rd_data (steer_capture),
        .wgt_wr_req    (wgt_wr_req),
        .wgt_wr_addr   (wgt_wr_addr),
        .wgt_wr_data   (wgt_wr_data),
        .wgt_wr_grant  (wgt_wr_grant),
        .done          (solver_done),
        .fault         (solver_fault)
    );

    always_ff @(posedge clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            evt_fault <= 1'b0;
        end else begin
            evt_fault <= solver_fault;
        end
    end

    // solver starts at least 256 cycles apart and only when idle
    logic [8:0] start_age;

    always_ff @(posedge clk or negedge lane_rst_n) begin
        if (!lane_rst_n) begin
            start_age <= 9'd256;
        end else if (solver_start) begin
            start_age <= 9'd1;
        end else if (start_age != 9'd256) begin
            start_age <= start_age + 9'd1;
        end
    end

    start_spacing: assert property (@(posedge clk) !lane_rst_n || !solver_start || start_age == 9'd256);

    start_when_idle: assert property (@(posedge clk) !lane_rst_n || !launch_request || !solver_busy);

    // a snapshot reads the weights of one solve only
    weights_stable: assert property (@(posedge clk) !lane_rst_n || !wgt_write_strobe || !slot_active || slot_phase == 5'd0 || slot_phase > 5'd29 || wgt_write_address[8:3] != slot_bin);

endmodule
