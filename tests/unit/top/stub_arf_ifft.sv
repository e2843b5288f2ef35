// Test stand-in for arf_ifft: takes no lane results and sends no samples.
module arf_ifft (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [3:0]   lane_out_valid,
    input  logic [511:0] lane_out_data,
    output logic [3:0]   lane_out_ready,
    output logic [31:0]  dma_data,
    output logic [9:0]   dma_index,
    output logic         dma_last,
    output logic         dma_valid,
    input  logic         dma_ready
);

    assign lane_out_ready = 4'd0;
    assign dma_data = 32'd0;
    assign dma_index = 10'd0;
    assign dma_last = 1'b0;
    assign dma_valid = 1'b0;

endmodule
