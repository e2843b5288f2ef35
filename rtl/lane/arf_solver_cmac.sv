// Complex multiply-accumulate unit of the solver, built on two real 24x24
// multipliers that feed the real and the imaginary accumulator. A complex
// product takes two issue cycles and a real-scaled product or a dot term one.
// Each multiply is split into two 24x12 halves that the accumulator adds, and
// the last term of an operation is rounded and saturated after the
// accumulator, so a dependent operation can issue four cycles after it.
module arf_solver_cmac (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               clear,

    // issue
    input  logic               issue,
    input  logic signed [23:0] left0,
    input  logic signed [23:0] right0,
    input  logic signed [23:0] left1,
    input  logic signed [23:0] right1,
    input  logic               negate0,
    input  logic               negate1,
    input  logic               first,
    input  logic               last,
    input  logic               dot,
    input  logic               weight,
    input  logic        [2:0]  init_group,
    input  logic        [3:0]  init_index,
    input  logic        [2:0]  dest_group,
    input  logic        [3:0]  dest_index,

    // accumulator start value, read in the partial product stage
    output logic        [2:0]  acc_init_group,
    output logic        [3:0]  acc_init_index,
    input  logic signed [23:0] init_re,
    input  logic signed [23:0] init_im,

    // result
    output logic               result_valid,
    output logic               result_weight,
    output logic        [2:0]  result_group,
    output logic        [3:0]  result_index,
    output logic signed [23:0] result_re,
    output logic signed [23:0] result_im
);

    typedef struct packed {
        logic       negate0;
        logic       negate1;
        logic       first;
        logic       last;
        logic       dot;
        logic       weight;
        logic [2:0] init_group;
        logic [3:0] init_index;
        logic [2:0] dest_group;
        logic [3:0] dest_index;
    } control_t;

    // operand stage
    logic               operand_valid;
    logic               operand_clk;
    control_t           operand_control;
    logic signed [23:0] operand_left0;
    logic signed [23:0] operand_right0;
    logic signed [23:0] operand_left1;
    logic signed [23:0] operand_right1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
        end else begin
            operand_valid <= issue && !clear;
        end
    end

    arf_clock_gate u_operand_gate (
        .clk        (clk),
        .enable     (issue),
        .test_enable(test_mode),
        .gated_clk  (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_left0 <= left0;
        operand_right0 <= right0;
        operand_left1 <= left1;
        operand_right1 <= right1;
        operand_control <= '{negate0, negate1, first, last, dot, weight,
                             init_group, init_index, dest_group, dest_index};
    end

    // partial product stage
    logic               partial_valid;
    logic               partial_clk;
    control_t           partial_control;
    logic signed [36:0] partial_low0;
    logic signed [35:0] partial_high0;
    logic signed [36:0] partial_low1;
    logic signed [35:0] partial_high1;
    logic signed [23:0] partial_init_re;
    logic signed [23:0] partial_init_im;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
        end else begin
            partial_valid <= operand_valid && !clear;
        end
    end

    arf_clock_gate u_partial_gate (
        .clk        (clk),
        .enable     (operand_valid),
        .test_enable(test_mode),
        .gated_clk  (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        partial_low0 <= operand_left0 * $signed({1'b0, operand_right0[11:0]});
        partial_high0 <= operand_left0 * $signed(operand_right0[23:12]);
        partial_low1 <= operand_left1 * $signed({1'b0, operand_right1[11:0]});
        partial_high1 <= operand_left1 * $signed(operand_right1[23:12]);
        partial_init_re <= init_re;
        partial_init_im <= init_im;
        partial_control <= operand_control;
    end

    // accumulate stage
    // The two partial products of a multiply, the start value and the rounding
    // constant meet in one carry-save sum, so there is no separate product
    // stage. A negated product enters as the complement of both partials plus
    // two, and a dot product adds both multipliers into the real accumulator.
    logic               acc_last;
    logic               acc_clk;
    control_t           acc_control;
    logic signed [55:0] acc_re;
    logic signed [55:0] acc_im;
    logic signed [55:0] base_re;
    logic signed [55:0] base_im;
    logic signed [55:0] round_bit;
    logic signed [55:0] high0;
    logic signed [55:0] low0;
    logic signed [55:0] high1;
    logic signed [55:0] low1;
    logic signed [55:0] cross_high;
    logic signed [55:0] cross_low;
    logic        [2:0]  carry_re;
    logic        [1:0]  carry_im;

    assign acc_init_group = operand_control.init_group;
    assign acc_init_index = operand_control.init_index;

    assign round_bit = !partial_control.first ? 56'sd0 : partial_control.weight ? 56'sd524288 : 56'sd131072;
    assign base_re = partial_control.first ? 56'(partial_init_re) <<< 18 : acc_re;
    assign base_im = partial_control.first ? 56'(partial_init_im) <<< 18 : acc_im;

    assign high0 = (56'(partial_high0) <<< 12) ^ {56{partial_control.negate0}};
    assign low0 = 56'(partial_low0) ^ {56{partial_control.negate0}};
    assign high1 = (56'(partial_high1) <<< 12) ^ {56{partial_control.negate1}};
    assign low1 = 56'(partial_low1) ^ {56{partial_control.negate1}};
    assign cross_high = partial_control.dot ? high1 : 56'sd0;
    assign cross_low = partial_control.dot ? low1 : 56'sd0;
    assign carry_re = {1'b0, partial_control.negate0, 1'b0} + {1'b0, partial_control.dot && partial_control.negate1, 1'b0};
    assign carry_im = {partial_control.negate1, 1'b0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_last <= 1'b0;
        end else begin
            acc_last <= partial_valid && partial_control.last && !clear;
        end
    end

    arf_clock_gate u_acc_gate (
        .clk        (clk),
        .enable     (partial_valid),
        .test_enable(test_mode),
        .gated_clk  (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
        acc_re <= base_re + round_bit + high0 + low0 + cross_high + cross_low + 56'(carry_re);
        acc_im <= base_im + round_bit + high1 + low1 + 56'(carry_im);
        acc_control <= partial_control;
    end

    // round and saturate
    logic signed [37:0] rounded_re;
    logic signed [37:0] rounded_im;

    assign rounded_re = acc_control.weight ? 38'(acc_re >>> 20) : 38'(acc_re >>> 18);
    assign rounded_im = acc_control.weight ? 38'(acc_im >>> 20) : 38'(acc_im >>> 18);

    function automatic logic signed [23:0] saturate(input logic signed [37:0] value, input logic narrow);
        if (narrow) begin
            if (value > 38'sd32767) begin
                return 24'sd32767;
            end else if (value < -38'sd32768) begin
                return -24'sd32768;
            end
        end else begin
            if (value > 38'sd8388607) begin
                return 24'sd8388607;
            end else if (value < -38'sd8388608) begin
                return -24'sd8388608;
            end
        end
        return 24'(value);
    endfunction

    assign result_valid = acc_last;
    assign result_weight = acc_control.weight;
    assign result_group = acc_control.dest_group;
    assign result_index = acc_control.dest_index;
    assign result_re = saturate(rounded_re, acc_control.weight);
    assign result_im = saturate(rounded_im, acc_control.weight);

endmodule
