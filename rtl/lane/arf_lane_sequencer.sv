// Lane sequencer. It takes a snapshot at most every 32 cycles, runs the slot
// phase counter that times the updater and combiner, counts bin j and range
// sample r from the first snapshot after reset, and keeps the per-bin
// covariance-written and weights-written flags. After the update of every
// eighth slot it launches the solve of bin (j + r mod 8 - 16) mod 64.
module arf_lane_sequencer (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       in_valid,
    output logic       in_ready,
    output logic       accept,
    input  logic       result_waiting,

    output logic       slot_active,
    output logic [4:0] slot_phase,
    output logic [5:0] slot_bin,
    output logic       slot_cov_written,
    output logic       slot_wgt_written,

    input  logic       solve_enable,
    input  logic       solver_busy,
    input  logic       solver_done,
    output logic       launch_request,
    output logic       solver_start,
    output logic [5:0] solver_bin
);

    logic        ready_sampled;
    logic        ready_allowed;
    logic [5:0]  bin_count;
    logic [2:0]  range_count;
    logic [2:0]  slot_range;
    logic [5:0]  solve_bin;
    logic [63:0] cov_written;
    logic [63:0] wgt_written;

    // in_ready rises for single cycles only, because in_valid is seen a cycle
    // after the edge that took the snapshot, when in_ready must already be low
    assign accept = in_valid && ready_sampled;
    assign ready_allowed = !result_waiting && (!slot_active || slot_phase >= 5'd29);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
            ready_sampled <= 1'b0;
        end else begin
            in_ready <= ready_allowed && !in_ready && !accept;
            ready_sampled <= in_ready;
        end
    end

    // slot phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
            slot_phase <= '0;
        end else if (accept) begin
            slot_active <= 1'b1;
            slot_phase <= '0;
        end else if (slot_active) begin
            if (slot_phase == 5'd31) begin
                slot_active <= 1'b0;
            end else begin
                slot_phase <= slot_phase + 5'd1;
            end
        end
    end

    // bin and range counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_count <= '0;
            range_count <= '0;
            slot_bin <= '0;
            slot_range <= '0;
            slot_cov_written <= 1'b0;
            slot_wgt_written <= 1'b0;
        end else if (accept) begin
            bin_count <= bin_count + 6'd1;
            if (bin_count == 6'd63) begin
                range_count <= range_count + 3'd1;
            end
            slot_bin <= bin_count;
            slot_range <= range_count;
            slot_cov_written <= cov_written[bin_count];
            slot_wgt_written <= wgt_written[bin_count];
        end
    end

    // written flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cov_written <= '0;
            wgt_written <= '0;
        end else begin
            if (slot_active && slot_phase == 5'd22) begin
                cov_written[slot_bin] <= 1'b1;
            end
            if (solver_done) begin
                wgt_written[solver_bin] <= 1'b1;
            end
        end
    end

    // solver launch, after the last covariance write of the slot
    assign solve_bin = slot_bin + {3'd6, slot_range};
    assign launch_request = slot_active && slot_phase == 5'd22 && slot_bin[2:0] == 3'd0 && solve_enable && cov_written[solve_bin];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solver_start <= 1'b0;
            solver_bin <= '0;
        end else begin
            solver_start <= launch_request && !solver_busy;
            if (launch_request && !solver_busy) begin
                solver_bin <= solve_bin;
            end
        end
    end

endmodule
