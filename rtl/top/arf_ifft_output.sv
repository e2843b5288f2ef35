// DMA output register with one spare entry. Each sample carries its index
// n = (t mod 4) + 4*bitrev8(t div 4) for slot t of the range sample. The
// pipeline may start a step only while the two entries can take every sample
// already on its way, so a stall never loses one.
module arf_ifft_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        after_step,
    input  logic        in_valid,
    input  logic [31:0] in_data,
    output logic        room,
    output logic [31:0] dma_data,
    output logic [9:0]  dma_index,
    output logic        dma_last,
    output logic        dma_valid,
    input  logic        dma_ready
);

    logic [9:0]  slot;
    logic [9:0]  index;
    logic        push;
    logic        take;
    logic        advance;
    logic        spare_valid;
    logic [31:0] spare_data;
    logic [9:0]  spare_index;
    logic        spare_last;
    logic        spare_load;
    logic        head_clk;
    logic        spare_clk;

    assign push = after_step && in_valid;
    assign take = dma_valid && dma_ready;
    assign advance = take || !dma_valid;
    assign room = !dma_valid || (!spare_valid && !push);

    // digit-reversed index
    assign index[1:0] = slot[1:0];
    for (genvar i = 0; i < 8; i++) begin : g_reverse
        assign index[2+i] = slot[9-i];
    end

    // clock gates
    assign spare_load = push && !(advance && !spare_valid);

    // The head also clocks in reset, so the port clears on a clock edge even
    // when the asynchronous clear arrived before any edge of the reset.
    arf_clock_gate u_head_gate (
        .clk        (clk),
        .enable     (advance || !rst_n),
        .test_enable(test_mode),
        .gated_clk  (head_clk)
    );

    arf_clock_gate u_spare_gate (
        .clk        (clk),
        .enable     (spare_load),
        .test_enable(test_mode),
        .gated_clk  (spare_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 10'd0;
            spare_valid <= 1'b0;
        end else begin
            if (push) begin
                slot <= slot + 10'd1;
            end
            if (advance && spare_valid) begin
                spare_valid <= push;
            end else if (!advance && push) begin
                spare_valid <= 1'b1;
            end
        end
    end

    // head
    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            dma_valid <= 1'b0;
            dma_data <= '0;
            dma_index <= '0;
            dma_last <= 1'b0;
        end else if (spare_valid) begin
            dma_valid <= 1'b1;
            dma_data <= spare_data;
            dma_index <= spare_index;
            dma_last <= spare_last;
        end else begin
            dma_valid <= push;
            dma_data <= in_data;
            dma_index <= index;
            dma_last <= slot == 10'd1023;
        end
    end

    // spare
    always_ff @(posedge spare_clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_data <= '0;
            spare_index <= '0;
            spare_last <= 1'b0;
        end else begin
            spare_data <= in_data;
            spare_index <= index;
            spare_last <= slot == 10'd1023;
        end
    end

endmodule
