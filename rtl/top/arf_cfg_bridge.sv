// clk side of the register crossing. It takes the level request from the aclk
// slave, then reads or clears IRQ_STATUS at once or runs a steering access
// through the configuration hub. The level acknowledge is held until the
// request falls. An access whose request falls early is finished at the lane
// but not acknowledged.
module arf_cfg_bridge (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        aclk_in_reset,

    input  logic        cross_req,
    input  logic        cross_write,
    input  logic        cross_steer,
    input  logic [31:0] cross_wdata,
    output logic        cross_ack,
    output logic [31:0] cross_rdata,

    input  logic [4:0]  irq_status,
    output logic        irq_clear,
    output logic [4:0]  irq_clear_mask,

    output logic        steer_start,
    input  logic        steer_done,
    input  logic [31:0] steer_rdata
);

    typedef enum logic [1:0] {
        IDLE,
        STEER,
        ACKNOWLEDGE
    } state_t;

    state_t state;
    logic   request;
    logic   take_status;
    logic   dropped;
    logic   drop_now;
    logic   answer;

    assign request = cross_req & ~aclk_in_reset;
    assign take_status = (state == IDLE) & request & ~cross_steer;
    assign drop_now = ~request;
    assign answer = (state == STEER) & steer_done & ~dropped & ~drop_now;

    assign irq_clear = take_status & cross_write;
    assign irq_clear_mask = cross_wdata[4:0];

    // sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            steer_start <= 1'b0;
            dropped <= 1'b0;
        end else begin
            steer_start <= 1'b0;
            case (state)
                IDLE: begin
                    dropped <= 1'b0;
                    if (take_status) begin
                        state <= ACKNOWLEDGE;
                    end else if (request) begin
                        steer_start <= 1'b1;
                        state <= STEER;
                    end
                end

                STEER: begin
                    if (drop_now) begin
                        dropped <= 1'b1;
                    end
                    if (answer) begin
                        state <= ACKNOWLEDGE;
                    end else if (steer_done) begin
                        state <= IDLE;
                    end
                end

                ACKNOWLEDGE: begin
                    if (drop_now) begin
                        state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // The aclk side samples the acknowledge and read data directly, so they
    // clear only on a clk edge.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cross_ack <= 1'b0;
            cross_rdata <= 32'd0;
        end else begin
            if (take_status) begin
                cross_ack <= 1'b1;
                cross_rdata <= {27'd0, irq_status};
            end else if (answer) begin
                cross_ack <= 1'b1;
                cross_rdata <= steer_rdata;
            end else if (state == ACKNOWLEDGE && drop_now) begin
                cross_ack <= 1'b0;
            end
        end
    end

    // handshake rules
    acknowledge_held : assert property (@(posedge clk) disable iff (!rst_n)
        !$past(cross_ack && cross_req && !aclk_in_reset) || cross_ack);
    acknowledge_answers : assert property (@(posedge clk) disable iff (!rst_n)
        !(cross_ack && !$past(cross_ack)) || $past(cross_req));

endmodule
