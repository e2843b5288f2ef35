// One radix-2 butterfly of the single-delay-feedback pipeline with a feedback
// delay of DEPTH words. The first half of each block is stored, the second half
// is combined with it, and the differences are stored and popped later, one per
// step. Fill and drain positions are kept apart, so a stage empties itself when
// its input stops and a new block can start while the old one drains.
module arf_ifft_sdf #(
    parameter int DEPTH = 512,
    parameter bit ROTATE = 1'b0,
    parameter bit MACRO = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        end_step,
    input  logic        after_step,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    output logic        out_valid,
    output logic [31:0] out_data,
    output logic [9:0]  out_twiddle,
    output logic        memory_write_enable,
    output logic [8:0]  memory_write_address,
    output logic [31:0] memory_write_data,
    output logic        memory_read_enable,
    output logic [8:0]  memory_read_address,
    input  logic [31:0] memory_read_data
);

    localparam int BITS = $clog2(DEPTH);

    function automatic logic signed [15:0] halve(input logic signed [16:0] sum);
        logic signed [17:0] rounded;
        rounded = (18'(sum) + 18'sd1) >>> 1;
        // only +32768 can come out of the rounding
        if (rounded > 18'sd32767) begin
            return 16'sd32767;
        end
        return rounded[15:0];
    endfunction

    logic [BITS+1:0]    fill;
    logic               draining;
    logic [BITS-1:0]    drain;
    logic [BITS+1:0]    emitted;
    logic               second_half;
    logic               butterfly;
    logic               store;
    logic               block_end;
    logic [BITS+1:0]    fill_next;
    logic               draining_next;
    logic [BITS-1:0]    drain_next;
    logic               step_butterfly;
    logic               step_store;
    logic               step_pop;
    logic               step_odd;
    logic [BITS-1:0]    step_address;
    logic [31:0]        step_data;
    logic [31:0]        stored;
    logic signed [15:0] stored_re;
    logic signed [15:0] stored_im;
    logic signed [15:0] operand_re;
    logic signed [15:0] operand_im;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic signed [16:0] difference_re;
    logic signed [16:0] difference_im;
    logic               rotate;
    logic               end_clk;

    // decisions for this step
    assign second_half = fill[BITS];
    assign butterfly = in_valid && second_half;
    assign store = in_valid && !second_half;
    assign block_end = butterfly && (fill[BITS-1:0] == {BITS{1'b1}});

    // positions after this step
    assign fill_next = fill + {{(BITS+1){1'b0}}, in_valid};
    assign draining_next = block_end || (draining && (drain != {BITS{1'b1}}));
    assign drain_next = drain + {{(BITS-1){1'b0}}, draining};

    // clock gate
    arf_clock_gate u_end_gate (
        .clk        (clk),
        .enable     (end_step),
        .test_enable(test_mode),
        .gated_clk  (end_clk)
    );

    always_ff @(posedge end_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill <= '0;
            draining <= 1'b0;
            drain <= '0;
            step_butterfly <= 1'b0;
            step_store <= 1'b0;
            step_pop <= 1'b0;
            step_odd <= 1'b0;
            step_address <= '0;
            step_data <= '0;
        end else begin
            fill <= fill_next;
            draining <= draining_next;
            drain <= drain_next;
            step_butterfly <= butterfly;
            step_store <= store;
            step_pop <= draining;
            step_odd <= fill[BITS+1];
            step_address <= fill[BITS-1:0];
            step_data <= in_data;
        end
    end

    // Read for the next step is issued now and repeated while the pipeline
    // holds. These flops drive the macro, so their reset acts on a clock edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            memory_read_enable <= 1'b0;
            memory_read_address <= '0;
        end else if (end_step) begin
            memory_read_enable <= draining_next || fill_next[BITS];
            memory_read_address <= 9'(draining_next ? drain_next : fill_next[BITS-1:0]);
        end
    end

    // read capture
    if (MACRO) begin : g_macro_read
        logic after_clk;
        logic [31:0] read_register;

        arf_clock_gate u_after_gate (
            .clk        (clk),
            .enable     (after_step),
            .test_enable(test_mode),
            .gated_clk  (after_clk)
        );

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_register <= '0;
            end else begin
                read_register <= memory_read_data;
            end
        end

        always_ff @(posedge after_clk or negedge rst_n) begin
            if (!rst_n) begin
                stored <= '0;
            end else begin
                stored <= read_register;
            end
        end
    end else begin : g_flop_read
        // A flop delay answers in the cycle of its address, so the word is taken
        // on the step's own edge, which is one cycle earlier than from a macro.
        always_ff @(posedge end_clk or negedge rst_n) begin
            if (!rst_n) begin
                stored <= '0;
            end else begin
                stored <= memory_read_data;
            end
        end
    end

    // butterfly, with the incoming point times j on odd blocks
    assign rotate = ROTATE && step_odd;
    assign stored_re = stored[15:0];
    assign stored_im = stored[31:16];
    assign operand_re = rotate ? step_data[31:16] : step_data[15:0];
    assign operand_im = rotate ? step_data[15:0] : step_data[31:16];
    assign sum_re = rotate ? stored_re - operand_re : stored_re + operand_re;
    assign difference_re = rotate ? stored_re + operand_re : stored_re - operand_re;
    assign sum_im = stored_im + operand_im;
    assign difference_im = stored_im - operand_im;

    always_ff @(posedge end_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= '0;
            emitted <= '0;
        end else begin
            out_valid <= step_butterfly || step_pop;
            out_data <= step_pop ? stored : {halve(sum_im), halve(sum_re)};
            emitted <= emitted + {{(BITS+1){1'b0}}, step_butterfly || step_pop};
        end
    end

    // Write one cycle after the step, never in the same cycle as a read of that address.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            memory_write_enable <= 1'b0;
            memory_write_address <= '0;
        end else begin
            memory_write_enable <= end_step && (step_butterfly || step_store);
            if (end_step) begin
                memory_write_address <= 9'(step_address);
            end
        end
    end

    always_ff @(posedge end_clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_write_data <= '0;
        end else begin
            memory_write_data <= step_store ? step_data : {halve(difference_im), halve(difference_re)};
        end
    end

    // The macro leaves a read and a write of one address in one cycle undefined.
    a_no_collision: assert property (@(posedge clk) disable iff (!rst_n)
        !(memory_write_enable && memory_read_enable && (memory_write_address == memory_read_address)))
        else $error("delay line read and write of one address in one cycle");

    // twiddle index of the point leaving next
    if (ROTATE && DEPTH > 4) begin : g_twiddle
        logic [BITS-3:0] column;
        logic [1:0]      row;
        logic [BITS:0]   product;

        assign column = emitted[BITS-1:2];
        assign row = {emitted[BITS], emitted[BITS+1]};
        assign product = column * row;

        always_ff @(posedge end_clk or negedge rst_n) begin
            if (!rst_n) begin
                out_twiddle <= '0;
            end else begin
                out_twiddle <= 10'(product) << (10 - BITS);
            end
        end
    end else begin : g_no_twiddle
        assign out_twiddle = 10'd0;
    end

endmodule
