// Covariance memory port: updater first, solver reads in the free cycles.
module arf_lane_cov_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        updater_read,
    input  logic        updater_write,
    input  logic [8:0]  updater_address,
    input  logic [63:0] updater_write_data,
    output logic [63:0] read_capture,

    input  logic        solver_read_req,
    input  logic [8:0]  solver_read_address,
    output logic        solver_read_grant,
    output logic        solver_read_valid
);

    logic        macro_enable;
    logic        macro_write;
    logic [8:0]  macro_address;
    logic [63:0] macro_write_data;
    logic [63:0] macro_read_data;
    logic [2:0]  solver_pending;

    assign solver_read_grant = solver_read_req && !updater_read && !updater_write;

    // macro inputs, cleared on an edge only
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            macro_enable <= 1'b0;
            macro_write <= 1'b0;
            macro_address <= '0;
            macro_write_data <= '0;
        end else begin
            macro_enable <= updater_read || updater_write || solver_read_grant;
            macro_write <= updater_write;
            if (updater_read || updater_write) begin
                macro_address <= updater_address;
            end else if (solver_read_grant) begin
                macro_address <= solver_read_address;
            end
            if (updater_write) begin
                macro_write_data <= updater_write_data;
            end
        end
    end

    arf_sram_sp512x64 u_cov_mem (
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

    // solver read return, three cycles after the grant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solver_pending <= '0;
        end else begin
            solver_pending <= {solver_pending[1:0], solver_read_grant};
        end
    end

    assign solver_read_valid = solver_pending[2];

endmodule
