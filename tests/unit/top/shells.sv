// Empty shells of the lane and the IFFT, for synthesizing the top's own logic.
(* blackbox *)
module arf_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [95:0]  in_data,
    output logic         out_valid,
    input  logic         out_ready,
    output logic [127:0] out_data,
    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [9:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,
    input  logic         cfg_solve_enable,
    input  logic [3:0]   cfg_forget_shift,
    input  logic [2:0]   cfg_load_shift,
    output logic         evt_fault,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);
endmodule

(* blackbox *)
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
endmodule
