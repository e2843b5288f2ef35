// Weight memory port: combiner reads first, solver writes in the free cycles.
module arf_lane_wgt_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        combiner_read,
    input  logic [8:0]  combiner_address,
    output logic [63:0] read_capture,

    input  logic        solver_write_req,
    input  logic [8:0]  solver_write_address,
    input  logic [63:0] solver_write_data,
    output logic        solver_write_grant,

    output logic        write_strobe,
    output logic [8:0]  write_address
);

    logic        macro_enable;
    logic        macro_write;
    logic [8:0]  macro_address;
    logic [63:0] macro_write_data;
    logic [63:0] macro_read_data;

    assign solver_write_grant = solver_write_req && !combiner_read;

    // macro inputs, cleared on an edge only
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            macro_enable <= 1'b0;
            macro_write <= 1'b0;
            macro_address <= '0;
            macro_write_data <= '0;
        end else begin
            macro_enable <= combiner_read || solver_write_grant;
            macro_write <= solver_write_grant;
            if (combiner_read) begin
                macro_address <= combiner_address;
            end else if (solver_write_grant) begin
                macro_address <= solver_write_address;
            end
            if (solver_write_grant) begin
                macro_write_data <= solver_write_data;
            end
        end
    end

    arf_sram_sp512x64 u_wgt_mem (
        .clk       (clk),
        .enable    (macro_enable),
        .write     (macro_write),
        .address   (macro_address),
        .write_data(macro_write_data),
        .write_mask({64{1'b1}}),
        .read_data (macro_read_data)
    );

    always_ff @(posedge clk) begin
        read_capture <= macro_read_data;
    end

    assign write_strobe = macro_enable && macro_write;
    assign write_address = macro_address;

endmodule
