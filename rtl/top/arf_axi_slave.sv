// AXI4-Lite slave on aclk. It takes one access at a time, a write ahead of a
// pending read, and decodes it on the word address. aclk registers answer in
// the cycle after the handshake. IRQ_STATUS and STEER accesses go to the clk
// domain by a level request that is held until the level acknowledge.
module arf_axi_slave (
    input  logic        aclk,
    input  logic        rst_n,

    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [15:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        reg_write,
    output logic [2:0]  reg_index,
    output logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata,

    input  logic        clk_in_reset,
    output logic        cross_req,
    output logic        cross_write,
    output logic        cross_steer,
    output logic [1:0]  cross_lane,
    output logic [9:0]  cross_addr,
    output logic [31:0] cross_wdata,
    input  logic        cross_ack,
    input  logic [31:0] cross_rdata
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    typedef enum logic [1:0] {
        IDLE,
        HANDSHAKE,
        CROSS,
        RESPOND
    } state_t;

    state_t      state;
    logic        take_write;
    logic        take_read;
    logic [13:0] access_word;
    logic        is_low_page;
    logic        is_irq_status;
    logic        is_steer;
    logic        is_local;
    logic        finish;
    logic [1:0]  finish_resp;
    logic [31:0] finish_data;

    // arbitration
    assign take_write = s_axi_awvalid & s_axi_wvalid;
    assign take_read = s_axi_arvalid & ~s_axi_awvalid & ~s_axi_wvalid;

    // decode
    assign is_low_page = access_word[13:3] == 11'd0;
    assign is_irq_status = is_low_page & (access_word[2:0] == 3'd5);
    assign is_local = is_low_page & (access_word[2:0] != 3'd5) & (access_word[2:0] != 3'd7);
    assign is_steer = access_word[13:12] == 2'b01;

    assign reg_write = (state == HANDSHAKE) & cross_write & is_local;
    assign reg_index = access_word[2:0];
    assign reg_wdata = cross_wdata;

    assign cross_steer = access_word[12];
    assign cross_lane = access_word[11:10];
    assign cross_addr = access_word[9:0];

    // completion and response
    always_comb begin
        finish = 1'b0;
        finish_resp = RESP_OKAY;
        finish_data = 32'd0;
        if (state == HANDSHAKE) begin
            if (is_local) begin
                finish = 1'b1;
                finish_data = reg_rdata;
            end else if (!is_irq_status && !is_steer) begin
                finish = 1'b1;
                finish_resp = RESP_DECERR;
            end else if (clk_in_reset) begin
                finish = 1'b1;
                finish_resp = RESP_SLVERR;
            end
        end else if (state == CROSS) begin
            if (clk_in_reset) begin
                finish = 1'b1;
                finish_resp = RESP_SLVERR;
            end else if (cross_req && cross_ack) begin
                finish = 1'b1;
                finish_data = cross_rdata;
            end
        end
    end

    // channel control
    always_ff @(posedge aclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= RESP_OKAY;
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= RESP_OKAY;
            s_axi_rdata <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (take_write) begin
                        s_axi_awready <= 1'b1;
                        s_axi_wready <= 1'b1;
                        state <= HANDSHAKE;
                    end else if (take_read) begin
                        s_axi_arready <= 1'b1;
                        state <= HANDSHAKE;
                    end
                end

                HANDSHAKE: begin
                    s_axi_awready <= 1'b0;
                    s_axi_wready <= 1'b0;
                    s_axi_arready <= 1'b0;
                    if (finish) begin
                        state <= RESPOND;
                    end else begin
                        state <= CROSS;
                    end
                end

                CROSS: begin
                    if (finish) begin
                        state <= RESPOND;
                    end
                end

                RESPOND: begin
                    if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
                        s_axi_bvalid <= 1'b0;
                        s_axi_rvalid <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase

            if (finish && cross_write) begin
                s_axi_bvalid <= 1'b1;
                s_axi_bresp <= finish_resp;
            end

            if (finish && !cross_write) begin
                s_axi_rvalid <= 1'b1;
                s_axi_rresp <= finish_resp;
                s_axi_rdata <= finish_data;
            end
        end
    end

    // Everything that the clk side samples clears only on an aclk edge, so an
    // aresetn assertion cannot change it between two clk edges.
    always_ff @(posedge aclk) begin
        if (!rst_n) begin
            cross_req <= 1'b0;
            cross_write <= 1'b0;
            access_word <= 14'd0;
            cross_wdata <= 32'd0;
        end else begin
            if (state == IDLE && take_write) begin
                cross_write <= 1'b1;
                access_word <= s_axi_awaddr[15:2];
                cross_wdata <= s_axi_wdata;
            end else if (state == IDLE && take_read) begin
                cross_write <= 1'b0;
                access_word <= s_axi_araddr[15:2];
            end

            if (state == CROSS && finish) begin
                cross_req <= 1'b0;
            end else if (state == CROSS && !cross_req && !cross_ack) begin
                cross_req <= 1'b1;
            end
        end
    end

    // handshake rules
    request_held : assert property (@(posedge aclk) disable iff (!rst_n)
        !$past(cross_req && !cross_ack && !clk_in_reset) || cross_req);
    request_stable : assert property (@(posedge aclk) disable iff (!rst_n)
        !($past(cross_req) && cross_req) || (access_word == $past(access_word) && cross_wdata == $past(cross_wdata) && cross_write == $past(cross_write)));
    bvalid_held : assert property (@(posedge aclk) disable iff (!rst_n)
        !$past(s_axi_bvalid && !s_axi_bready) || s_axi_bvalid);
    rvalid_held : assert property (@(posedge aclk) disable iff (!rst_n)
        !$past(s_axi_rvalid && !s_axi_rready) || s_axi_rvalid);

endmodule
