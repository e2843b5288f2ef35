// Test stand-in for arf_lane: snapshot spacing, steering port and fault events.
module arf_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [95:0]  in_data,
    output logic         out_valid,
    input  logic         out_ready,
    output logic [127:0] out_data,
    input  logic         cfg_req,
    input  logic         cfg_write,
    input  logic [9:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,
    input  logic         cfg_solve_enable,
    input  logic [3:0]   cfg_forget_shift,
    input  logic [2:0]   cfg_load_shift,
    output logic         evt_fault,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Controls set by the testbench
    int unsigned extra_busy = 0;
    int unsigned random_busy = 0;
    int unsigned random_stall = 0;
    bit          pulse_ready = 0;
    int unsigned cfg_latency = 3;
    bit          fault_request = 0;

    // Observations read by the testbench
    int unsigned errors = 0;
    logic [95:0] received [$];
    longint      received_cycle [$];
    int unsigned cfg_accesses = 0;

    logic [31:0] steering [1024];
    logic        rst_sync_n;
    longint      cycle = 0;
    int unsigned busy = 0;
    int unsigned cfg_count = 0;
    logic        cfg_active = 0;
    logic        cfg_write_held;
    logic [9:0]  cfg_addr_held;
    logic [31:0] cfg_wdata_held;
    logic        ack_last = 0;

    arf_reset_sync u_reset (
        .clk      (clk),
        .rst_in_n (rst_n),
        .test_mode(test_mode),
        .rst_out_n(rst_sync_n)
    );

    assign out_valid = 1'b0;
    assign out_data = '0;
    assign scan_out = scan_in;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // snapshot input, taken at most once per 32 cycles
    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            in_ready <= 1'b0;
            busy <= 0;
        end else if (in_valid && in_ready) begin
            received.push_back(in_data);
            received_cycle.push_back(cycle);
            in_ready <= 1'b0;
            busy <= 30 + extra_busy + (random_busy != 0 ? $urandom_range(random_busy) : 0);
        end else if (busy != 0) begin
            busy <= busy - 1;
        end else if (in_ready && random_stall != 0 && $urandom_range(99) < random_stall) begin
            in_ready <= 1'b0;
            busy <= $urandom_range(4);
        end else begin
            in_ready <= pulse_ready ? !in_ready : 1'b1;
        end
    end

    // steering port with the request rules checked
    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            cfg_ack <= 1'b0;
            cfg_rdata <= 32'd0;
            cfg_active <= 1'b0;
            ack_last <= 1'b0;
        end else begin
            ack_last <= cfg_ack;
            cfg_ack <= 1'b0;
            if (ack_last && cfg_req) begin
                $display("ERROR %m: cfg_req still high in the cycle after cfg_ack");
                errors <= errors + 1;
            end
            if (cfg_active) begin
                if (!cfg_req || cfg_write != cfg_write_held || cfg_addr != cfg_addr_held || cfg_wdata != cfg_wdata_held) begin
                    $display("ERROR %m: cfg request changed before cfg_ack");
                    errors <= errors + 1;
                end
                if (cfg_count == 0) begin
                    cfg_ack <= 1'b1;
                    cfg_active <= 1'b0;
                    cfg_accesses <= cfg_accesses + 1;
                    if (cfg_write_held) begin
                        steering[cfg_addr_held] <= cfg_wdata_held;
                    end else begin
                        cfg_rdata <= steering[cfg_addr_held];
                    end
                end else begin
                    cfg_count <= cfg_count - 1;
                end
            end else if (cfg_req && !cfg_ack && !ack_last) begin
                cfg_active <= 1'b1;
                cfg_count <= cfg_latency;
                cfg_write_held <= cfg_write;
                cfg_addr_held <= cfg_addr;
                cfg_wdata_held <= cfg_wdata;
            end
        end
    end

    // fault event
    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            evt_fault <= 1'b0;
        end else begin
            evt_fault <= fault_request;
            if (fault_request) begin
                fault_request <= 0;
            end
        end
    end

endmodule
