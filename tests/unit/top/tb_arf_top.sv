// Unit testbench of the top's own logic, with stand-ins for the lanes and the IFFT.
`timescale 1ns / 1ps

module tb_arf_top;

    localparam int TIMEOUT = 400;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CTRL = 16'h0004;
    localparam logic [15:0] ADDR_FORGET = 16'h0008;
    localparam logic [15:0] ADDR_LOADING = 16'h000C;
    localparam logic [15:0] ADDR_IRQ_EN = 16'h0010;
    localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0014;
    localparam logic [15:0] ADDR_STATUS = 16'h0018;

    logic        clk = 0;
    logic        aclk = 0;
    logic        rst_n = 0;
    logic        aresetn = 0;
    logic [95:0] snap_data = '0;
    logic        snap_first = 0;
    logic        snap_valid = 0;
    logic        snap_ready;
    logic [31:0] dma_data;
    logic [9:0]  dma_index;
    logic        dma_last;
    logic        dma_valid;
    logic        dma_ready = 1;
    logic [15:0] s_axi_awaddr = '0;
    logic [2:0]  s_axi_awprot = '0;
    logic        s_axi_awvalid = 0;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = 4'hF;
    logic        s_axi_wvalid = 0;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 0;
    logic [15:0] s_axi_araddr = '0;
    logic [2:0]  s_axi_arprot = '0;
    logic        s_axi_arvalid = 0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 0;
    logic        irq;
    logic        scan_en = 0;
    logic        test_mode = 0;
    logic [39:0] scan_in = '0;
    logic [39:0] scan_out;

    arf_top dut (.*);

    // aclk rises on every other clk edge, in the same time step
    initial begin
        forever begin
            #4 clk = 1;
            aclk = ~aclk;
            #4 clk = 0;
        end
    end

    int     errors = 0;
    int     checks = 0;
    longint cycle = 0;
    bit     abort = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            $display("ERROR at cycle %0d: %s", cycle, message);
        end
    endtask

    task automatic clk_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    // Waits for whole clk cycles, each with its rising edge, and ends after a falling edge.
    task automatic hold_cycles(input int count);
        repeat (count) begin
            @(posedge clk);
            @(negedge clk);
        end
    endtask

    // AXI4-Lite master
    task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp, output bit done);
        bit aw_fire;
        bit w_fire;
        int waited;
        done = 0;
        resp = 2'bxx;
        @(negedge aclk);
        if (abort) return;
        s_axi_awaddr = addr;
        s_axi_awvalid = 1;
        s_axi_awprot = 3'($urandom);
        s_axi_wdata = data;
        s_axi_wstrb = 4'($urandom);
        s_axi_wvalid = 1;
        waited = 0;
        while (s_axi_awvalid || s_axi_wvalid) begin
            aw_fire = s_axi_awvalid && s_axi_awready;
            w_fire = s_axi_wvalid && s_axi_wready;
            @(negedge aclk);
            if (aw_fire) s_axi_awvalid = 0;
            if (w_fire) s_axi_wvalid = 0;
            waited++;
            if (abort || waited > TIMEOUT) begin
                s_axi_awvalid = 0;
                s_axi_wvalid = 0;
                if (!abort) check(0, $sformatf("write 0x%04h: no address or data handshake", addr));
                return;
            end
        end
        repeat ($urandom_range(2)) @(negedge aclk);
        s_axi_bready = 1;
        waited = 0;
        while (!s_axi_bvalid) begin
            @(negedge aclk);
            waited++;
            if (abort || waited > TIMEOUT) begin
                s_axi_bready = 0;
                if (!abort) check(0, $sformatf("write 0x%04h: no response", addr));
                return;
            end
        end
        resp = s_axi_bresp;
        @(negedge aclk);
        s_axi_bready = 0;
        done = 1;
    endtask

    task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit done);
        bit ar_fire;
        int waited;
        done = 0;
        resp = 2'bxx;
        data = 'x;
        @(negedge aclk);
        if (abort) return;
        s_axi_araddr = addr;
        s_axi_arprot = 3'($urandom);
        s_axi_arvalid = 1;
        waited = 0;
        while (s_axi_arvalid) begin
            ar_fire = s_axi_arready;
            @(negedge aclk);
            if (ar_fire) s_axi_arvalid = 0;
            waited++;
            if (abort || waited > TIMEOUT) begin
                s_axi_arvalid = 0;
                if (!abort) check(0, $sformatf("read 0x%04h: no address handshake", addr));
                return;
            end
        end
        repeat ($urandom_range(2)) @(negedge aclk);
        s_axi_rready = 1;
        waited = 0;
        while (!s_axi_rvalid) begin
            @(negedge aclk);
            waited++;
            if (abort || waited > TIMEOUT) begin
                s_axi_rready = 0;
                if (!abort) check(0, $sformatf("read 0x%04h: no response", addr));
                return;
            end
        end
        resp = s_axi_rresp;
        data = s_axi_rdata;
        @(negedge aclk);
        s_axi_rready = 0;
        done = 1;
    endtask

    task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected);
        logic [1:0] resp;
        bit done;
        axi_write(addr, data, resp, done);
        check(done && resp == expected, $sformatf("write 0x%04h: response %0d, expected %0d", addr, resp, expected));
    endtask

    task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected_data, input logic [1:0] expected);
        logic [31:0] data;
        logic [1:0] resp;
        bit done;
        axi_read(addr, data, resp, done);
        check(done && resp == expected, $sformatf("read 0x%04h: response %0d, expected %0d", addr, resp, expected));
        check(data === expected_data, $sformatf("read 0x%04h: data 0x%08h, expected 0x%08h", addr, data, expected_data));
    endtask

    function automatic logic [15:0] steer_address(input int lane, input int word, input int half);
        return 16'(16'h4000 + 16'h1000 * lane + 8 * word + 4 * half);
    endfunction

    function automatic logic [31:0] steer_stored(input int lane, input int word, input int half);
        case (lane)
            0: return dut.u_lane0.steering[2 * word + half];
            1: return dut.u_lane1.steering[2 * word + half];
            2: return dut.u_lane2.steering[2 * word + half];
            default: return dut.u_lane3.steering[2 * word + half];
        endcase
    endfunction

    function automatic int unsigned lane_accesses(input int lane);
        case (lane)
            0: return dut.u_lane0.cfg_accesses;
            1: return dut.u_lane1.cfg_accesses;
            2: return dut.u_lane2.cfg_accesses;
            default: return dut.u_lane3.cfg_accesses;
        endcase
    endfunction

    task automatic raise_fault(input int lane);
        @(negedge clk);
        case (lane)
            0: dut.u_lane0.fault_request = 1;
            1: dut.u_lane1.fault_request = 1;
            2: dut.u_lane2.fault_request = 1;
            default: dut.u_lane3.fault_request = 1;
        endcase
        clk_cycles(1);
    endtask

    // snapshot source and framing model
    logic [96:0] source_queue [$];
    int          source_gap = 8;
    int          source_waits = 0;
    int          source_sent = 0;
    longint      source_last = -100;
    logic [95:0] expected [4][$];
    int          expected_framing_errors = 0;
    bit          model_framed = 0;
    int          model_bin = 0;

    task automatic model_reset();
        model_framed = 0;
        model_bin = 0;
    endtask

    task automatic model_take(input logic [96:0] item);
        if (!model_framed && !item[96]) return;
        if (!model_framed) begin
            model_framed = 1;
            model_bin = 0;
        end else begin
            model_bin = (model_bin + 1) % 256;
            if (item[96] && model_bin != 0) expected_framing_errors++;
        end
        expected[model_bin % 4].push_back(item[95:0]);
    endtask

    initial begin
        forever begin
            @(negedge clk);
            if (source_queue.size() != 0 && cycle + 1 >= source_last + source_gap) begin
                logic [96:0] item;
                item = source_queue.pop_front();
                snap_data = item[95:0];
                snap_first = item[96];
                snap_valid = 1;
                while (!snap_ready) begin
                    source_waits++;
                    @(negedge clk);
                end
                source_last = cycle + 1;
                @(negedge clk);
                model_take(item);
                source_sent++;
                snap_valid = 0;
                snap_first = 0;
                snap_data = 96'($urandom);
            end
        end
    end

    function automatic logic [95:0] snapshot(input int range_sample, input int bin);
        return {16'(range_sample), 8'(bin), 8'hA5, 32'($urandom), 32'($urandom)};
    endfunction

    task automatic queue_range_samples(input int first_range, input int count, input int bad_first_bin);
        for (int r = first_range; r < first_range + count; r++) begin
            for (int b = 0; b < 256; b++) begin
                source_queue.push_back({b == 0 || b == bad_first_bin, snapshot(r, b)});
            end
        end
    endtask

    task automatic wait_source_idle();
        int waited = 0;
        while (source_queue.size() != 0 || snap_valid) begin
            @(negedge clk);
            waited++;
            if (waited > 100000) begin
                check(0, "snapshot source stalled");
                return;
            end
        end
        clk_cycles(200);
    endtask

    task automatic check_lanes(input string name);
        for (int l = 0; l < 4; l++) begin
            logic [95:0] got [$];
            longint      when [$];
            case (l)
                0: begin got = dut.u_lane0.received; when = dut.u_lane0.received_cycle; end
                1: begin got = dut.u_lane1.received; when = dut.u_lane1.received_cycle; end
                2: begin got = dut.u_lane2.received; when = dut.u_lane2.received_cycle; end
                default: begin got = dut.u_lane3.received; when = dut.u_lane3.received_cycle; end
            endcase
            check(got.size() == expected[l].size(), $sformatf("%s: lane %0d took %0d snapshots, expected %0d", name, l, got.size(), expected[l].size()));
            for (int i = 0; i < got.size() && i < expected[l].size(); i++) begin
                if (got[i] !== expected[l][i]) begin
                    check(0, $sformatf("%s: lane %0d snapshot %0d is range %0d bin %0d, expected range %0d bin %0d", name, l, i, got[i][95:80], got[i][79:72], expected[l][i][95:80], expected[l][i][79:72]));
                    break;
                end
            end
            for (int i = 1; i < when.size(); i++) begin
                if (when[i] - when[i-1] < 32) begin
                    check(0, $sformatf("%s: lane %0d took two snapshots %0d cycles apart", name, l, when[i] - when[i-1]));
                    break;
                end
            end
        end
    endtask

    task automatic clear_lanes();
        dut.u_lane0.received.delete();
        dut.u_lane1.received.delete();
        dut.u_lane2.received.delete();
        dut.u_lane3.received.delete();
        dut.u_lane0.received_cycle.delete();
        dut.u_lane1.received_cycle.delete();
        dut.u_lane2.received_cycle.delete();
        dut.u_lane3.received_cycle.delete();
        for (int l = 0; l < 4; l++) expected[l].delete();
    endtask

    task automatic set_lane_busy(input int extra, input int random_extra);
        dut.u_lane0.extra_busy = extra;
        dut.u_lane1.extra_busy = extra;
        dut.u_lane2.extra_busy = extra;
        dut.u_lane3.extra_busy = extra;
        dut.u_lane0.random_busy = random_extra;
        dut.u_lane1.random_busy = random_extra;
        dut.u_lane2.random_busy = random_extra;
        dut.u_lane3.random_busy = random_extra;
    endtask

    // resets
    task automatic reset_both();
        rst_n = 0;
        aresetn = 0;
        clk_cycles(16);
        #1.3 rst_n = 1;
        aresetn = 1;
        clk_cycles(8);
        model_reset();
    endtask

    task automatic wait_clk_domain_ready();
        logic [31:0] data;
        logic [1:0] resp;
        bit done;
        for (int i = 0; i < 50; i++) begin
            axi_read(ADDR_STATUS, data, resp, done);
            if (done && data == 0) return;
        end
        check(0, "STATUS[0] stays 1");
    endtask

    `include "tb_arf_top_tests.svh"

    initial begin
        string name;
        if (!$value$plusargs("test=%s", name)) name = "regs";
        reset_both();
        case (name)
            "regs": test_regs();
            "priority": test_priority();
            "steer": test_steer();
            "irq": test_irq();
            "snap": test_snap();
            "snap_stall": test_snap_stall();
            "reset_clk": test_reset_clk();
            "reset_aclk": test_reset_aclk();
            "reset_both": test_reset_both();
            default: check(0, {"unknown test ", name});
        endcase
        for (int l = 0; l < 4; l++) begin
            int unsigned lane_errors;
            case (l)
                0: lane_errors = dut.u_lane0.errors;
                1: lane_errors = dut.u_lane1.errors;
                2: lane_errors = dut.u_lane2.errors;
                default: lane_errors = dut.u_lane3.errors;
            endcase
            check(lane_errors == 0, $sformatf("lane %0d stand-in found %0d protocol errors", l, lane_errors));
        end
        if (errors == 0 && checks != 0) begin
            $display("PASS %s (%0d checks)", name, checks);
        end else begin
            $display("FAIL %s (%0d of %0d checks failed)", name, errors, checks);
        end
        $finish;
    end

endmodule
