// Twiddle multiply on two shared 16x16 multipliers. The real-part products are
// formed in the second cycle of a step and the imaginary-part products in the
// first cycle of the next one, and one adder sums, rounds and saturates each pair
// a cycle later, so a point leaves two steps after it arrives. The multipliers
// take their operands straight from flops, and the twiddle pair swaps between the two products.
module arf_ifft_rotator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        mid_step,
    input  logic        end_step,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    input  logic [9:0]  in_twiddle,
    output logic        out_valid,
    output logic [31:0] out_data
);

    logic signed [15:0] rom_cosine;
    logic signed [15:0] rom_sine;
    logic               mid_clk;
    logic               end_clk;
    logic               step_clk;
    logic               held_valid;
    logic signed [15:0] left_a;
    logic signed [15:0] right_a;
    logic signed [15:0] left_b;
    logic signed [15:0] right_b;
    logic signed [31:0] product_a;
    logic signed [31:0] product_b;
    logic signed [15:0] real_part;
    logic signed [32:0] sum;
    logic signed [18:0] rounded;
    logic signed [15:0] scaled;

    arf_ifft_twiddle_rom u_rom (
        .index (in_twiddle),
        .cosine(rom_cosine),
        .sine  (rom_sine)
    );

    // clock gates
    arf_clock_gate u_mid_gate (
        .clk        (clk),
        .enable     (mid_step),
        .test_enable(test_mode),
        .gated_clk  (mid_clk)
    );

    arf_clock_gate u_end_gate (
        .clk        (clk),
        .enable     (end_step),
        .test_enable(test_mode),
        .gated_clk  (end_clk)
    );

    arf_clock_gate u_step_gate (
        .clk        (clk),
        .enable     (mid_step || end_step),
        .test_enable(test_mode),
        .gated_clk  (step_clk)
    );

    // operands and products
    always_ff @(posedge mid_clk or negedge rst_n) begin
        if (!rst_n) begin
            left_a <= '0;
            left_b <= '0;
        end else begin
            left_a <= in_data[15:0];
            left_b <= in_data[31:16];
        end
    end

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            right_a <= '0;
            right_b <= '0;
            product_a <= '0;
            product_b <= '0;
        end else begin
            if (mid_step) begin
                right_a <= rom_cosine;
                right_b <= rom_sine;
            end else begin
                right_a <= right_b;
                right_b <= right_a;
            end
            product_a <= left_a * right_a;
            product_b <= left_b * right_b;
        end
    end

    // shared sum, real part in the first cycle and imaginary part in the second
    assign sum = end_step ? 33'(product_a) + 33'(product_b) : 33'(product_a) - 33'(product_b);
    assign rounded = 19'((sum + 33'sd8192) >>> 14);

    always_comb begin
        if (rounded > 19'sd32767) begin
            scaled = 16'sd32767;
        end else if (rounded < -19'sd32768) begin
            scaled = -16'sd32768;
        end else begin
            scaled = rounded[15:0];
        end
    end

    always_ff @(posedge mid_clk or negedge rst_n) begin
        if (!rst_n) begin
            real_part <= '0;
        end else begin
            real_part <= scaled;
        end
    end

    always_ff @(posedge end_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            out_valid <= 1'b0;
            out_data <= '0;
        end else begin
            held_valid <= in_valid;
            out_valid <= held_valid;
            out_data <= {scaled, real_part};
        end
    end

endmodule
