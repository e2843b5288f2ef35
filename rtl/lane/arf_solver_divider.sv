// Reciprocal floor(2^36 / divisor) or floor(2^34 / divisor), saturated to 2^23 - 1.
module arf_solver_divider (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    input  logic               clear,
    input  logic               start,
    input  logic               wide,
    input  logic signed [23:0] divisor,
    output logic               busy,
    output logic               finish,
    output logic        [22:0] quotient
);

    logic        [3:0]  count;
    logic        [22:0] divisor_held;
    logic        [22:0] remainder;
    logic        [23:0] digits;
    logic               saturate;
    logic               divisor_clk;
    logic               step_clk;

    logic        [22:0] step_divisor;
    logic        [22:0] step_remainder;
    logic        [25:0] partial;
    logic        [25:0] once;
    logic        [25:0] twice;
    logic        [25:0] thrice;
    logic        [25:0] diff_once;
    logic        [25:0] diff_twice;
    logic        [25:0] diff_thrice;
    logic        [1:0]  digit;
    logic        [22:0] next_remainder;

    // radix-4 restoring step
    // The dividend is a power of two, so the first partial remainder is a
    // constant and the load cycle already performs the first step.
    assign step_divisor = start ? divisor[22:0] : divisor_held;
    assign step_remainder = start ? (wide ? 23'd4096 : 23'd1024) : remainder;

    assign partial = {1'b0, step_remainder, 2'b00};
    assign once = {3'b000, step_divisor};
    assign twice = {2'b00, step_divisor, 1'b0};
    assign thrice = once + twice;
    assign diff_once = partial - once;
    assign diff_twice = partial - twice;
    assign diff_thrice = partial - thrice;

    always_comb begin
        if (!diff_thrice[25]) begin
            digit = 2'd3;
            next_remainder = diff_thrice[22:0];
        end else if (!diff_twice[25]) begin
            digit = 2'd2;
            next_remainder = diff_twice[22:0];
        end else if (!diff_once[25]) begin
            digit = 2'd1;
            next_remainder = diff_once[22:0];
        end else begin
            digit = 2'd0;
            next_remainder = partial[22:0];
        end
    end

    // iteration control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            finish <= 1'b0;
            count <= 4'd0;
        end else if (clear) begin
            busy <= 1'b0;
            finish <= 1'b0;
            count <= 4'd0;
        end else begin
            finish <= busy && (count == 4'd11);
            if (start) begin
                busy <= 1'b1;
                count <= 4'd1;
            end else if (busy) begin
                count <= count + 4'd1;
                if (count == 4'd11) begin
                    busy <= 1'b0;
                end
            end
        end
    end

    // datapath
    arf_clock_gate u_divisor_gate (
        .clk        (clk),
        .enable     (start),
        .test_enable(test_mode),
        .gated_clk  (divisor_clk)
    );

    arf_clock_gate u_step_gate (
        .clk        (clk),
        .enable     (start || busy),
        .test_enable(test_mode),
        .gated_clk  (step_clk)
    );

    always_ff @(posedge divisor_clk) begin
        divisor_held <= divisor[22:0];
        saturate <= wide ? (divisor <= 24'sd8192) : (divisor <= 24'sd2048);
    end

    always_ff @(posedge step_clk) begin
        remainder <= next_remainder;
        digits <= {digits[21:0], digit};
    end

    assign quotient = saturate ? 23'h7FFFFF : digits[22:0];

endmodule
