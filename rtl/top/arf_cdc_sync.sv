// Two-flop synchronizer for a level that comes from the other clock domain.
module arf_cdc_sync (
    input  logic clk,
    input  logic level_in,
    output logic level_out
);

    logic stage1;

    // The stages have no reset, so the level is already valid in the first
    // cycle after this domain's own reset ends.
    always_ff @(posedge clk) begin
        stage1 <= level_in;
        level_out <= stage1;
    end

endmodule
