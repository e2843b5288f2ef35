// Steering memory port: solver reads first, configuration accesses in the
// free cycles. A configuration access writes or reads one 32-bit half of a
// word through the bit mask and answers with a one-cycle acknowledge when its
// read data is in the output register, four cycles after it takes the port.
module arf_lane_steer_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        solver_read_req,
    input  logic [8:0]  solver_read_address,
    output logic        solver_read_grant,
    output logic        solver_read_valid,
    output logic [63:0] read_capture,

    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [9:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata
);

    logic        macro_enable;
    logic        macro_write;
    logic [8:0]  macro_address;
    logic [63:0] macro_write_data;
    logic [63:0] macro_write_mask;
    logic [63:0] macro_read_data;
    logic [2:0]  solver_pending;
    logic        cfg_start;
    logic        cfg_active;
    logic        cfg_acked;
    logic [2:0]  cfg_pending;

    assign solver_read_grant = solver_read_req;
    assign cfg_start = cfg_req && !cfg_active && !solver_read_req;

    // macro inputs, cleared on an edge only
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            macro_enable <= 1'b0;
            macro_write <= 1'b0;
            macro_address <= '0;
            macro_write_data <= '0;
            macro_write_mask <= '0;
        end else begin
            macro_enable <= solver_read_grant || cfg_start;
            macro_write <= cfg_start && cfg_write;
            if (solver_read_grant) begin
                macro_address <= solver_read_address;
            end else if (cfg_start) begin
                macro_address <= cfg_addr[9:1];
                macro_write_data <= {cfg_wdata, cfg_wdata};
                macro_write_mask <= {{32{cfg_addr[0]}}, {32{!cfg_addr[0]}}};
            end
        end
    end

    arf_sram_sp512x64 u_steer_mem (
        .clk       (clk),
        .enable    (macro_enable),
        .write     (macro_write),
        .address   (macro_address),
        .write_data(macro_write_data),
        .write_mask(macro_write_mask),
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

    // The requester sees the acknowledge a cycle late and our copy of its
    // request falls a cycle after that, so we stay busy until it has fallen.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_active <= 1'b0;
            cfg_acked <= 1'b0;
            cfg_pending <= '0;
            cfg_ack <= 1'b0;
            cfg_rdata <= '0;
        end else begin
            cfg_pending <= {cfg_pending[1:0], cfg_start};
            cfg_ack <= cfg_pending[2];

            if (cfg_start) begin
                cfg_active <= 1'b1;
            end else if (cfg_acked && !cfg_req) begin
                cfg_active <= 1'b0;
            end

            if (cfg_ack) begin
                cfg_acked <= 1'b1;
            end else if (!cfg_active) begin
                cfg_acked <= 1'b0;
            end

            if (cfg_pending[2]) begin
                cfg_rdata <= cfg_addr[0] ? read_capture[63:32] : read_capture[31:0];
            end
        end
    end

endmodule
