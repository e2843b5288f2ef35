// IRQ_STATUS: sticky event bits in the clk domain, cleared by writing 1.
module arf_regs_irq (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [4:0] event_pulse,
    input  logic       clear,
    input  logic [4:0] clear_mask,
    output logic [4:0] status
);

    logic [4:0] cleared;

    assign cleared = clear ? clear_mask : 5'd0;

    // The status is read from the aclk side, so it clears only on a clk edge.
    // An event in the cycle of the clearing write wins.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status <= 5'd0;
        end else begin
            status <= (status & ~cleared) | event_pulse;
        end
    end

endmodule
