// Radix-4 stage over the four sub-band points of a bin. The first half-step
// takes a bin from the input register and forms t0 to t3, and each of the
// next four steps emits one A_p with its linking twiddle index (b*p) mod 1024.
module arf_ifft_radix4 (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         mid_step,
    input  logic         end_step,
    input  logic         head_valid,
    input  logic [127:0] head_data,
    output logic         pop,
    output logic         out_valid,
    output logic [31:0]  out_data,
    output logic [9:0]   out_twiddle
);

    function automatic logic signed [15:0] halve(input logic signed [16:0] sum);
        logic signed [17:0] rounded;
        rounded = (18'(sum) + 18'sd1) >>> 1;
        // only +32768 can come out of the rounding
        if (rounded > 18'sd32767) begin
            return 16'sd32767;
        end
        return rounded[15:0];
    endfunction

    logic               active;
    logic [1:0]         point;
    logic [7:0]         bin;
    logic [7:0]         bin_current;
    logic signed [15:0] x_re [4];
    logic signed [15:0] x_im [4];
    logic signed [15:0] t_re [4];
    logic signed [15:0] t_im [4];
    logic signed [15:0] left_re;
    logic signed [15:0] left_im;
    logic signed [15:0] right_re;
    logic signed [15:0] right_im;
    logic               subtract_re;
    logic               subtract_im;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic [9:0]         twiddle;
    logic               pop_clk;
    logic               end_clk;

    assign pop = mid_step && !active && head_valid;

    // sub-band points
    for (genvar s = 0; s < 4; s++) begin : g_input
        assign x_re[s] = head_data[32*s +: 16];
        assign x_im[s] = head_data[32*s+16 +: 16];
    end

    // clock gates
    arf_clock_gate u_pop_gate (
        .clk        (clk),
        .enable     (pop),
        .test_enable(test_mode),
        .gated_clk  (pop_clk)
    );

    arf_clock_gate u_end_gate (
        .clk        (clk),
        .enable     (end_step),
        .test_enable(test_mode),
        .gated_clk  (end_clk)
    );

    // first butterflies
    always_ff @(posedge pop_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                t_re[i] <= '0;
                t_im[i] <= '0;
            end
        end else begin
            t_re[0] <= halve(17'(x_re[0]) + 17'(x_re[2]));
            t_im[0] <= halve(17'(x_im[0]) + 17'(x_im[2]));
            t_re[1] <= halve(17'(x_re[0]) - 17'(x_re[2]));
            t_im[1] <= halve(17'(x_im[0]) - 17'(x_im[2]));
            t_re[2] <= halve(17'(x_re[1]) + 17'(x_re[3]));
            t_im[2] <= halve(17'(x_im[1]) + 17'(x_im[3]));
            t_re[3] <= halve(17'(x_re[1]) - 17'(x_re[3]));
            t_im[3] <= halve(17'(x_im[1]) - 17'(x_im[3]));
        end
    end

    // second butterfly operands for A_p
    assign left_re = point[0] ? t_re[1] : t_re[0];
    assign left_im = point[0] ? t_im[1] : t_im[0];
    assign right_re = point[0] ? t_im[3] : t_re[2];
    assign right_im = point[0] ? t_re[3] : t_im[2];
    assign subtract_re = (point == 2'd1) || (point == 2'd2);
    assign subtract_im = point[1];
    assign sum_re = subtract_re ? left_re - right_re : left_re + right_re;
    assign sum_im = subtract_im ? left_im - right_im : left_im + right_im;

    // linking twiddle
    always_comb begin
        case (point)
            2'd0: twiddle = 10'd0;
            2'd1: twiddle = {2'b00, bin_current};
            2'd2: twiddle = {1'b0, bin_current, 1'b0};
            default: twiddle = {2'b00, bin_current} + {1'b0, bin_current, 1'b0};
        endcase
    end

    // bin sequencing and output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            point <= 2'd0;
            bin <= 8'd0;
            bin_current <= 8'd0;
        end else begin
            if (pop) begin
                active <= 1'b1;
                point <= 2'd0;
                bin <= bin + 8'd1;
                bin_current <= bin;
            end
            if (end_step && active) begin
                point <= point + 2'd1;
            end
            if (end_step && active && (point == 2'd3)) begin
                active <= 1'b0;
            end
        end
    end

    always_ff @(posedge end_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= '0;
            out_twiddle <= '0;
        end else begin
            out_valid <= active;
            out_data <= {halve(sum_im), halve(sum_re)};
            out_twiddle <= twiddle;
        end
    end

endmodule
