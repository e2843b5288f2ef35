// Combiner. Two real multipliers form conj(w(s, c)) * x_c one part per cycle,
// the real part and then the imaginary part, so the sixteen complex products
// take 32 steps, exactly one slot. The steps run on their own counter from
// slot phase 3 and overrun into the next slot, so the combiner works on its
// own copy of the snapshot and carries its control down the pipeline.
module arf_combiner (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    input  logic         slot_active,
    input  logic [4:0]   slot_phase,
    input  logic [5:0]   slot_bin,
    input  logic         wgt_written,
    input  logic [95:0]  snapshot,

    output logic         read_request,
    output logic [8:0]   address,
    input  logic [63:0]  read_capture,

    output logic         result_done,
    output logic [127:0] result
);

    logic               copy_load;
    logic               copy_clk;
    logic [95:0]        samples;
    logic               solved;

    logic               stepping;
    logic [4:0]         step;
    logic [1:0]         channel;
    logic               imaginary;
    logic [31:0]        weight_high;
    logic [31:0]        weight;

    logic               datapath_clk;
    logic               datapath_enable;
    logic signed [15:0] weight_re;
    logic signed [15:0] weight_im;
    logic signed [11:0] sample_a;
    logic signed [11:0] sample_b;
    logic signed [27:0] product_a;
    logic signed [27:0] product_b;
    logic signed [28:0] term;
    logic signed [31:0] acc_re;
    logic signed [31:0] acc_im;
    logic [31:0]        rounded;

    // control tokens, one per pipeline stage
    logic [3:0]         token_valid;
    logic [2:0]         token_imaginary;
    logic [2:0]         token_first;
    logic [3:0]         token_last;
    logic [7:0]         token_subband;

    function automatic logic [15:0] round_saturate(input logic signed [31:0] value);
        logic signed [31:0] shifted;
        shifted = (value + 32'sd2048) >>> 12;
        if (shifted > 32'sd32767) begin
            return 16'h7fff;
        end else if (shifted < -32'sd32768) begin
            return 16'h8000;
        end
        return shifted[15:0];
    endfunction

    // weight word w is read on phase 1+4w, requested a cycle ahead
    assign read_request = slot_active && slot_phase[1:0] == 2'd0 && slot_phase <= 5'd28;
    assign address = {slot_bin, slot_phase[4:2]};

    // snapshot copy, held until phase 2 of the next slot
    assign copy_load = slot_active && slot_phase == 5'd2;

    arf_clock_gate u_copy_gate (
        .clk        (clk),
        .enable     (copy_load),
        .test_enable(test_mode),
        .gated_clk  (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        samples <= snapshot;
        solved <= wgt_written;
    end

    // step counter, step 0 on phase 3
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stepping <= 1'b0;
            step <= '0;
        end else if (copy_load) begin
            stepping <= 1'b1;
            step <= '0;
        end else if (stepping) begin
            step <= step + 5'd1;
            if (step == 5'd31) begin
                stepping <= 1'b0;
            end
        end
    end

    assign datapath_enable = stepping || token_valid != 4'd0;

    arf_clock_gate u_datapath_gate (
        .clk        (clk),
        .enable     (datapath_enable),
        .test_enable(test_mode),
        .gated_clk  (datapath_clk)
    );

    // operands: step 8s + 2c + part; an unsolved bin gets zero weights, so
    // its output rounds to exactly zero
    assign imaginary = step[0];
    assign channel = step[2:1];
    assign weight = step[1] ? weight_high : read_capture[31:0];

    always_ff @(posedge datapath_clk) begin
        if (step[1:0] == 2'd0) begin
            weight_high <= read_capture[63:32];
        end
        if (!imaginary) begin
            weight_re <= solved ? weight[15:0] : 16'd0;
            weight_im <= solved ? weight[31:16] : 16'd0;
        end
        sample_a <= imaginary ? samples[24 * channel + 12 +: 12] : samples[24 * channel +: 12];
        sample_b <= imaginary ? samples[24 * channel +: 12] : samples[24 * channel + 12 +: 12];
    end

    // products
    always_ff @(posedge datapath_clk) begin
        product_a <= weight_re * sample_a;
        product_b <= weight_im * sample_b;
    end

    // re = w.re x.re + w.im x.im, im = w.re x.im - w.im x.re
    always_ff @(posedge datapath_clk) begin
        term <= token_imaginary[1] ? 29'(product_a) - 29'(product_b) : 29'(product_a) + 29'(product_b);
    end

    // accumulate
    always_ff @(posedge datapath_clk) begin
        if (token_valid[2] && !token_imaginary[2]) begin
            acc_re <= token_first[2] ? 32'(term) : acc_re + 32'(term);
        end
        if (token_valid[2] && token_imaginary[2]) begin
            acc_im <= token_first[2] ? 32'(term) : acc_im + 32'(term);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid <= '0;
            token_imaginary <= '0;
            token_first <= '0;
            token_last <= '0;
            token_subband <= '0;
        end else begin
            token_valid <= {token_valid[2:0], stepping};
            token_imaginary <= {token_imaginary[1:0], imaginary};
            token_first <= {token_first[1:0], channel == 2'd0};
            token_last <= {token_last[2:0], stepping && channel == 2'd3 && imaginary};
            token_subband <= {token_subband[5:0], step[4:3]};
        end
    end

    // round and saturate once both parts of sub-band s are complete
    assign rounded = {round_saturate(acc_im), round_saturate(acc_re)};
    assign result_done = token_last[3] && token_subband[7:6] == 2'd3;

    for (genvar s = 0; s < 4; s++) begin : g_subband
        logic        subband_clk;
        logic [31:0] subband;

        arf_clock_gate u_subband_gate (
            .clk        (clk),
            .enable     (token_last[3] && token_subband[7:6] == 2'(s)),
            .test_enable(test_mode),
            .gated_clk  (subband_clk)
        );

        always_ff @(posedge subband_clk) begin
            subband <= rounded;
        end

        assign result[32 * s +: 32] = subband;
    end

endmodule
