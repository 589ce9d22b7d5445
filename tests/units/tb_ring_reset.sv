// Ring node and register bank across a short core or ring reset, with one register seeing the reset late
`timescale 1ns / 1ps

module tb_ring_reset;

    localparam real CLOCK_PERIOD = 1.0;
    localparam real RING_PERIOD = 10.0;
    localparam real RING_DRIVE = 1.0;
    localparam real LEAD = 0.1;
    localparam real SKEW = 0.3;
    localparam real SETTLE = 0.01;
    localparam int RING_TIMEOUT = 40;
    localparam int RETRIES = 4;

    localparam logic [3:0] NODE = 4'd1;
    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CMD = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [15:0] CHIP_ID = 16'hac51;
    localparam logic [1:0] DONE = 2'b00;
    localparam logic [1:0] IN_RESET = 2'b01;

    // Encoding of CHECK in the node's state enum, which the bench can't name
    localparam logic [2:0] STATE_CHECK = 3'd1;

    // Clocks and reset pins
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;

    always #(CLOCK_PERIOD / 2) clk = ~clk;

    // Ring edges sit 0.25 ns off the core edges, so that no two clock edges coincide
    initial begin
        #0.25;
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // Reset synchronizers as in the top level
    logic rst;
    logic ring_rst;
    logic core_rst_ring;
    logic ring_rst_core;
    logic regs_rst;

    reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .rst(rst));
    reset_sync u_ring_reset (.clk(ring_clk), .rst_n(ring_rst_n), .rst(ring_rst));
    reset_sync u_core_reset_ring (.clk(ring_clk), .rst_n(rst_n), .rst(core_rst_ring));
    reset_sync u_ring_reset_core (.clk(clk), .rst_n(ring_rst_n), .rst(ring_rst_core));

    always @(posedge clk) regs_rst <= rst;

    // Ring node and register bank
    logic ring_in_valid = 1'b0;
    logic [15:0] ring_in_data = '0;
    logic ring_out_valid;
    logic [15:0] ring_out_data;
    logic req;
    logic req_write;
    logic [7:0] req_addr;
    logic [15:0] req_wdata;
    logic ack;
    logic link_up;
    logic [1:0] resp_status;
    logic [15:0] resp_rdata;
    logic arm;
    logic flush;

    ring_node u_ring_node (
        .ring_clk(ring_clk), .ring_rst(ring_rst), .core_rst(core_rst_ring),
        .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
        .req(req), .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
        .ack(ack), .link_up(link_up), .resp_status(resp_status), .resp_rdata(resp_rdata));

    acq_regs u_acq_regs (
        .clk(clk), .rst(regs_rst), .ring_rst(ring_rst_core), .scan_en(1'b0),
        .req(req), .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
        .ack(ack), .link_up(link_up), .resp_status(resp_status), .resp_rdata(resp_rdata),
        .snap_valid(1'b0), .capturing(1'b0), .pass_running(1'b0), .queue_empty(1'b1),
        .fifo_empty(1'b1), .pending(8'd0), .results(8'd0), .cap_start(32'd0),
        .arm(arm), .flush(flush));

    // Late copies
    // Each copy sees the same inputs except for a reset copy that arrives later.
    // On the critical edge the late register is taken from the copy into the
    // main instance, which models one flop whose reset wire is longer.
    logic core_rst_late;
    logic ring_rst_late;

    always @(core_rst_ring) core_rst_late <= #(SKEW) core_rst_ring;
    always @(ring_rst_core) ring_rst_late <= #(SKEW) ring_rst_core;

    logic late_out_valid;
    logic [15:0] late_out_data;
    logic late_req;
    logic late_req_write;
    logic [7:0] late_req_addr;
    logic [15:0] late_req_wdata;
    logic late_ack;
    logic late_link_up;
    logic [1:0] late_resp_status;
    logic [15:0] late_resp_rdata;
    logic late_arm;
    logic late_flush;

    ring_node u_ring_node_late (
        .ring_clk(ring_clk), .ring_rst(ring_rst), .core_rst(core_rst_late),
        .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
        .ring_out_valid(late_out_valid), .ring_out_data(late_out_data),
        .req(late_req), .req_write(late_req_write), .req_addr(late_req_addr), .req_wdata(late_req_wdata),
        .ack(ack), .link_up(link_up), .resp_status(resp_status), .resp_rdata(resp_rdata));

    acq_regs u_acq_regs_late (
        .clk(clk), .rst(regs_rst), .ring_rst(ring_rst_late), .scan_en(1'b0),
        .req(req), .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
        .ack(late_ack), .link_up(late_link_up), .resp_status(late_resp_status), .resp_rdata(late_resp_rdata),
        .snap_valid(1'b0), .capturing(1'b0), .pass_running(1'b0), .queue_empty(1'b1),
        .fifo_empty(1'b1), .pending(8'd0), .results(8'd0), .cap_start(32'd0),
        .arm(late_arm), .flush(late_flush));

    // Run control
    string test_name;
    bit skew = 1'b1;

    task automatic pass_run();
        $display("RING RESET PASS");
        $finish(0);
    endtask

    task automatic fail(string reason);
        $display("%s", reason);
        $display("RING RESET FAIL");
        $finish(0);
    endtask

    initial begin
        #20us;
        fail("watchdog expired at 20 us");
    end

    // Command pulses
    int arms = 0;
    int flushes = 0;

    always @(posedge clk) begin
        if (arm === 1'b1)
            arms++;
        if (flush === 1'b1)
            flushes++;
    end

    // Ring output
    logic [15:0] beats [$];

    always @(negedge ring_clk)
        if (ring_out_valid === 1'b1)
            beats.push_back(ring_out_data);

    // Ring access
    task automatic send_request(bit write, logic [7:0] address, logic [15:0] wdata);
        @(posedge ring_clk);
        #(RING_DRIVE);
        ring_in_valid = 1'b1;
        ring_in_data = {1'b1, NODE, write, 2'b00, address};
        @(posedge ring_clk);
        #(RING_DRIVE);
        ring_in_data = write ? wdata : 16'h0000;
        @(posedge ring_clk);
        #(SETTLE);
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0000;
    endtask

    task automatic take_response(bit write, logic [7:0] address, output logic [1:0] status,
                                 output logic [15:0] rdata);
        logic [15:0] header;
        int waited = 0;
        while (beats.size() < 2 && waited < RING_TIMEOUT) begin
            @(posedge ring_clk);
            waited++;
        end
        if (beats.size() < 2)
            fail($sformatf("no answer to the %s of 0x%02h", write ? "write" : "read", address));
        header = beats.pop_front();
        rdata = beats.pop_front();
        if (header[15:10] != {1'b0, NODE, write} || header[7:0] != address)
            fail($sformatf("answer header %04h to the %s of 0x%02h", header, write ? "write" : "read", address));
        status = header[9:8];
    endtask

    task automatic access(bit write, logic [7:0] address, logic [15:0] wdata, output logic [1:0] status,
                          output logic [15:0] rdata);
        send_request(write, address, wdata);
        take_response(write, address, status, rdata);
    endtask

    // Read ID until it is answered, allowing status 01 while the link comes up
    task automatic expect_ring_up(string after);
        logic [1:0] status;
        logic [15:0] rdata;
        for (int attempt = 0; attempt < RETRIES; attempt++) begin
            access(1'b0, ADDR_ID, 16'h0000, status, rdata);
            if (status == DONE && rdata == CHIP_ID)
                return;
            if (status != IN_RESET || rdata != 16'h0000)
                fail($sformatf("read of ID after %s answered %02b/%04h", after, status, rdata));
        end
        fail($sformatf("read of ID after %s still answered 01/0000 after %0d reads", after, RETRIES));
    endtask

    // Register copy on the critical edge
    task automatic copy_ring_node(bit with_status);
        @(posedge ring_clk);
        #(SETTLE);
        if (!skew)
            return;
        if (with_status) begin
            if (u_ring_node.status !== u_ring_node_late.status || u_ring_node.req_wdata !== u_ring_node_late.req_wdata)
                $display("late status at %0.2f ns: %02b/%04h instead of %02b/%04h", $realtime,
                         u_ring_node_late.status, u_ring_node_late.req_wdata, u_ring_node.status, u_ring_node.req_wdata);
            u_ring_node.status = u_ring_node_late.status;
            u_ring_node.req_wdata = u_ring_node_late.req_wdata;
        end else begin
            if (u_ring_node.req !== u_ring_node_late.req)
                $display("late req at %0.2f ns: %b instead of %b", $realtime, u_ring_node_late.req, u_ring_node.req);
            u_ring_node.req = u_ring_node_late.req;
        end
    endtask

    task automatic copy_acq_regs();
        @(posedge clk);
        #(SETTLE);
        if (!skew)
            return;
        if (u_acq_regs.access !== u_acq_regs_late.access)
            $display("late access at %0.2f ns: %b instead of %b", $realtime, u_acq_regs_late.access,
                     u_acq_regs.access);
        u_acq_regs.access = u_acq_regs_late.access;
    endtask

    // Core reset while a read of ID waits in CHECK
    task automatic core_reset_case(bit with_status);
        logic [1:0] status;
        logic [15:0] rdata;

        send_request(1'b0, ADDR_ID, 16'h0000);
        if (u_ring_node.state !== STATE_CHECK)
            fail($sformatf("read of ID not in CHECK at %0.2f ns", $realtime));

        #(RING_PERIOD - LEAD - SETTLE);
        rst_n = 1'b0;
        copy_ring_node(with_status);
        repeat (3) @(posedge ring_clk);
        #(RING_PERIOD / 2);
        rst_n = 1'b1;

        take_response(1'b0, ADDR_ID, status, rdata);
        if (status != IN_RESET || rdata != 16'h0000)
            fail($sformatf("read of ID caught by the core reset answered %02b/%04h", status, rdata));

        repeat (5) @(posedge ring_clk);
        expect_ring_up("the core reset");
    endtask

    // Ring reset in the capture cycle of a read of STATUS, after a command
    task automatic ring_reset_case(logic [15:0] command);
        logic [1:0] status;
        logic [15:0] rdata;
        bit caught = 1'b0;

        access(1'b1, ADDR_CMD, command, status, rdata);
        if (status != DONE || rdata != 16'h0000)
            fail($sformatf("write of CMD = %0d answered %02b/%04h", command, status, rdata));
        repeat (5) @(posedge ring_clk);
        if (arms != command[0] || flushes != command[1])
            fail($sformatf("write of CMD = %0d gave %0d arm and %0d flush pulses", command, arms, flushes));

        fork
            begin
                @(posedge u_acq_regs.capture);
                #(CLOCK_PERIOD - LEAD);
                ring_rst_n = 1'b0;
                copy_acq_regs();
                caught = 1'b1;
            end
            send_request(1'b0, ADDR_STATUS, 16'h0000);
        join_any
        repeat (RING_TIMEOUT) begin
            if (caught)
                break;
            @(posedge ring_clk);
        end
        if (!caught)
            fail("capture never rose for the read of STATUS");

        repeat (3) @(posedge ring_clk);
        #(RING_PERIOD / 2);
        ring_rst_n = 1'b1;
        repeat (10) @(posedge ring_clk);
        beats.delete();

        expect_ring_up("the ring reset");
        repeat (20) @(posedge clk);
        if (arms != command[0] || flushes != command[1])
            fail($sformatf("one write of CMD = %0d gave %0d arm and %0d flush pulses", command, arms, flushes));
    endtask

    // Scenarios
    initial begin
        logic [1:0] status;
        logic [15:0] rdata;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "core_req_late";
        if ($test$plusargs("no_skew"))
            skew = 1'b0;

        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #50.3;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (10) @(posedge ring_clk);

        access(1'b0, ADDR_ID, 16'h0000, status, rdata);
        if (status != DONE || rdata != CHIP_ID)
            fail($sformatf("read of ID after power-up answered %02b/%04h", status, rdata));

        if (test_name == "core_req_late")
            core_reset_case(1'b0);
        else if (test_name == "core_status_late")
            core_reset_case(1'b1);
        else if (test_name == "ring_arm_replay")
            ring_reset_case(16'h0001);
        else if (test_name == "ring_flush_replay")
            ring_reset_case(16'h0002);
        else
            fail($sformatf("unknown test %s", test_name));
        pass_run();
    end

endmodule
