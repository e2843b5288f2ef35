// Test sequences of tb_arf_top.

task automatic test_regs();
    logic [31:0] model [7];
    logic [31:0] mask [7];
    logic [15:0] unmapped [$] = '{16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h0FFC, 16'h1000,
                                  16'h2000, 16'h3FFC, 16'h8000, 16'hC000, 16'hFFFC};

    // reset values
    read_expect(ADDR_ID, 32'hA4F0_0001, OKAY);
    read_expect(ADDR_CTRL, 32'd0, OKAY);
    read_expect(ADDR_FORGET, 32'd4, OKAY);
    read_expect(ADDR_LOADING, 32'd3, OKAY);
    read_expect(ADDR_IRQ_EN, 32'd0, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'd0, OKAY);
    read_expect(ADDR_STATUS, 32'd0, OKAY);
    check(dut.cfg_solve_enable == 4'd0 && dut.cfg_forget_shift == 4'd4 && dut.cfg_load_shift == 3'd3, "lane controls after reset");

    // unused bits read 0
    write_expect(ADDR_CTRL, 32'hFFFF_FFF5, OKAY);
    write_expect(ADDR_FORGET, 32'hFFFF_FFF9, OKAY);
    write_expect(ADDR_LOADING, 32'hFFFF_FFFE, OKAY);
    write_expect(ADDR_IRQ_EN, 32'hFFFF_FFF3, OKAY);
    read_expect(ADDR_CTRL, 32'h5, OKAY);
    read_expect(ADDR_FORGET, 32'h9, OKAY);
    read_expect(ADDR_LOADING, 32'h6, OKAY);
    read_expect(ADDR_IRQ_EN, 32'h13, OKAY);
    clk_cycles(2);
    check(dut.cfg_solve_enable == 4'h5 && dut.cfg_forget_shift == 4'h9 && dut.cfg_load_shift == 3'h6, "lane controls follow the registers");
    check(dut.u_lane0.cfg_solve_enable && !dut.u_lane1.cfg_solve_enable && dut.u_lane2.cfg_solve_enable && !dut.u_lane3.cfg_solve_enable, "solver enables reach their lanes");

    // read-only registers
    write_expect(ADDR_ID, 32'h0, OKAY);
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDR_ID, 32'hA4F0_0001, OKAY);
    read_expect(ADDR_STATUS, 32'd0, OKAY);

    // byte offsets are ignored
    read_expect(16'h0006, 32'h5, OKAY);
    write_expect(16'h000B, 32'h2, OKAY);
    read_expect(ADDR_FORGET, 32'h2, OKAY);

    // unmapped addresses
    foreach (unmapped[i]) begin
        write_expect(unmapped[i], 32'hFFFF_FFFF, DECERR);
        read_expect(unmapped[i], 32'd0, DECERR);
    end
    read_expect(ADDR_CTRL, 32'h5, OKAY);
    read_expect(ADDR_FORGET, 32'h2, OKAY);
    read_expect(ADDR_LOADING, 32'h6, OKAY);
    read_expect(ADDR_IRQ_EN, 32'h13, OKAY);
    check(lane_accesses(0) + lane_accesses(1) + lane_accesses(2) + lane_accesses(3) == 0, "no steering access for unmapped addresses");

    // random traffic against a model
    model = '{32'hA4F0_0001, 32'h5, 32'h2, 32'h6, 32'h13, 32'h0, 32'h0};
    mask = '{32'h0, 32'hF, 32'hF, 32'h7, 32'h1F, 32'h0, 32'h0};
    for (int i = 0; i < 200; i++) begin
        int index = $urandom_range(6);
        logic [15:0] address = 16'(4 * index);
        if (index == 5) continue;
        if ($urandom_range(1)) begin
            logic [31:0] value = $urandom;
            write_expect(address, value, OKAY);
            if (mask[index] != 0) model[index] = value & mask[index];
        end else begin
            read_expect(address, model[index], OKAY);
        end
    end
endtask

task automatic test_priority();
    longint write_done;
    longint read_done;
    logic [31:0] data;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    bit write_ok;
    bit read_ok;

    // aclk register
    fork
        begin
            axi_write(ADDR_CTRL, 32'hA, write_resp, write_ok);
            write_done = cycle;
        end
        begin
            axi_read(ADDR_CTRL, data, read_resp, read_ok);
            read_done = cycle;
        end
    join
    check(write_ok && read_ok && write_resp == OKAY && read_resp == OKAY, "both accesses answered");
    check(data == 32'hA, $sformatf("read taken after the write returned 0x%0h", data));
    check(write_done <= read_done, "write answered first");

    // steering word
    write_expect(steer_address(2, 100, 1), 32'h1111_1111, OKAY);
    fork
        begin
            axi_write(steer_address(2, 100, 1), 32'h2222_2222, write_resp, write_ok);
            write_done = cycle;
        end
        begin
            axi_read(steer_address(2, 100, 1), data, read_resp, read_ok);
            read_done = cycle;
        end
    join
    check(write_ok && read_ok && write_resp == OKAY && read_resp == OKAY, "both steering accesses answered");
    check(data == 32'h2222_2222, $sformatf("steering read taken after the write returned 0x%0h", data));
    check(write_done <= read_done, "steering write answered first");
endtask

task automatic test_steer();
    logic [31:0] values [4][16];
    int words [16] = '{0, 1, 2, 3, 7, 8, 63, 64, 100, 255, 256, 300, 401, 509, 510, 511};
    int latencies [4] = '{0, 1, 3, 12};

    for (int pass = 0; pass < 4; pass++) begin
        dut.u_lane0.cfg_latency = latencies[pass];
        dut.u_lane1.cfg_latency = latencies[(pass + 1) % 4];
        dut.u_lane2.cfg_latency = latencies[(pass + 2) % 4];
        dut.u_lane3.cfg_latency = latencies[(pass + 3) % 4];
        for (int l = 0; l < 4; l++) begin
            for (int i = 0; i < 16; i++) begin
                int unsigned accesses_before [4];
                for (int k = 0; k < 4; k++) accesses_before[k] = lane_accesses(k);
                values[l][i] = $urandom;
                write_expect(steer_address(l, words[i], i % 2), values[l][i], OKAY);
                clk_cycles(1);
                check(steer_stored(l, words[i], i % 2) == values[l][i], $sformatf("lane %0d word %0d half %0d not written", l, words[i], i % 2));
                for (int k = 0; k < 4; k++) begin
                    check(lane_accesses(k) == accesses_before[k] + (k == l ? 1 : 0), $sformatf("steering write to lane %0d reached lane %0d", l, k));
                end
            end
        end
        for (int i = 0; i < 16; i++) begin
            for (int l = 0; l < 4; l++) begin
                read_expect(steer_address(l, words[i], i % 2), values[l][i], OKAY);
                read_expect(ADDR_ID, 32'hA4F0_0001, OKAY);
            end
        end
    end
endtask

task automatic test_irq();
    logic [1:0] resp;
    bit done;
    bit coincided;

    read_expect(ADDR_IRQ_STATUS, 32'd0, OKAY);
    raise_fault(2);
    clk_cycles(4);
    read_expect(ADDR_IRQ_STATUS, 32'h4, OKAY);
    check(!irq, "irq stays low while disabled");
    write_expect(ADDR_IRQ_EN, 32'h4, OKAY);
    clk_cycles(4);
    check(irq, "irq follows an enabled status bit");
    write_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h4, OKAY);
    write_expect(ADDR_IRQ_STATUS, 32'h4, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
    clk_cycles(4);
    check(!irq, "irq falls after the clear");

    // each source
    for (int l = 0; l < 4; l++) begin
        raise_fault(l);
        clk_cycles(4);
        read_expect(ADDR_IRQ_STATUS, 32'(1 << l), OKAY);
        write_expect(ADDR_IRQ_EN, 32'(1 << l), OKAY);
        clk_cycles(4);
        check(irq, $sformatf("irq for lane %0d", l));
        write_expect(ADDR_IRQ_EN, 32'(~(1 << l)), OKAY);
        clk_cycles(4);
        check(!irq, $sformatf("irq masked for lane %0d", l));
        write_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, OKAY);
    end
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);

    // framing error
    write_expect(ADDR_IRQ_EN, 32'h10, OKAY);
    source_queue.push_back({1'b1, snapshot(0, 0)});
    for (int b = 1; b < 12; b++) source_queue.push_back({b == 6, snapshot(0, b)});
    wait_source_idle();
    read_expect(ADDR_IRQ_STATUS, 32'h10, OKAY);
    check(irq, "irq on a framing error");
    write_expect(ADDR_IRQ_STATUS, 32'h10, OKAY);
    read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);

    // an event in the cycle of the clearing write wins
    for (int same = 0; same < 2; same++) begin
        raise_fault(1);
        clk_cycles(4);
        read_expect(ADDR_IRQ_STATUS, 32'h2, OKAY);
        coincided = 0;
        fork
            axi_write(ADDR_IRQ_STATUS, 32'h2, resp, done);
            begin
                // The fault is raised so that it reaches IRQ_STATUS in the
                // cycle where the clk side takes the clearing write.
                @(negedge clk iff dut.u_axi_slave.state == 2'd2);
                if (same) dut.u_lane1.fault_request = 1;
                else dut.u_lane3.fault_request = 1;
                repeat (6) begin
                    @(negedge clk);
                    if (dut.irq_clear && dut.event_pulse != 0) coincided = 1;
                end
            end
        join
        check(coincided, "fault event in the cycle of the clear");
        check(done && resp == OKAY, "clearing write answered");
        read_expect(ADDR_IRQ_STATUS, same ? 32'h2 : 32'h8, OKAY);
        write_expect(ADDR_IRQ_STATUS, 32'h1F, OKAY);
    end

    // a read returns the status when the clk side takes it
    raise_fault(0);
    raise_fault(3);
    clk_cycles(4);
    read_expect(ADDR_IRQ_STATUS, 32'h9, OKAY);
endtask

task automatic test_snap();
    longint first_cycle;
    longint last_cycle;
    int sent;

    // snapshots ahead of the first snap_first are dropped
    for (int i = 0; i < 5; i++) source_queue.push_back({1'b0, snapshot(99, 200 + i)});
    queue_range_samples(0, 1, -1);
    queue_range_samples(1, 1, 37);
    queue_range_samples(2, 2, -1);
    wait_source_idle();
    check_lanes("full rate");
    check(source_waits == 0, $sformatf("the source waited %0d cycles at full rate", source_waits));
    check(expected_framing_errors == 1, "framing model");
    read_expect(ADDR_IRQ_STATUS, 32'h10, OKAY);

    // steady spacing of each lane
    begin
        longint when [$] = dut.u_lane1.received_cycle;
        for (int i = 1; i < when.size(); i++) begin
            if (when[i] - when[i-1] != 32) begin
                check(0, $sformatf("lane 1 snapshots %0d and %0d are %0d cycles apart", i - 1, i, when[i] - when[i-1]));
                break;
            end
        end
        first_cycle = dut.u_lane0.received_cycle[0];
        last_cycle = dut.u_lane3.received_cycle[$];
        sent = dut.u_lane0.received.size() + dut.u_lane1.received.size() + dut.u_lane2.received.size() + dut.u_lane3.received.size();
        check(last_cycle - first_cycle == 8 * (sent - 1), $sformatf("%0d snapshots dealt in %0d cycles", sent, last_cycle - first_cycle));
        $display("dealt %0d snapshots in %0d cycles", sent, last_cycle - first_cycle);
    end
endtask

task automatic test_snap_stall();
    // lanes slower than the source
    set_lane_busy(0, 40);
    source_gap = 1;
    queue_range_samples(0, 2, -1);
    wait_source_idle();
    check_lanes("random lane stalls");
    check(source_waits > 0, "back-pressure reached snap_ready");

    // back to full rate after the stall
    clear_lanes();
    set_lane_busy(0, 0);
    source_gap = 8;
    source_waits = 0;
    queue_range_samples(2, 1, -1);
    wait_source_idle();
    check_lanes("full rate after stalls");
    check(source_waits == 0, $sformatf("the source waited %0d cycles after the stalls", source_waits));

    // one slow lane
    clear_lanes();
    dut.u_lane2.extra_busy = 9;
    queue_range_samples(3, 1, -1);
    wait_source_idle();
    check_lanes("one slow lane");

    // lanes that lower in_ready without taking a snapshot
    clear_lanes();
    dut.u_lane2.extra_busy = 0;
    dut.u_lane0.random_stall = 20;
    dut.u_lane1.random_stall = 20;
    dut.u_lane2.random_stall = 20;
    dut.u_lane3.random_stall = 20;
    source_gap = 2;
    queue_range_samples(4, 1, -1);
    wait_source_idle();
    source_gap = 13;
    queue_range_samples(5, 1, -1);
    wait_source_idle();
    check_lanes("lanes stalling while idle");

    // in_ready high only every other cycle while a lane waits
    clear_lanes();
    dut.u_lane0.random_stall = 0;
    dut.u_lane1.random_stall = 0;
    dut.u_lane2.random_stall = 0;
    dut.u_lane3.random_stall = 0;
    dut.u_lane0.pulse_ready = 1;
    dut.u_lane1.pulse_ready = 1;
    dut.u_lane2.pulse_ready = 1;
    dut.u_lane3.pulse_ready = 1;
    source_gap = 8;
    source_waits = 0;
    queue_range_samples(6, 2, -1);
    wait_source_idle();
    check_lanes("pulsed in_ready");
    check(source_waits == 0, $sformatf("the source waited %0d cycles with pulsed in_ready", source_waits));
endtask

// rst_n during a steering access, in each cycle of the crossing
task automatic test_reset_clk();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;

    // accesses while rst_n is held
    write_expect(ADDR_CTRL, 32'h9, OKAY);
    write_expect(steer_address(1, 5, 0), 32'h1234_5678, OKAY);
    @(negedge clk);
    #1.3 rst_n = 0;
    clk_cycles(2);
    check(!snap_ready, "snap_ready low in reset");
    read_expect(ADDR_STATUS, 32'h1, OKAY);
    read_expect(steer_address(1, 5, 0), 32'h0, SLVERR);
    write_expect(steer_address(1, 5, 0), 32'h0, SLVERR);
    read_expect(ADDR_IRQ_STATUS, 32'h0, SLVERR);
    read_expect(ADDR_CTRL, 32'h9, OKAY);
    clk_cycles(16);
    rst_n = 1;
    wait_clk_domain_ready();
    read_expect(steer_address(1, 5, 0), 32'h1234_5678, OKAY);

    for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < 40; offset++) begin
            int lane = offset % 4;
            int word = 3 * offset + write;
            logic [31:0] old_value = $urandom;
            logic [31:0] new_value = $urandom;
            bit late;
            write_expect(steer_address(lane, word, 1), old_value, OKAY);
            write_expect(ADDR_CTRL, 32'(offset % 16), OKAY);
            raise_fault(lane);
            clk_cycles(3);
            dut.u_lane0.cfg_latency = 1 + offset % 5;
            dut.u_lane1.cfg_latency = 1 + offset % 5;
            dut.u_lane2.cfg_latency = 1 + offset % 5;
            dut.u_lane3.cfg_latency = 1 + offset % 5;
            done = 0;
            fork
                begin
                    if (write) axi_write(steer_address(lane, word, 1), new_value, resp, done);
                    else axi_read(steer_address(lane, word, 1), data, resp, done);
                end
                begin
                    @(negedge aclk);
                    clk_cycles(offset);
                    #1.3;
                    late = dut.cross_ack || s_axi_bvalid || s_axi_rvalid || done;
                    rst_n = 0;
                    for (int i = 0; i < 16; i++) begin
                        hold_cycles(1);
                        check(!snap_ready, $sformatf("offset %0d: snap_ready low in reset cycle %0d", offset, i));
                    end
                    #0.7 rst_n = 1;
                end
            join
            check(done, $sformatf("offset %0d: access not answered", offset));
            if (!late) begin
                check(resp == SLVERR, $sformatf("offset %0d write %0d: response %0d, expected SLVERR", offset, write, resp));
            end else begin
                check(resp == OKAY || resp == SLVERR, $sformatf("offset %0d: response %0d", offset, resp));
            end
            if (!write && resp == OKAY) check(data == old_value, $sformatf("offset %0d: read 0x%08h", offset, data));
            wait_clk_domain_ready();
            axi_read(steer_address(lane, word, 1), data, resp, done);
            check(done && resp == OKAY, $sformatf("offset %0d: first steering read after reset", offset));
            if (write) check(data == old_value || data == new_value, $sformatf("offset %0d: word 0x%08h after the write", offset, data));
            else check(data == old_value, $sformatf("offset %0d: word 0x%08h changed by a read", offset, data));
            read_expect(ADDR_CTRL, 32'(offset % 16), OKAY);
            read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
        end
    end

    // rst_n in mid-traffic: the dealer starts again at the next snap_first
    queue_range_samples(0, 2, -1);
    clk_cycles(3000);
    #1.3 rst_n = 0;
    clk_cycles(16);
    source_queue.delete();
    clk_cycles(10);
    #0.7 rst_n = 1;
    clk_cycles(4);
    clear_lanes();
    model_reset();
    for (int i = 0; i < 7; i++) source_queue.push_back({1'b0, snapshot(50, 100 + i)});
    queue_range_samples(51, 2, -1);
    wait_source_idle();
    check_lanes("after rst_n");
endtask

// aresetn during a steering access, in each cycle of the crossing
task automatic test_reset_aclk();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;

    // snapshots flow throughout
    queue_range_samples(0, 14, -1);

    for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < 40; offset++) begin
            int lane = offset % 4;
            int word = 3 * offset + write;
            int other = 200 + offset;
            logic [31:0] old_value = $urandom;
            logic [31:0] new_value = $urandom;
            logic [31:0] other_value = $urandom;
            int unsigned accesses_before;
            write_expect(steer_address(lane, word, 0), old_value, OKAY);
            write_expect(steer_address(lane, other, 0), other_value, OKAY);
            write_expect(ADDR_CTRL, 32'hF, OKAY);
            write_expect(ADDR_FORGET, 32'h1, OKAY);
            write_expect(ADDR_LOADING, 32'h0, OKAY);
            write_expect(ADDR_IRQ_EN, 32'h1F, OKAY);
            raise_fault(lane);
            dut.u_lane0.cfg_latency = 1 + offset % 7;
            dut.u_lane1.cfg_latency = 1 + offset % 7;
            dut.u_lane2.cfg_latency = 1 + offset % 7;
            dut.u_lane3.cfg_latency = 1 + offset % 7;
            accesses_before = lane_accesses(lane);
            fork
                begin
                    if (write) axi_write(steer_address(lane, word, 0), new_value, resp, done);
                    else axi_read(steer_address(lane, word, 0), data, resp, done);
                end
                begin
                    @(negedge aclk);
                    clk_cycles(offset);
                    #1.3;
                    aresetn = 0;
                    abort = 1;
                    for (int i = 0; i < 16; i++) begin
                        hold_cycles(1);
                        if (i >= 2) check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid, "AXI quiet in reset");
                    end
                    #0.7 aresetn = 1;
                end
            join
            abort = 0;
            s_axi_bready = 0;
            s_axi_rready = 0;

            // first access right after the release
            read_expect(steer_address(lane, other, 0), other_value, OKAY);
            read_expect(ADDR_CTRL, 32'h0, OKAY);
            read_expect(ADDR_FORGET, 32'h4, OKAY);
            read_expect(ADDR_LOADING, 32'h3, OKAY);
            read_expect(ADDR_IRQ_EN, 32'h0, OKAY);
            read_expect(ADDR_STATUS, 32'h0, OKAY);
            check(dut.cfg_solve_enable == 4'd0 && dut.cfg_forget_shift == 4'd4 && dut.cfg_load_shift == 3'd3, "lane controls back to reset values");
            check(!irq, "irq disabled by aresetn");
            read_expect(ADDR_IRQ_STATUS, 32'(1 << lane), OKAY);
            write_expect(ADDR_IRQ_STATUS, 32'h1F, OKAY);
            axi_read(steer_address(lane, word, 0), data, resp, done);
            check(done && resp == OKAY, "steering read after aresetn");
            if (write) check(data == old_value || data == new_value, $sformatf("offset %0d: word 0x%08h after the write", offset, data));
            else check(data == old_value, $sformatf("offset %0d: word 0x%08h changed by a read", offset, data));
            check(lane_accesses(lane) - accesses_before <= 3, $sformatf("offset %0d: %0d lane accesses for 2 reads", offset, lane_accesses(lane) - accesses_before));
        end
    end

    wait_source_idle();
    check_lanes("traffic through aresetn");
    check(source_waits == 0, $sformatf("the source waited %0d cycles", source_waits));
endtask

// both resets, in either order and overlapping
task automatic test_reset_both();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;

    for (int order = 0; order < 4; order++) begin
        for (int offset = 0; offset < 24; offset += 1) begin
            int lane = (offset + order) % 4;
            int word = 4 * offset + order;
            int other = 300 + offset;
            logic [31:0] other_value = $urandom;
            write_expect(steer_address(lane, other, 1), other_value, OKAY);
            write_expect(ADDR_CTRL, 32'h3, OKAY);
            raise_fault(lane);
            queue_range_samples(0, 1, -1);
            clk_cycles($urandom_range(300));
            fork
                begin
                    if (offset % 2) axi_write(steer_address(lane, word, 1), 32'($urandom), resp, done);
                    else axi_read(steer_address(lane, word, 1), data, resp, done);
                end
                begin
                    @(negedge aclk);
                    clk_cycles(offset);
                    #1.3;
                    case (order)
                        0: begin
                            rst_n = 0;
                            aresetn = 0;
                            abort = 1;
                            hold_cycles(16);
                            rst_n = 1;
                            aresetn = 1;
                        end
                        1: begin
                            rst_n = 0;
                            clk_cycles(5);
                            aresetn = 0;
                            abort = 1;
                            hold_cycles(16);
                            aresetn = 1;
                            clk_cycles(3);
                            rst_n = 1;
                        end
                        2: begin
                            aresetn = 0;
                            abort = 1;
                            clk_cycles(7);
                            rst_n = 0;
                            hold_cycles(16);
                            rst_n = 1;
                            clk_cycles(1);
                            aresetn = 1;
                        end
                        default: begin
                            aresetn = 0;
                            abort = 1;
                            hold_cycles(16);
                            #0.5 aresetn = 1;
                            rst_n = 0;
                            hold_cycles(16);
                            rst_n = 1;
                        end
                    endcase
                end
            join
            abort = 0;
            s_axi_bready = 0;
            s_axi_rready = 0;
            source_queue.delete();
            wait_clk_domain_ready();
            read_expect(steer_address(lane, other, 1), other_value, OKAY);
            read_expect(ADDR_CTRL, 32'h0, OKAY);
            read_expect(ADDR_IRQ_STATUS, 32'h0, OKAY);
        end
    end

    // the datapath starts again cleanly
    clk_cycles(300);
    clear_lanes();
    model_reset();
    queue_range_samples(10, 2, -1);
    wait_source_idle();
    check_lanes("after both resets");
endtask
