// Output stage: the combiner's result registers, a holding register and the
// output register form three places, so a result can finish while the one
// before waits for the top and the one before that sits in the output.
module arf_lane_output (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         result_done,
    input  logic [127:0] result,
    output logic         result_waiting,

    input  logic         out_ready_pin,
    input  logic         out_ready_copy,
    output logic         out_valid,
    output logic [127:0] out_data
);

    logic         finished;
    logic         held;
    logic         hold_load;
    logic         hold_clk;
    logic [127:0] hold;
    logic         out_load;
    logic         out_clk;
    logic         out_valid_before;

    // A transfer voids the registered grant for the cycle after it, so the
    // next result waits for a fresh out_ready.
    assign hold_load = finished && !held;
    assign out_load = held && out_ready_copy && !out_valid && !out_valid_before;
    assign result_waiting = finished || held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finished <= 1'b0;
            held <= 1'b0;
        end else begin
            if (result_done) begin
                finished <= 1'b1;
            end else if (hold_load) begin
                finished <= 1'b0;
            end
            if (hold_load) begin
                held <= 1'b1;
            end else if (out_load) begin
                held <= 1'b0;
            end
        end
    end

    arf_clock_gate u_hold_gate (
        .clk        (clk),
        .enable     (hold_load),
        .test_enable(test_mode),
        .gated_clk  (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold <= result;
    end

    // out_ready feeds the valid flop through one gate, the only logic on an
    // input port, because a registered copy would end out_valid a cycle after
    // the transfer and offer the same result twice
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_valid_before <= 1'b0;
        end else begin
            out_valid <= out_load || (out_valid && !out_ready_pin);
            out_valid_before <= out_valid;
        end
    end

    arf_clock_gate u_out_gate (
        .clk        (clk),
        .enable     (out_load),
        .test_enable(test_mode),
        .gated_clk  (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= '0;
        end else begin
            out_data <= hold;
        end
    end

endmodule
