// Snapshot dealer at the centre. Snapshots from the west wait in a small
// queue, and the head is shown to its lane on a shared data bus. The lane's
// in_ready is registered here, so a transfer is seen one cycle late and the
// snapshot stays shown for that extra cycle. The lane ignores it then, because
// its in_ready stays low for 31 cycles after it takes one.
module arf_snap_dealer #(
    parameter int SLOTS = 2
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        stage_valid,
    input  logic [95:0] stage_data,
    input  logic [1:0]  stage_lane,
    output logic        credit_return,

    output logic [3:0]  lane_valid,
    output logic [95:0] lane_data,
    input  logic [3:0]  lane_ready
);

    localparam int POINTER_BITS = SLOTS > 1 ? $clog2(SLOTS) : 1;

    logic [95:0]             queue_data [SLOTS];
    logic [1:0]              queue_lane [SLOTS];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   count;
    logic [3:0]              ready_seen;
    logic [1:0]              lane;
    logic                    shown;
    logic                    busy;
    logic                    taken;
    logic                    pop;

    assign busy = |lane_valid;
    assign taken = shown & ready_seen[lane];
    assign pop = (~busy | taken) & (count != 0);

    // queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < SLOTS; i++) begin
                queue_data[i] <= 96'd0;
                queue_lane[i] <= 2'd0;
            end
        end else if (stage_valid) begin
            queue_data[write_pointer] <= stage_data;
            queue_lane[write_pointer] <= stage_lane;
        end
    end

    // queue pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            count <= '0;
            credit_return <= 1'b0;
        end else begin
            if (stage_valid) begin
                write_pointer <= write_pointer == POINTER_BITS'(SLOTS - 1) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer == POINTER_BITS'(SLOTS - 1) ? '0 : read_pointer + 1'b1;
            end
            count <= count + stage_valid - pop;
            credit_return <= pop;
        end
    end

    // lane handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen <= 4'd0;
            lane_valid <= 4'd0;
            lane_data <= 96'd0;
            lane <= 2'd0;
            shown <= 1'b0;
        end else begin
            ready_seen <= lane_ready;
            shown <= busy & ~taken & ~pop;
            if (pop) begin
                lane_valid <= 4'b0001 << queue_lane[read_pointer];
                lane_data <= queue_data[read_pointer];
                lane <= queue_lane[read_pointer];
            end else if (taken) begin
                lane_valid <= 4'd0;
            end
        end
    end

    // handshake rules
    queue_not_full : assert property (@(posedge clk) disable iff (!rst_n)
        !stage_valid || count != (POINTER_BITS + 1)'(SLOTS));

    // A snapshot stays shown until a transfer, and for the cycle after it.
    valid_held : assert property (@(posedge clk) disable iff (!rst_n)
        !($past(|(lane_valid & ~lane_ready)) && !$past(|(lane_valid & lane_ready), 2)) || (lane_valid == $past(lane_valid) && lane_data == $past(lane_data)));
    one_lane : assert property (@(posedge clk) disable iff (!rst_n)
        (lane_valid & (lane_valid - 4'd1)) == 4'd0);

    // The snapshot shown for the extra cycle relies on in_ready falling at once.
    ready_falls : assert property (@(posedge clk) disable iff (!rst_n)
        !$past(|(lane_valid & lane_ready)) || (lane_ready & $past(lane_valid)) == 4'd0);

endmodule
