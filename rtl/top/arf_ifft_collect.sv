// Lane grant and the IFFT input register. The lane that owns the next bin
// gets out_ready only while one of the two entries is free for its result, so
// a loaded lane result is always taken on the first edge that it is valid.
// The second entry is the spare that keeps accepting while the pipeline is frozen.
module arf_ifft_collect (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic [3:0]   lane_out_valid,
    input  logic [511:0] lane_out_data,
    output logic [3:0]   lane_out_ready,
    input  logic         pop,
    output logic         head_valid,
    output logic [127:0] head_data
);

    logic [1:0]   lane;
    logic [1:0]   count;
    logic         write_slot;
    logic         read_slot;
    logic [127:0] slot_data [2];
    logic [3:0]   lane_transfer;
    logic         transfer;
    logic [1:0]   count_next;
    logic [1:0]   lane_next;

    // handshake and occupancy
    assign lane_transfer = lane_out_valid & lane_out_ready;
    assign transfer = |lane_transfer;
    assign lane_next = lane + {1'b0, transfer};
    assign count_next = count + {1'b0, transfer} - {1'b0, pop};

    // grant
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane <= 2'd0;
            count <= 2'd0;
            lane_out_ready <= 4'b0000;
        end else begin
            lane <= lane_next;
            count <= count_next;
            if ((|lane_out_ready) && !transfer) begin
                lane_out_ready <= lane_out_ready;
            end else if (count_next != 2'd2) begin
                lane_out_ready <= 4'b0001 << lane_next;
            end else begin
                lane_out_ready <= 4'b0000;
            end
        end
    end

    // entries
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            if (transfer) begin
                write_slot <= !write_slot;
            end
            if (pop) begin
                read_slot <= !read_slot;
            end
        end
    end

    for (genvar e = 0; e < 2; e++) begin : g_slot
        logic         slot_clk;
        logic [127:0] value;

        arf_clock_gate u_gate (
            .clk        (clk),
            .enable     (transfer && (write_slot == 1'(e))),
            .test_enable(test_mode),
            .gated_clk  (slot_clk)
        );

        always_ff @(posedge slot_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= lane_out_data[128*lane +: 128];
            end
        end

        assign slot_data[e] = value;
    end

    assign head_valid = count != 2'd0;
    assign head_data = slot_data[read_slot];

    // A lane result must reach an entry at most 3 cycles after the lane loads
    // it, which is when out_valid rises or stays high after a transfer.
    for (genvar l = 0; l < 4; l++) begin : g_bound
        a_capture_bound: assert property (@(posedge clk) disable iff (!rst_n)
            !($past(lane_out_valid[l], 2) && (!$past(lane_out_valid[l], 3) || $past(lane_transfer[l], 3)))
            || lane_transfer[l] || $past(lane_transfer[l]) || $past(lane_transfer[l], 2))
            else $error("lane %0d result was not captured within 3 cycles", l);
    end

endmodule
