// Inverse FFT of each range sample's 1,024-point spectrum, from the lanes to the DMA port.
// Lane results are granted in bin order into a two-entry input register, and a
// radix-4 stage with the linking twiddle feeds the four interleaved streams of a
// 256-point radix-2^2 single-delay-feedback pipeline at one point per two-cycle step.
// A step starts only when the output register can absorb it, so a DMA stall freezes every stage at once.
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

    logic phase;
    logic room;
    logic mid_step;
    logic end_step;
    logic after_step;

    // step sequencing
    assign mid_step = !phase && room;
    assign end_step = phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
            after_step <= 1'b0;
        end else begin
            phase <= mid_step;
            after_step <= end_step;
        end
    end

    // input register and radix-4 stage
    logic         head_valid;
    logic [127:0] head_data;
    logic         pop;
    logic         radix4_valid;
    logic [31:0]  radix4_data;
    logic [9:0]   radix4_twiddle;
    logic         link_valid;
    logic [31:0]  link_data;

    arf_ifft_collect u_collect (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .lane_out_valid(lane_out_valid),
        .lane_out_data (lane_out_data),
        .lane_out_ready(lane_out_ready),
        .pop           (pop),
        .head_valid    (head_valid),
        .head_data     (head_data)
    );

    arf_ifft_radix4 u_radix4 (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .mid_step   (mid_step),
        .end_step   (end_step),
        .head_valid (head_valid),
        .head_data  (head_data),
        .pop        (pop),
        .out_valid  (radix4_valid),
        .out_data   (radix4_data),
        .out_twiddle(radix4_twiddle)
    );

    arf_ifft_rotator u_rotate_link (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .mid_step  (mid_step),
        .end_step  (end_step),
        .in_valid  (radix4_valid),
        .in_data   (radix4_data),
        .in_twiddle(radix4_twiddle),
        .out_valid (link_valid),
        .out_data  (link_data)
    );

    // butterfly chain, feedback delays 512 down to 4 words
    localparam int STAGES = 8;

    logic        stage_in_valid [STAGES];
    logic [31:0] stage_in_data [STAGES];
    logic        stage_out_valid [STAGES];
    logic [31:0] stage_out_data [STAGES];
    logic [9:0]  stage_out_twiddle [STAGES];
    logic        write_enable [STAGES];
    logic [8:0]  write_address [STAGES];
    logic [31:0] write_data [STAGES];
    logic        read_enable [STAGES];
    logic [8:0]  read_address [STAGES];
    logic [31:0] read_data [STAGES];
    logic        rotated_valid [3];
    logic [31:0] rotated_data [3];

    assign stage_in_valid[0] = link_valid;
    assign stage_in_data[0] = link_data;

    for (genvar k = 0; k < STAGES; k++) begin : g_stage
        arf_ifft_sdf #(
            .DEPTH (512 >> k),
            .ROTATE(k % 2 == 1),
            .MACRO (k < 4)
        ) u_stage (
            .clk                 (clk),
            .rst_n               (rst_n),
            .test_mode           (test_mode),
            .end_step            (end_step),
            .after_step          (after_step),
            .in_valid            (stage_in_valid[k]),
            .in_data             (stage_in_data[k]),
            .out_valid           (stage_out_valid[k]),
            .out_data            (stage_out_data[k]),
            .out_twiddle         (stage_out_twiddle[k]),
            .memory_write_enable (write_enable[k]),
            .memory_write_address(write_address[k]),
            .memory_write_data   (write_data[k]),
            .memory_read_enable  (read_enable[k]),
            .memory_read_address (read_address[k]),
            .memory_read_data    (read_data[k])
        );
    end

    // Each radix-2^2 pair except the last ends in a twiddle multiply.
    for (genvar k = 0; k < 3; k++) begin : g_rotate
        arf_ifft_rotator u_rotate (
            .clk       (clk),
            .rst_n     (rst_n),
            .test_mode (test_mode),
            .mid_step  (mid_step),
            .end_step  (end_step),
            .in_valid  (stage_out_valid[2*k+1]),
            .in_data   (stage_out_data[2*k+1]),
            .in_twiddle(stage_out_twiddle[2*k+1]),
            .out_valid (rotated_valid[k]),
            .out_data  (rotated_data[k])
        );

        assign stage_in_valid[2*k+1] = stage_out_valid[2*k];
        assign stage_in_data[2*k+1] = stage_out_data[2*k];
        assign stage_in_valid[2*k+2] = rotated_valid[k];
        assign stage_in_data[2*k+2] = rotated_data[k];
    end

    assign stage_in_valid[7] = stage_out_valid[6];
    assign stage_in_data[7] = stage_out_data[6];

    // feedback delays
    arf_sram_tp512x32 u_delay512 (
        .clk          (clk),
        .write_enable (write_enable[0]),
        .write_address(write_address[0]),
        .write_data   (write_data[0]),
        .read_enable  (read_enable[0]),
        .read_address (read_address[0]),
        .read_data    (read_data[0])
    );

    arf_sram_tp512x32 u_delay256 (
        .clk          (clk),
        .write_enable (write_enable[1]),
        .write_address(write_address[1]),
        .write_data   (write_data[1]),
        .read_enable  (read_enable[1]),
        .read_address (read_address[1]),
        .read_data    (read_data[1])
    );

    arf_sram_tp512x32 u_delay128 (
        .clk          (clk),
        .write_enable (write_enable[2]),
        .write_address(write_address[2]),
        .write_data   (write_data[2]),
        .read_enable  (read_enable[2]),
        .read_address (read_address[2]),
        .read_data    (read_data[2])
    );

    arf_sram_tp512x32 u_delay64 (
        .clk          (clk),
        .write_enable (write_enable[3]),
        .write_address(write_address[3]),
        .write_data   (write_data[3]),
        .read_enable  (read_enable[3]),
        .read_address (read_address[3]),
        .read_data    (read_data[3])
    );

    arf_ifft_delay_flops #(
        .DEPTH(32)
    ) u_delay32 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .write_enable (write_enable[4]),
        .write_address(write_address[4]),
        .write_data   (write_data[4]),
        .read_address (read_address[4]),
        .read_data    (read_data[4])
    );

    arf_ifft_delay_flops #(
        .DEPTH(16)
    ) u_delay16 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .write_enable (write_enable[5]),
        .write_address(write_address[5]),
        .write_data   (write_data[5]),
        .read_address (read_address[5]),
        .read_data    (read_data[5])
    );

    arf_ifft_delay_flops #(
        .DEPTH(8)
    ) u_delay8 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .write_enable (write_enable[6]),
        .write_address(write_address[6]),
        .write_data   (write_data[6]),
        .read_address (read_address[6]),
        .read_data    (read_data[6])
    );

    arf_ifft_delay_flops #(
        .DEPTH(4)
    ) u_delay4 (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .write_enable (write_enable[7]),
        .write_address(write_address[7]),
        .write_data   (write_data[7]),
        .read_address (read_address[7]),
        .read_data    (read_data[7])
    );

    arf_ifft_output u_output (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .after_step(after_step),
        .in_valid  (stage_out_valid[7]),
        .in_data   (stage_out_data[7]),
        .room      (room),
        .dma_data  (dma_data),
        .dma_index (dma_index),
        .dma_last  (dma_last),
        .dma_valid (dma_valid),
        .dma_ready (dma_ready)
    );

endmodule
