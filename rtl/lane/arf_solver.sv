// Lane solver: loads the covariance and steering words of one bin, factors the
// diagonally loaded covariance as L D L^H and solves the four sub-bands for
// their normalized minimum-variance weights. A fixed program runs on one
// complex multiply-accumulate unit and one radix-4 reciprocal divider, with a
// ready bit per register that holds an operand until its producer has written
// it. The weights are written only after every pivot and norm has been checked.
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

    import arf_solver_pkg::*;

    // One complex multiply-accumulate unit is built, and the fixed program is
    // scheduled for it. No schedule for a second unit exists, so elaboration
    // stops on any other count rather than build one unit under another name.
    // The initial block stops a simulator that takes elaboration tasks as
    // warnings (Verilator with -Wno-fatal) at time zero.
    if (SOLVER_CMACS != 1) begin : g_cmacs_supported
        $fatal(1, "arf_solver: SOLVER_CMACS = %0d is not built; only 1 is supported", SOLVER_CMACS);
        initial $fatal(1, "arf_solver: SOLVER_CMACS = %0d is not built; only 1 is supported", SOLVER_CMACS);
    end

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_LOAD,
        STATE_SOLVE
    } state_t;

    state_t            state;
    logic [5:0]        solve_bin;
    logic [2:0]        solve_shift;
    logic              clear;
    logic              abort;
    logic              loaded;
    logic              last_write;

    // register file
    logic signed [23:0] lower_re [6];
    logic signed [23:0] lower_im [6];
    logic signed [23:0] upper_re [6];
    logic signed [23:0] upper_im [6];
    logic signed [23:0] forward_re [16];
    logic signed [23:0] forward_im [16];
    logic signed [23:0] scaled_re [16];
    logic signed [23:0] scaled_im [16];
    logic signed [23:0] diagonal [4];
    logic signed [23:0] pivot [4];
    logic signed [23:0] norm [4];

    logic [5:0]         lower_ready;
    logic [5:0]         upper_ready;
    logic [15:0]        forward_ready;
    logic [15:0]        scaled_ready;
    logic [3:0]         pivot_ready;
    logic [3:0]         norm_ready;
    logic [3:0]         pivot_pending;
    logic [3:0]         norm_pending;

    // control
    assign busy = (state != STATE_IDLE);
    assign clear = start || abort;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            solve_bin <= 6'd0;
            solve_shift <= 3'd0;
            done <= 1'b0;
            fault <= 1'b0;
        end else begin
            done <= 1'b0;
            fault <= abort;
            if (start) begin
                state <= STATE_LOAD;
                solve_bin <= bin;
                solve_shift <= load_shift;
            end else if (abort) begin
                state <= STATE_IDLE;
            end else if (state == STATE_LOAD && loaded) begin
                state <= STATE_SOLVE;
            end else if (last_write) begin
                state <= STATE_IDLE;
                done <= 1'b1;
            end
        end
    end

    // covariance reads
    // Word 2 is requested two cycles after word 1 is granted, so that the
    // normalizing shift is known by the time the off-diagonal words return.
    logic [2:0] cov_request;
    logic       cov_gap;

    assign cov_rd_addr = {solve_bin, cov_request};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cov_rd_req <= 1'b0;
            cov_request <= 3'd0;
            cov_gap <= 1'b0;
        end else if (start) begin
            cov_rd_req <= 1'b1;
            cov_request <= 3'd0;
            cov_gap <= 1'b0;
        end else if (cov_rd_req && cov_rd_grant) begin
            cov_request <= cov_request + 3'd1;
            if (cov_request == 3'd1) begin
                cov_rd_req <= 1'b0;
                cov_gap <= 1'b1;
            end else if (cov_request == 3'd7) begin
                cov_rd_req <= 1'b0;
            end
        end else if (cov_gap) begin
            cov_rd_req <= 1'b1;
            cov_gap <= 1'b0;
        end
    end

    // covariance returns
    logic        [3:0]  cov_return;
    logic               cov_word_valid;
    logic               cov_word_clk;
    logic               low_pair_clk;
    logic               high_pair_clk;
    logic        [2:0]  cov_word_index;
    logic        [63:0] cov_word;
    logic signed [31:0] raw_diagonal [4];
    logic        [63:0] low_pair;
    logic        [63:0] high_pair;
    logic signed [31:0] peak;
    logic signed [31:0] peak_low;
    logic signed [31:0] peak_high;
    logic               peak_strobe;
    logic               shift_valid;
    logic        [4:0]  shift;
    logic               peak_bad;
    logic               delta_valid;
    logic signed [23:0] delta;
    logic        [1:0]  diagonal_pair;
    logic signed [31:0] first_value;
    logic signed [31:0] second_value;
    logic signed [23:0] first_scaled;
    logic signed [23:0] second_scaled;
    logic               off_diagonal;
    logic               diagonal_write;
    logic               normalize_enable;
    logic               upper_pending;
    logic        [2:0]  upper_slot;
    logic               diagonal_pending;
    logic        [1:0]  pending_pair;
    logic signed [62:0] peak_shifted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cov_return <= 4'd0;
            cov_word_valid <= 1'b0;
        end else if (start) begin
            cov_return <= 4'd0;
            cov_word_valid <= 1'b0;
        end else begin
            cov_word_valid <= cov_rd_valid && busy;
            if (cov_rd_valid && busy) begin
                cov_return <= cov_return + 4'd1;
            end
        end
    end

    arf_clock_gate u_cov_word_gate (
        .clk        (clk),
        .enable     (cov_rd_valid),
        .test_enable(test_mode),
        .gated_clk  (cov_word_clk)
    );

    always_ff @(posedge cov_word_clk) begin
        cov_word <= cov_rd_data;
        cov_word_index <= cov_return[2:0];
    end

    // peak of the diagonal
    assign peak_low = ($signed(cov_word[31:0]) > $signed(cov_word[63:32])) ? $signed(cov_word[31:0]) : $signed(cov_word[63:32]);
    assign peak_high = (raw_diagonal[0] > raw_diagonal[1]) ? raw_diagonal[0] : raw_diagonal[1];

    arf_clock_gate u_low_pair_gate (
        .clk        (clk),
        .enable     (cov_word_valid && cov_word_index == 3'd0),
        .test_enable(test_mode),
        .gated_clk  (low_pair_clk)
    );

    arf_clock_gate u_high_pair_gate (
        .clk        (clk),
        .enable     (cov_word_valid && cov_word_index == 3'd1),
        .test_enable(test_mode),
        .gated_clk  (high_pair_clk)
    );

    always_ff @(posedge low_pair_clk) begin
        low_pair <= cov_word;
    end

    always_ff @(posedge high_pair_clk) begin
        high_pair <= cov_word;
        peak <= (peak_low > peak_high) ? peak_low : peak_high;
    end

    assign raw_diagonal[0] = low_pair[31:0];
    assign raw_diagonal[1] = low_pair[63:32];
    assign raw_diagonal[2] = high_pair[31:0];
    assign raw_diagonal[3] = high_pair[63:32];

    // shift and loading
    function automatic logic [4:0] leading_zeros(input logic [31:0] value);
        for (int bit_index = 31; bit_index >= 0; bit_index--) begin
            if (value[bit_index]) begin
                return 5'(31 - bit_index);
            end
        end
        return 5'd31;
    endfunction

    assign peak_shifted = 63'(peak) <<< shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_strobe <= 1'b0;
            shift_valid <= 1'b0;
            delta_valid <= 1'b0;
            peak_bad <= 1'b0;
        end else if (start) begin
            peak_strobe <= 1'b0;
            shift_valid <= 1'b0;
            delta_valid <= 1'b0;
            peak_bad <= 1'b0;
        end else begin
            peak_strobe <= cov_word_valid && (cov_word_index == 3'd1);
            if (peak_strobe) begin
                shift_valid <= 1'b1;
                peak_bad <= (peak <= 32'sd0);
            end
            if (shift_valid) begin
                delta_valid <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (peak_strobe) begin
            shift <= leading_zeros(peak) - 5'd1;
        end
        if (shift_valid && !delta_valid) begin
            delta <= 24'(peak_shifted[31:9] >> solve_shift);
        end
    end

    // normalization
    // The off-diagonal words take the two normalizers as they return, and the
    // diagonal pairs use the cycles in between. Each normalizer registers its
    // result, and the destination controls are delayed by the same cycle.
    assign off_diagonal = cov_word_valid && (cov_word_index >= 3'd2);
    assign diagonal_write = delta_valid && (diagonal_pair != 2'd2) && !off_diagonal;
    assign normalize_enable = off_diagonal || diagonal_write;
    assign first_value = off_diagonal ? $signed(cov_word[31:0]) : raw_diagonal[{diagonal_pair[0], 1'b0}];
    assign second_value = off_diagonal ? $signed(cov_word[63:32]) : raw_diagonal[{diagonal_pair[0], 1'b1}];

    arf_solver_normalize u_normalize_first (
        .clk      (clk),
        .test_mode(test_mode),
        .enable   (normalize_enable),
        .value    (first_value),
        .shift    (shift),
        .result   (first_scaled)
    );

    arf_solver_normalize u_normalize_second (
        .clk      (clk),
        .test_mode(test_mode),
        .enable   (normalize_enable),
        .value    (second_value),
        .shift    (shift),
        .result   (second_scaled)
    );

    // destination controls
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_pending <= 1'b0;
            upper_slot <= 3'd0;
            diagonal_pending <= 1'b0;
            pending_pair <= 2'd0;
        end else if (start) begin
            upper_pending <= 1'b0;
            upper_slot <= 3'd0;
            diagonal_pending <= 1'b0;
            pending_pair <= 2'd0;
        end else begin
            upper_pending <= off_diagonal;
            upper_slot <= cov_word_index - 3'd2;
            diagonal_pending <= diagonal_write;
            pending_pair <= diagonal_pair;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diagonal_pair <= 2'd0;
        end else if (start) begin
            diagonal_pair <= 2'd0;
        end else if (diagonal_write) begin
            diagonal_pair <= diagonal_pair + 2'd1;
        end
    end

    // steering reads
    logic [2:0]  steer_request;
    logic [3:0]  steer_return;
    logic        steer_word_valid;
    logic        steer_word_clk;
    logic [2:0]  steer_word_index;
    logic [63:0] steer_word;

    assign steer_rd_addr = {solve_bin, steer_request};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steer_rd_req <= 1'b0;
            steer_request <= 3'd0;
            steer_return <= 4'd0;
            steer_word_valid <= 1'b0;
        end else if (start) begin
            steer_rd_req <= 1'b1;
            steer_request <= 3'd0;
            steer_return <= 4'd0;
            steer_word_valid <= 1'b0;
        end else begin
            if (steer_rd_req && steer_rd_grant) begin
                steer_request <= steer_request + 3'd1;
                if (steer_request == 3'd7) begin
                    steer_rd_req <= 1'b0;
                end
            end
            steer_word_valid <= steer_rd_valid && busy;
            if (steer_rd_valid && busy) begin
                steer_return <= steer_return + 4'd1;
            end
        end
    end

    arf_clock_gate u_steer_word_gate (
        .clk        (clk),
        .enable     (steer_rd_valid),
        .test_enable(test_mode),
        .gated_clk  (steer_word_clk)
    );

    always_ff @(posedge steer_word_clk) begin
        steer_word <= steer_rd_data;
        steer_word_index <= steer_return[2:0];
    end

    assign loaded = (diagonal_pair == 2'd2) && (cov_return == 4'd8) && !cov_word_valid
                 && !upper_pending && !diagonal_pending
                 && (steer_return == 4'd8) && !steer_word_valid;

    // term issue
    logic        issue;
    logic [1:0]  left_group;
    logic [3:0]  left_index;
    logic [1:0]  right_group;
    logic [3:0]  right_index;
    logic        half;
    logic        negate0;
    logic        negate1;
    logic        first;
    logic        last;
    logic        dot;
    logic        weight;
    logic [2:0]  init_group;
    logic [3:0]  init_index;
    logic [2:0]  dest_group;
    logic [3:0]  dest_index;

    arf_solver_sequencer u_sequencer (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear),
        .run          (state == STATE_SOLVE),
        .lower_ready  (lower_ready),
        .upper_ready  (upper_ready),
        .forward_ready(forward_ready),
        .scaled_ready (scaled_ready),
        .pivot_ready  (pivot_ready),
        .norm_ready   (norm_ready),
        .issue        (issue),
        .left_group   (left_group),
        .left_index   (left_index),
        .right_group  (right_group),
        .right_index  (right_index),
        .half         (half),
        .negate0      (negate0),
        .negate1      (negate1),
        .first        (first),
        .last         (last),
        .dot          (dot),
        .weight       (weight),
        .init_group   (init_group),
        .init_index   (init_index),
        .dest_group   (dest_group),
        .dest_index   (dest_index)
    );

    // operand select
    logic signed [23:0] left_re;
    logic signed [23:0] left_im;
    logic signed [23:0] right_re;
    logic signed [23:0] right_im;

    always_comb begin
        case (left_group)
            LEFT_LOWER: begin
                left_re = lower_re[left_index];
                left_im = lower_im[left_index];
            end
            LEFT_PIVOT: begin
                left_re = pivot[left_index[1:0]];
                left_im = 24'sd0;
            end
            LEFT_NORM: begin
                left_re = norm[left_index[1:0]];
                left_im = 24'sd0;
            end
            default: begin
                left_re = scaled_re[left_index];
                left_im = scaled_im[left_index];
            end
        endcase
        case (right_group)
            RIGHT_UPPER: begin
                right_re = upper_re[right_index];
                right_im = upper_im[right_index];
            end
            RIGHT_FORWARD: begin
                right_re = forward_re[right_index];
                right_im = forward_im[right_index];
            end
            default: begin
                right_re = scaled_re[right_index];
                right_im = scaled_im[right_index];
            end
        endcase
    end

    // multiply-accumulate
    logic        [2:0]  acc_init_group;
    logic        [3:0]  acc_init_index;
    logic signed [23:0] init_re;
    logic signed [23:0] init_im;
    logic               result_valid;
    logic               result_weight;
    logic        [2:0]  result_group;
    logic        [3:0]  result_index;
    logic signed [23:0] result_re;
    logic signed [23:0] result_im;

    arf_solver_cmac u_cmac (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .clear         (clear),
        .issue         (issue),
        .left0         (half ? left_im : left_re),
        .right0        (half ? right_im : right_re),
        .left1         ((half || dot) ? left_im : left_re),
        .right1        ((half && !dot) ? right_re : right_im),
        .negate0       (negate0),
        .negate1       (negate1),
        .first         (first),
        .last          (last),
        .dot           (dot),
        .weight        (weight),
        .init_group    (init_group),
        .init_index    (init_index),
        .dest_group    (dest_group),
        .dest_index    (dest_index),
        .acc_init_group(acc_init_group),
        .acc_init_index(acc_init_index),
        .init_re       (init_re),
        .init_im       (init_im),
        .result_valid  (result_valid),
        .result_weight (result_weight),
        .result_group  (result_group),
        .result_index  (result_index),
        .result_re     (result_re),
        .result_im     (result_im)
    );

    always_comb begin
        case (acc_init_group)
            INIT_DIAGONAL: begin
                init_re = diagonal[acc_init_index[1:0]];
                init_im = 24'sd0;
            end
            INIT_UPPER: begin
                init_re = upper_re[acc_init_index];
                init_im = upper_im[acc_init_index];
            end
            INIT_FORWARD: begin
                init_re = forward_re[acc_init_index];
                init_im = forward_im[acc_init_index];
            end
            INIT_SCALED: begin
                init_re = scaled_re[acc_init_index];
                init_im = scaled_im[acc_init_index];
            end
            default: begin
                init_re = 24'sd0;
                init_im = 24'sd0;
            end
        endcase
    end

    // reciprocals
    // Jobs run in program order: the four pivots, then the four norms. A
    // divisor that is not positive ends the solve before any weight is written.
    logic        [3:0]  job;
    logic               divider_start;
    logic               divider_busy;
    logic               divider_finish;
    logic        [22:0] quotient;
    logic signed [23:0] divisor;
    logic               divisor_pending;
    logic        [2:0]  finished_job;

    assign divisor = job[2] ? norm[job[1:0]] : pivot[job[1:0]];
    assign divisor_pending = job[2] ? norm_pending[job[1:0]] : pivot_pending[job[1:0]];
    assign divider_start = (state == STATE_SOLVE) && !job[3] && divisor_pending && !divider_busy;
    assign finished_job = job[2:0] - 3'd1;

    assign abort = !start && (((state == STATE_LOAD) && loaded && peak_bad)
                           || (divider_start && (divisor <= 24'sd0)));

    arf_solver_divider u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .clear    (clear),
        .start    (divider_start),
        .wide     (!job[2]),
        .divisor  (divisor),
        .busy     (divider_busy),
        .finish   (divider_finish),
        .quotient (quotient)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job <= 4'd0;
        end else if (clear) begin
            job <= 4'd0;
        end else if (divider_start) begin
            job <= job + 4'd1;
        end
    end

    // register writes
    // Every entry has its own clock gate, so an entry holds without a load
    // mux and only the entries that take a value see the clock.
    logic [15:0] forward_write;
    logic [15:0] scaled_write;
    logic [5:0]  lower_write;
    logic [5:0]  upper_write;
    logic [3:0]  pivot_write;
    logic [3:0]  norm_write;
    logic [3:0]  pivot_finish;
    logic [3:0]  norm_finish;

    always_comb begin
        lower_write = '0;
        upper_write = '0;
        forward_write = '0;
        scaled_write = '0;
        pivot_write = '0;
        norm_write = '0;
        pivot_finish = '0;
        norm_finish = '0;
        if (result_valid) begin
            case (result_group)
                DEST_LOWER:   lower_write[result_index] = 1'b1;
                DEST_UPPER:   upper_write[result_index] = 1'b1;
                DEST_FORWARD: forward_write[result_index] = 1'b1;
                DEST_SCALED:  scaled_write[result_index] = 1'b1;
                DEST_PIVOT:   pivot_write[result_index[1:0]] = 1'b1;
                default:      norm_write[result_index[1:0]] = 1'b1;
            endcase
        end
        if (divider_finish) begin
            if (finished_job[2]) begin
                norm_finish[finished_job[1:0]] = 1'b1;
            end else begin
                pivot_finish[finished_job[1:0]] = 1'b1;
            end
        end
    end

    // factor entries
    for (genvar slot = 0; slot < 6; slot++) begin : g_factor
        logic               lower_clk;
        logic               upper_clk;
        logic               upper_load;
        logic signed [23:0] lower_held_re;
        logic signed [23:0] lower_held_im;
        logic signed [23:0] upper_held_re;
        logic signed [23:0] upper_held_im;

        assign upper_load = upper_pending && (upper_slot == 3'(slot));

        arf_clock_gate u_lower_gate (
            .clk        (clk),
            .enable     (lower_write[slot]),
            .test_enable(test_mode),
            .gated_clk  (lower_clk)
        );

        arf_clock_gate u_upper_gate (
            .clk        (clk),
            .enable     (upper_load || upper_write[slot]),
            .test_enable(test_mode),
            .gated_clk  (upper_clk)
        );

        always_ff @(posedge lower_clk) begin
            lower_held_re <= result_re;
            lower_held_im <= result_im;
        end

        always_ff @(posedge upper_clk) begin
            upper_held_re <= upper_load ? first_scaled : result_re;
            upper_held_im <= upper_load ? -second_scaled : result_im;
        end

        assign lower_re[slot] = lower_held_re;
        assign lower_im[slot] = lower_held_im;
        assign upper_re[slot] = upper_held_re;
        assign upper_im[slot] = upper_held_im;
    end

    // sub-band entries
    for (genvar slot = 0; slot < 16; slot++) begin : g_band
        logic               forward_clk;
        logic               scaled_clk;
        logic               steer_load;
        logic signed [23:0] steer_re;
        logic signed [23:0] steer_im;
        logic signed [23:0] forward_held_re;
        logic signed [23:0] forward_held_im;
        logic signed [23:0] scaled_held_re;
        logic signed [23:0] scaled_held_im;

        assign steer_load = steer_word_valid && (steer_word_index == 3'(slot / 2));
        assign steer_re = 24'($signed(steer_word[32 * (slot % 2) +: 16])) <<< 3;
        assign steer_im = 24'($signed(steer_word[32 * (slot % 2) + 16 +: 16])) <<< 3;

        arf_clock_gate u_forward_gate (
            .clk        (clk),
            .enable     (steer_load || forward_write[slot]),
            .test_enable(test_mode),
            .gated_clk  (forward_clk)
        );

        arf_clock_gate u_scaled_gate (
            .clk        (clk),
            .enable     (scaled_write[slot]),
            .test_enable(test_mode),
            .gated_clk  (scaled_clk)
        );

        always_ff @(posedge forward_clk) begin
            forward_held_re <= steer_load ? steer_re : result_re;
            forward_held_im <= steer_load ? steer_im : result_im;
        end

        always_ff @(posedge scaled_clk) begin
            scaled_held_re <= result_re;
            scaled_held_im <= result_im;
        end

        assign forward_re[slot] = forward_held_re;
        assign forward_im[slot] = forward_held_im;
        assign scaled_re[slot] = scaled_held_re;
        assign scaled_im[slot] = scaled_held_im;
    end

    // diagonal, pivots and norms
    for (genvar slot = 0; slot < 4; slot++) begin : g_diagonal
        logic               diagonal_clk;
        logic               pivot_clk;
        logic               norm_clk;
        logic               diagonal_load;
        logic               pivot_load;
        logic signed [23:0] diagonal_value;
        logic signed [23:0] diagonal_held;
        logic signed [23:0] pivot_held;
        logic signed [23:0] norm_held;

        assign diagonal_load = diagonal_pending && (pending_pair[0] == 1'(slot / 2));
        assign pivot_load = (slot == 0) && diagonal_pending && (pending_pair == 2'd0);
        assign diagonal_value = ((slot % 2) == 0) ? first_scaled + delta : second_scaled + delta;

        arf_clock_gate u_diagonal_gate (
            .clk        (clk),
            .enable     (diagonal_load),
            .test_enable(test_mode),
            .gated_clk  (diagonal_clk)
        );

        arf_clock_gate u_pivot_gate (
            .clk        (clk),
            .enable     (pivot_load || pivot_write[slot] || pivot_finish[slot]),
            .test_enable(test_mode),
            .gated_clk  (pivot_clk)
        );

        arf_clock_gate u_norm_gate (
            .clk        (clk),
            .enable     (norm_write[slot] || norm_finish[slot]),
            .test_enable(test_mode),
            .gated_clk  (norm_clk)
        );

        always_ff @(posedge diagonal_clk) begin
            diagonal_held <= diagonal_value;
        end

        always_ff @(posedge pivot_clk) begin
            if (pivot_finish[slot]) begin
                pivot_held <= {1'b0, quotient};
            end else if (pivot_write[slot]) begin
                pivot_held <= result_re;
            end else begin
                pivot_held <= diagonal_value;
            end
        end

        always_ff @(posedge norm_clk) begin
            norm_held <= norm_finish[slot] ? {1'b0, quotient} : result_re;
        end

        assign diagonal[slot] = diagonal_held;
        assign pivot[slot] = pivot_held;
        assign norm[slot] = norm_held;
    end

    // ready bits
    logic [4:0] weights_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lower_ready <= '0;
            upper_ready <= '0;
            forward_ready <= '0;
            scaled_ready <= '0;
            pivot_ready <= '0;
            norm_ready <= '0;
            pivot_pending <= '0;
            norm_pending <= '0;
            weights_done <= 5'd0;
        end else if (clear) begin
            lower_ready <= '0;
            upper_ready <= '0;
            forward_ready <= '0;
            scaled_ready <= '0;
            pivot_ready <= '0;
            norm_ready <= '0;
            pivot_pending <= '0;
            norm_pending <= '0;
            weights_done <= 5'd0;
        end else begin
            if (upper_pending) begin
                upper_ready[upper_slot] <= 1'b1;
            end
            if (steer_word_valid) begin
                forward_ready[{steer_word_index, 1'b0}] <= 1'b1;
                forward_ready[{steer_word_index, 1'b1}] <= 1'b1;
            end
            if (diagonal_pending && pending_pair == 2'd0) begin
                pivot_pending[0] <= 1'b1;
            end

            if (issue && first) begin
                case (dest_group)
                    DEST_LOWER:   lower_ready[dest_index] <= 1'b0;
                    DEST_UPPER:   upper_ready[dest_index] <= 1'b0;
                    DEST_FORWARD: forward_ready[dest_index] <= 1'b0;
                    DEST_SCALED:  scaled_ready[dest_index] <= 1'b0;
                    default:      ;
                endcase
            end

            if (result_valid) begin
                case (result_group)
                    DEST_LOWER:   lower_ready[result_index] <= 1'b1;
                    DEST_UPPER:   upper_ready[result_index] <= 1'b1;
                    DEST_FORWARD: forward_ready[result_index] <= 1'b1;
                    DEST_SCALED:  scaled_ready[result_index] <= 1'b1;
                    DEST_PIVOT:   pivot_pending[result_index[1:0]] <= 1'b1;
                    default:      norm_pending[result_index[1:0]] <= 1'b1;
                endcase
            end

            if (result_valid && result_weight) begin
                weights_done <= weights_done + 5'd1;
            end

            if (divider_finish) begin
                if (finished_job[2]) begin
                    norm_ready[finished_job[1:0]] <= 1'b1;
                end else begin
                    pivot_ready[finished_job[1:0]] <= 1'b1;
                end
            end
        end
    end

    // weight writes
    logic [3:0]  write_word;
    logic        word_ready;
    logic        next_ready;
    logic [3:0]  word_channel;

    assign word_ready = job[3] && (weights_done >= {write_word, 1'b0} + 5'd2);
    assign next_ready = job[3] && (weights_done >= {write_word, 1'b0} + 5'd4);
    assign last_write = wgt_wr_req && wgt_wr_grant && (write_word == 4'd7);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wgt_wr_req <= 1'b0;
            write_word <= 4'd0;
        end else if (clear) begin
            wgt_wr_req <= 1'b0;
            write_word <= 4'd0;
        end else if (wgt_wr_req && wgt_wr_grant) begin
            write_word <= write_word + 4'd1;
            wgt_wr_req <= (write_word != 4'd7) && next_ready;
        end else if (!wgt_wr_req && state == STATE_SOLVE && !write_word[3]) begin
            wgt_wr_req <= word_ready;
        end
    end

    assign word_channel = {write_word[2:0], 1'b0};
    assign wgt_wr_addr = {solve_bin, write_word[2:0]};
    assign wgt_wr_data = {forward_im[word_channel + 4'd1][15:0], forward_re[word_channel + 4'd1][15:0],
                          forward_im[word_channel][15:0], forward_re[word_channel][15:0]};

    // solve bound
    // The check takes busy to rise with the first covariance request, and the
    // next solve to start at least 256 cycles after this one, as the lane
    // schedules them.
    solve_bound: assert property (@(posedge clk) disable iff (!rst_n)
        $past(busy, 256) && !$past(busy, 257) |-> !busy || $rose(busy))
        else $error("arf_solver: solve exceeded 256 cycles from its first covariance read");

    no_start_while_busy: assert property (@(posedge clk) disable iff (!rst_n)
        start |-> !busy)
        else $error("arf_solver: start while busy");

    shift_before_off_diagonal: assert property (@(posedge clk) disable iff (!rst_n)
        off_diagonal |-> shift_valid)
        else $error("arf_solver: off-diagonal word before the normalizing shift");

endmodule
