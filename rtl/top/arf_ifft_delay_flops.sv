// Short feedback delay in flops, one clock gate per word, with the macro's ports.
module arf_ifft_delay_flops #(
    parameter int DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [31:0] write_data,
    input  logic [8:0]  read_address,
    output logic [31:0] read_data
);

    localparam int BITS = $clog2(DEPTH);

    logic [31:0] words [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_word
        logic        word_clk;
        logic [31:0] value;

        arf_clock_gate u_gate (
            .clk        (clk),
            .enable     (write_enable && (write_address[BITS-1:0] == BITS'(i))),
            .test_enable(test_mode),
            .gated_clk  (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= write_data;
            end
        end

        assign words[i] = value;
    end

    assign read_data = words[read_address[BITS-1:0]];

endmodule
