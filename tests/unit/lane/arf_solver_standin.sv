// Stand-in solver for the lane smoke test: it reads the bin's covariance and
// steering words, faults when d0 is zero, and otherwise writes the steering
// words back as weights after a fixed delay. Plusargs make it misbehave for the
// assertion checks: +standin_compute=N stretches the delay, and +standin_stray
// writes word 0 of every bin in turn while it computes.
module arf_solver #(
    parameter int SOLVER_CMACS = 1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        start,
    input  logic [5:0]  bin,
    input  logic [2:0]  load_shift,
    output logic        busy,
    output logic        cov_rd_req,
    output logic [8:0]  cov_rd_addr,
    input  logic        cov_rd_grant,
    input  logic        cov_rd_valid,
    input  logic [63:0] cov_rd_data,
    output logic        steer_rd_req,
    output logic [8:0]  steer_rd_addr,
    input  logic        steer_rd_grant,
    input  logic        steer_rd_valid,
    input  logic [63:0] steer_rd_data,
    output logic        wgt_wr_req,
    output logic [8:0]  wgt_wr_addr,
    output logic [63:0] wgt_wr_data,
    input  logic        wgt_wr_grant,
    output logic        done,
    output logic        fault
);

    int          compute_cycles;
    bit          stray;

    logic [5:0]  solve_bin;
    logic [3:0]  cov_granted;
    logic [3:0]  cov_received;
    logic [3:0]  steer_granted;
    logic [3:0]  steer_received;
    logic [3:0]  written;
    logic [9:0]  countdown;
    logic        computing;
    logic        writing;
    logic        first_zero;
    logic [63:0] steering [8];
    logic [5:0]  stray_bin;

    initial begin
        if (!$value$plusargs("standin_compute=%d", compute_cycles)) compute_cycles = 120;
        stray = $test$plusargs("standin_stray");
    end

    assign cov_rd_req = busy && cov_granted < 4'd8;
    assign cov_rd_addr = {solve_bin, cov_granted[2:0]};
    assign steer_rd_req = busy && steer_granted < 4'd8 && cov_granted >= 4'd3;
    assign steer_rd_addr = {solve_bin, steer_granted[2:0]};
    assign wgt_wr_req = writing || (stray && computing);
    assign wgt_wr_addr = writing ? {solve_bin, written[2:0]} : {stray_bin, 3'd0};
    assign wgt_wr_data = steering[written[2:0]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            solve_bin <= '0;
            cov_granted <= '0;
            cov_received <= '0;
            steer_granted <= '0;
            steer_received <= '0;
            written <= '0;
            countdown <= '0;
            computing <= 1'b0;
            writing <= 1'b0;
            first_zero <= 1'b0;
            stray_bin <= '0;
            done <= 1'b0;
            fault <= 1'b0;
        end else begin
            done <= 1'b0;
            fault <= 1'b0;
            if (start) begin
                busy <= 1'b1;
                solve_bin <= bin;
                cov_granted <= '0;
                cov_received <= '0;
                steer_granted <= '0;
                steer_received <= '0;
                written <= '0;
                computing <= 1'b0;
                writing <= 1'b0;
            end
            if (cov_rd_req && cov_rd_grant) begin
                cov_granted <= cov_granted + 4'd1;
            end
            if (steer_rd_req && steer_rd_grant) begin
                steer_granted <= steer_granted + 4'd1;
            end
            if (cov_rd_valid) begin
                cov_received <= cov_received + 4'd1;
                if (cov_received == 4'd0) begin
                    first_zero <= cov_rd_data[31:0] == 32'd0;
                end
            end
            if (steer_rd_valid) begin
                steering[steer_received[2:0]] <= steer_rd_data;
                steer_received <= steer_received + 4'd1;
            end
            if (busy && !computing && !writing && cov_received == 4'd8 && steer_received == 4'd8) begin
                if (first_zero) begin
                    fault <= 1'b1;
                    busy <= 1'b0;
                    cov_received <= '0;
                end else begin
                    computing <= 1'b1;
                    countdown <= 10'(compute_cycles);
                end
            end
            if (computing) begin
                countdown <= countdown - 10'd1;
                if (wgt_wr_grant) begin
                    stray_bin <= stray_bin + 6'd1;
                end
                if (countdown == 10'd0) begin
                    computing <= 1'b0;
                    writing <= 1'b1;
                end
            end
            if (writing && wgt_wr_grant) begin
                written <= written + 4'd1;
                if (written == 4'd7) begin
                    writing <= 1'b0;
                    busy <= 1'b0;
                    done <= 1'b1;
                    cov_received <= '0;
                end
            end
        end
    end

endmodule
