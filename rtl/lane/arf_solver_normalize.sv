// Covariance value scaled to Q22, sat32(value << shift) >>> 9, one cycle after enable.
module arf_solver_normalize (
    input  logic               clk,
    input  logic               test_mode,
    input  logic               enable,
    input  logic signed [31:0] value,
    input  logic        [4:0]  shift,
    output logic signed [23:0] result
);

    // shift and range check
    logic signed [62:0] shifted;
    logic               fits;

    assign shifted = 63'(value) <<< shift;
    assign fits = (shifted[62:31] == {32{shifted[31]}});

    // saturation
    logic signed [23:0] saturated;

    always_comb begin
        if (fits) begin
            saturated = 24'($signed(shifted[31:9]));
        end else if (value[31]) begin
            saturated = -24'sd4194304;
        end else begin
            saturated = 24'sd4194303;
        end
    end

    // stage register
    // The result is registered here because the shift, the saturation and the
    // diagonal add that follows it do not fit one clock cycle together.
    logic stage_clk;

    arf_clock_gate u_stage_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(test_mode),
        .gated_clk  (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        result <= saturated;
    end

endmodule
