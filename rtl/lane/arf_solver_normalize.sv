// Covariance value scaled to Q22: sat32(value << shift) >>> 9.
module arf_solver_normalize (
    input  logic signed [31:0] value,
    input  logic        [4:0]  shift,
    output logic signed [23:0] result
);

    logic signed [62:0] shifted;
    logic               fits;

    assign shifted = 63'(value) <<< shift;
    assign fits = (shifted[62:31] == {32{shifted[31]}});

    always_comb begin
        if (fits) begin
            result = 24'($signed(shifted[31:9]));
        end else if (value[31]) begin
            result = -24'sd4194304;
        end else begin
            result = 24'sd4194303;
        end
    end

endmodule
