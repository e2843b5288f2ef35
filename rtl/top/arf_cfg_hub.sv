// Configuration hub at the lane pins. It starts a steering access on the
// addressed lane's cfg port and drops cfg_req in the cycle after cfg_ack, as
// the lane expects, then returns the read data. It also registers the control
// fields and the fault events on their way between the lanes and the north strip.
module arf_cfg_hub (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         steer_start,
    input  logic         steer_write,
    input  logic [1:0]   steer_lane,
    input  logic [9:0]   steer_addr,
    input  logic [31:0]  steer_wdata,
    output logic         steer_done,
    output logic [31:0]  steer_rdata,

    input  logic [3:0]   solve_enable,
    input  logic [3:0]   forget_shift,
    input  logic [2:0]   load_shift,
    input  logic         framing_error,
    output logic [4:0]   event_pulse,

    output logic [3:0]   cfg_req,
    output logic         cfg_write,
    output logic [9:0]   cfg_addr,
    output logic [31:0]  cfg_wdata,
    input  logic [3:0]   cfg_ack,
    input  logic [127:0] cfg_rdata,
    output logic [3:0]   cfg_solve_enable,
    output logic [3:0]   cfg_forget_shift,
    output logic [2:0]   cfg_load_shift,
    input  logic [3:0]   evt_fault
);

    logic [1:0] lane;
    logic [3:0] answered;

    assign answered = cfg_req & cfg_ack;

    // lane request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_req <= 4'd0;
            cfg_write <= 1'b0;
            cfg_addr <= 10'd0;
            cfg_wdata <= 32'd0;
            lane <= 2'd0;
        end else if (steer_start) begin
            cfg_req <= 4'b0001 << steer_lane;
            cfg_write <= steer_write;
            cfg_addr <= steer_addr;
            cfg_wdata <= steer_wdata;
            lane <= steer_lane;
        end else begin
            cfg_req <= cfg_req & ~cfg_ack;
        end
    end

    // answer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steer_done <= 1'b0;
            steer_rdata <= 32'd0;
        end else begin
            steer_done <= |answered;
            if (|answered) begin
                steer_rdata <= cfg_rdata[32 * lane +: 32];
            end
        end
    end

    // control fields and events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_solve_enable <= 4'd0;
            cfg_forget_shift <= 4'd4;
            cfg_load_shift <= 3'd3;
            event_pulse <= 5'd0;
        end else begin
            cfg_solve_enable <= solve_enable;
            cfg_forget_shift <= forget_shift;
            cfg_load_shift <= load_shift;
            event_pulse <= {framing_error, evt_fault};
        end
    end

    // lane request rules
    request_held : assert property (@(posedge clk) disable iff (!rst_n)
        !$past(|(cfg_req & ~cfg_ack)) || (cfg_req == $past(cfg_req) && cfg_addr == $past(cfg_addr) && cfg_wdata == $past(cfg_wdata) && cfg_write == $past(cfg_write)));
    request_dropped : assert property (@(posedge clk) disable iff (!rst_n)
        !$past(|answered) || cfg_req == 4'd0);
    one_request : assert property (@(posedge clk) disable iff (!rst_n)
        !steer_start || cfg_req == 4'd0);
    ack_requested : assert property (@(posedge clk) disable iff (!rst_n)
        (cfg_ack & ~cfg_req) == 4'd0);

endmodule
