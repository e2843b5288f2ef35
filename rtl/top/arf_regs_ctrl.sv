// aclk register file: ID, CTRL, FORGET, LOADING, IRQ_EN, STATUS and the interrupt.
module arf_regs_ctrl (
    input  logic        aclk,
    input  logic        rst_n,
    input  logic        write,
    input  logic [2:0]  write_index,
    input  logic [31:0] write_data,
    input  logic [2:0]  read_index,
    output logic [31:0] read_data,
    input  logic        clk_in_reset,
    input  logic [4:0]  irq_status,
    output logic [3:0]  solve_enable,
    output logic [3:0]  forget_shift,
    output logic [2:0]  load_shift,
    output logic        irq
);

    localparam logic [31:0] ID_VALUE = 32'hA4F0_0001;

    localparam logic [2:0] INDEX_ID = 3'd0;
    localparam logic [2:0] INDEX_CTRL = 3'd1;
    localparam logic [2:0] INDEX_FORGET = 3'd2;
    localparam logic [2:0] INDEX_LOADING = 3'd3;
    localparam logic [2:0] INDEX_IRQ_EN = 3'd4;
    localparam logic [2:0] INDEX_STATUS = 3'd6;

    logic [4:0] irq_enable;

    // These registers feed the clk domain directly, so they clear only on an
    // aclk edge and never change between two clk edges.
    always_ff @(posedge aclk) begin
        if (!rst_n) begin
            solve_enable <= 4'd0;
            forget_shift <= 4'd4;
            load_shift <= 3'd3;
            irq_enable <= 5'd0;
        end else if (write) begin
            case (write_index)
                INDEX_CTRL: solve_enable <= write_data[3:0];
                INDEX_FORGET: forget_shift <= write_data[3:0];
                INDEX_LOADING: load_shift <= write_data[2:0];
                INDEX_IRQ_EN: irq_enable <= write_data[4:0];
                default: ;
            endcase
        end
    end

    // read mux
    always_comb begin
        case (read_index)
            INDEX_ID: read_data = ID_VALUE;
            INDEX_CTRL: read_data = {28'd0, solve_enable};
            INDEX_FORGET: read_data = {28'd0, forget_shift};
            INDEX_LOADING: read_data = {29'd0, load_shift};
            INDEX_IRQ_EN: read_data = {27'd0, irq_enable};
            INDEX_STATUS: read_data = {31'd0, clk_in_reset};
            default: read_data = 32'd0;
        endcase
    end

    // interrupt
    always_ff @(posedge aclk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(irq_status & irq_enable);
        end
    end

endmodule
